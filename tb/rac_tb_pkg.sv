`timescale 1ns/1ps

package rac_tb_pkg;

  localparam int ENTRIES = 48;
  localparam int DEFER_SLOTS = 128;
  localparam int PROBE_LIMIT = 8;
  localparam int GRACE_CYCLES = 1500;
  localparam int MAX_REPORTS = 12;

  // registers
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_CARVE_BASE = 12'h008;
  localparam bit [11:0] A_INJECT = 12'h00C;
  localparam bit [11:0] A_STATUS = 12'h010;
  localparam bit [11:0] A_ERR_STATUS = 12'h014;
  localparam bit [11:0] A_ERR_LOG = 12'h018;
  localparam bit [11:0] A_READ_HITS = 12'h020;
  localparam bit [11:0] A_READ_MISSES = 12'h024;
  localparam bit [11:0] A_WRITEBACKS = 12'h028;
  localparam bit [11:0] A_FILLS = 12'h02C;
  localparam bit [11:0] A_PROBES = 12'h030;
  localparam bit [11:0] A_RETRIES = 12'h034;
  localparam bit [11:0] A_DEFERRALS = 12'h038;
  localparam bit [11:0] A_CORRECTED = 12'h03C;
  localparam bit [11:0] A_UNCORRECTABLE = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h5241_4301;
  localparam bit [31:0] CTRL_IRQ_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_ENABLE = 32'h2;
  localparam bit [31:0] STATUS_ENABLED = 32'h4;

  // the core's copy of CTRL.enable as a request saw it when it was taken
  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_EITHER = 2;

  localparam bit [3:0] OP_READ = 4'd0;
  localparam bit [3:0] OP_WRITEBACK = 4'd1;
  localparam bit [3:0] OP_FILL = 4'd2;
  localparam bit [3:0] OP_INVALIDATE = 4'd0;
  localparam bit [3:0] OP_SHARE = 4'd1;

  localparam bit [3:0] S_HIT = 4'd0;
  localparam bit [3:0] S_MISS = 4'd1;
  localparam bit [3:0] S_WB_DONE = 4'd2;
  localparam bit [3:0] S_FILL_DONE = 4'd3;
  localparam bit [3:0] S_RETRY = 4'd4;
  localparam bit [3:0] S_ERROR = 4'd5;
  localparam bit [3:0] S_PRB_MISS = 4'd0;
  localparam bit [3:0] S_PRB_CLEAN = 4'd1;
  localparam bit [3:0] S_PRB_DIRTY = 4'd2;

  localparam bit [3:0] INVALID = 4'd0;
  localparam bit [3:0] CLEAN = 4'd1;
  localparam bit [3:0] DIRTY = 4'd2;

  typedef enum int {
    K_NONE, K_WAIT, K_HIT, K_MISS, K_FILL, K_WB_HIT, K_WB_MISS, K_RETRY,
    K_ERR_TAG, K_ERR_PROTO, K_PRB_MISS, K_PRB_CLEAN, K_PRB_DIRTY, K_MARK
  } kind_e;

  function automatic bit [41:0] make_line(bit [27:0] tag, int set, bit [2:0] slice);
    bit [10:0] index;
    index = set[10:0];
    return {tag, index, slice};
  endfunction

  function automatic int line_set(bit [41:0] line);
    return int'(line[13:3]);
  endfunction

  function automatic bit [27:0] line_tag(bit [41:0] line);
    return line[41:14];
  endfunction

  function automatic bit [38:0] line_key(bit [41:0] line);
    return line[41:3];
  endfunction

  function automatic string status_name(bit probe, bit [3:0] status);
    if (probe) begin
      case (status)
        S_PRB_MISS: return "PRB_MISS";
        S_PRB_CLEAN: return "PRB_CLEAN";
        S_PRB_DIRTY: return "PRB_DIRTY";
        S_ERROR: return "ERROR";
        default: return $sformatf("status%0d", status);
      endcase
    end
    case (status)
      S_HIT: return "HIT";
      S_MISS: return "MISS";
      S_WB_DONE: return "WB_DONE";
      S_FILL_DONE: return "FILL_DONE";
      S_RETRY: return "RETRY";
      S_ERROR: return "ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string op_name(bit probe, bit [3:0] code);
    if (probe) begin
      case (code)
        OP_INVALIDATE: return "INVALIDATE";
        OP_SHARE: return "SHARE";
        default: return $sformatf("probe_op%0d", code);
      endcase
    end
    case (code)
      OP_READ: return "READ";
      OP_WRITEBACK: return "WRITEBACK";
      OP_FILL: return "FILL";
      default: return $sformatf("op%0d", code);
    endcase
  endfunction

  function automatic string describe_rsp(bit probe, bit [95:0] d);
    string text;
    text = $sformatf("%s id=%0d line=%h way=%0d", status_name(probe, d[3:0]), d[11:4], d[53:12], d[56:54]);
    if (probe)
      text = {text, $sformatf(" state=%0d", d[60:57])};
    else
      text = {text, $sformatf(" hit=%0d vv=%0d vd=%0d vtag=%h", d[57], d[58], d[59], d[87:60])};
    text = {text, $sformatf(" entry=%0d cause=%0d", d[93:88], d[95:94])};
    if (probe && d[87:61] != 0)
      text = {text, $sformatf(" upper=%h", d[87:61])};
    return text;
  endfunction

  // tree pseudo-LRU
  function automatic int plru_victim(bit [6:0] tree);
    int half;
    int pair;
    half = int'(tree[0]);
    pair = 2 * half + int'(tree[1 + half]);
    return 2 * pair + int'(tree[3 + pair]);
  endfunction

  function automatic bit [6:0] plru_touch(bit [6:0] tree, int way);
    bit [2:0] w;
    w = way[2:0];
    tree[0] = ~w[2];
    tree[1 + int'(w[2])] = ~w[1];
    tree[3 + int'(w[2:1])] = ~w[0];
    return tree;
  endfunction

  class rng_t;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class apb_req_t;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit slverr;
    int waits;
    bit done;
    bit dropped;
    bit started;
    realtime t_start;
    realtime t_done;
  endclass

  typedef class op_t;

  class cmd_t;
    int serial;
    bit write;
    int tag;
    int set;
    int way;
    bit [39:0] address;
    realtime t_valid;
    realtime t_take;
    realtime t_done;
    bit done;
    bit error;
    bit lost;
    bit stale;
    op_t owner;

    function string text();
      return $sformatf("%s tag=%0d set=%0d way=%0d", write ? "WRITE" : "READ", tag, set, way);
    endfunction
  endclass

  class op_t;
    int uid;
    bit probe;
    bit [3:0] code;
    bit [7:0] id;
    bit [41:0] line;
    int set;
    bit [27:0] tag;
    int inject;
    bit floating;
    bit err1_ok;
    bit marker;
    string label;
    longint not_before;
    longint first_seq;
    bit resent;
    bit behind;
    int enable_seen;

    bit offered;
    realtime t_offered;
    bit taken;
    realtime t_taken;
    longint c_taken;
    bit rsp_seen;
    bit [95:0] rsp;
    realtime t_rsp;
    bit retried;

    kind_e e_kind;
    int e_way;
    bit e_vvalid;
    bit e_vdirty;
    bit [27:0] e_vtag;
    bit [3:0] e_after;
    int e_fill_entry;
    op_t e_after_read;
    op_t e_victim_read;
    bit e_loss;
    int e_corrected;
    bit e_deferred;
    bit e_plru_free;
    bit e_cmd_write [$];
    int e_cmd_way [$];
    cmd_t m_cmds [$];

    function void clear_eval();
      e_kind = K_NONE;
      e_way = 0;
      e_vvalid = 0;
      e_vdirty = 0;
      e_vtag = 0;
      e_after = 0;
      e_fill_entry = -1;
      e_after_read = null;
      e_victim_read = null;
      e_loss = 0;
      e_corrected = 0;
      e_deferred = 0;
      e_plru_free = 0;
      e_cmd_write.delete();
      e_cmd_way.delete();
    endfunction

    function void expect_cmd(bit write, int way);
      e_cmd_write.push_back(write);
      e_cmd_way.push_back(way);
    endfunction

    function bit bad_code();
      if (probe)
        return code > OP_SHARE;
      return code > OP_FILL;
    endfunction

    function bit is_fill();
      return !probe && code == OP_FILL;
    endfunction

    function bit rsp_error1();
      return rsp_seen && rsp[3:0] == S_ERROR && rsp[95:94] == 2'd1;
    endfunction

    // the READ of a DIRTY victim belongs to the victim's own entry, which has no request to answer
    function bit cmd_error();
      foreach (m_cmds[i])
        if (m_cmds[i].error && !victim_read(i))
          return 1;
      return 0;
    endfunction

    function bit victim_read(int i);
      return e_vdirty && (e_kind == K_MISS || e_kind == K_WB_MISS) && !m_cmds[i].write;
    endfunction

    function bit write_failed();
      foreach (m_cmds[i])
        if (m_cmds[i].write && m_cmds[i].error)
          return 1;
      return 0;
    endfunction

    function bit read_failed();
      foreach (m_cmds[i])
        if (!m_cmds[i].write && m_cmds[i].error && !victim_read(i))
          return 1;
      return 0;
    endfunction

    function string text();
      string t;
      t = $sformatf("%s id=%0d line=%h (set %0d tag %h)", op_name(probe, code), id, line, set, tag);
      if (resent)
        t = {t, " sent again"};
      if (taken)
        t = {t, $sformatf(" taken at %0.3f ns", t_taken)};
      if (taken && offered && t_offered < t_taken)
        t = {t, $sformatf(" (offered at %0.3f ns)", t_offered)};
      if (label != "")
        t = {t, " [", label, "]"};
      return t;
    endfunction
  endclass

  class set_t;
    bit [27:0] tag [8];
    bit [3:0] state [8];
    bit resv [8];
    bit [27:0] resv_tag [8];
    int resv_entry [8];
    op_t resv_read [8];
    op_t reader [8];
    int ecc [8];
    bit [127:0] plru;

    function new();
      for (int w = 0; w < 8; w++) begin
        tag[w] = 0;
        state[w] = INVALID;
        resv[w] = 0;
        resv_tag[w] = 0;
        resv_entry[w] = -1;
        resv_read[w] = null;
        reader[w] = null;
        ecc[w] = 0;
      end
      plru = 128'd1;
    endfunction

    function set_t copy();
      set_t c;
      c = new();
      c.tag = tag;
      c.state = state;
      c.resv = resv;
      c.resv_tag = resv_tag;
      c.resv_entry = resv_entry;
      c.resv_read = resv_read;
      c.reader = reader;
      c.ecc = ecc;
      c.plru = plru;
      return c;
    endfunction

    function bit valid(int w);
      return state[w] == CLEAN || state[w] == DIRTY;
    endfunction

    function int hit_way(bit [27:0] t);
      for (int w = 0; w < 8; w++)
        if (!resv[w] && valid(w) && tag[w] == t)
          return w;
      return -1;
    endfunction

    function int fill_way(bit [27:0] t);
      for (int w = 0; w < 8; w++)
        if (resv[w] && resv_tag[w] == t)
          return w;
      return -1;
    endfunction

    function void put(int w, bit [27:0] t, bit [3:0] s, int inject);
      tag[w] = t;
      state[w] = s;
      ecc[w] = inject;
    endfunction

    function int free_invalid();
      for (int w = 0; w < 8; w++)
        if (!resv[w] && !valid(w))
          return w;
      return -1;
    endfunction

    // frames with a DRAM read in flight count as reserved (extra)
    function bit [7:0] victims(bit [7:0] extra = 0);
      bit [7:0] allowed;
      bit [7:0] busy;
      int lowest;
      int v;
      allowed = 0;
      for (int w = 0; w < 8; w++)
        busy[w] = resv[w] | extra[w];
      v = -1;
      for (int w = 7; w >= 0; w--)
        if (!busy[w] && !valid(w))
          v = w;
      if (v >= 0) begin
        allowed[v] = 1;
        return allowed;
      end
      lowest = -1;
      for (int w = 7; w >= 0; w--)
        if (!busy[w])
          lowest = w;
      if (lowest < 0)
        return 0;
      for (int p = 0; p < 128; p++)
        if (plru[p]) begin
          v = plru_victim(p[6:0]);
          if (busy[v])
            v = lowest;
          allowed[v] = 1;
        end
      return allowed;
    endfunction

    function void touch(int w);
      bit [127:0] next;
      bit [6:0] t;
      next = 0;
      for (int p = 0; p < 128; p++)
        if (plru[p]) begin
          t = plru_touch(p[6:0], w);
          next[t] = 1;
        end
      plru = next;
    endfunction

    // keep only the trees that would have pointed at the observed victim
    function void narrow(int v, bit [7:0] extra_a, bit [7:0] extra_b);
      bit [127:0] keep;
      bit [7:0] busy;
      int lowest;
      int x;
      keep = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int w = 0; w < 8; w++)
          busy[w] = resv[w] | (pass == 0 ? extra_a[w] : extra_b[w]);
        x = -1;
        for (int w = 7; w >= 0; w--)
          if (!busy[w] && !valid(w))
            x = w;
        if (x >= 0) begin
          if (x == v)
            keep = keep | plru;
          continue;
        end
        lowest = -1;
        for (int w = 7; w >= 0; w--)
          if (!busy[w])
            lowest = w;
        for (int p = 0; p < 128; p++)
          if (plru[p]) begin
            x = plru_victim(p[6:0]);
            if (busy[x])
              x = lowest;
            if (x == v)
              keep[p] = 1;
          end
      end
      plru = keep;
    endfunction

    function string text();
      string t;
      t = "";
      for (int w = 0; w < 8; w++)
        t = {t, $sformatf(" w%0d:%h/%0d%s%s", w, tag[w], state[w], resv[w] ? "R" : "", reader[w] != null ? "r" : "")};
      for (int p = 0; p < 128; p++)
        if (plru[p])
          t = {t, $sformatf(" plru%0d", p)};
      return t;
    endfunction

    function int reserved_count();
      int n;
      n = 0;
      for (int w = 0; w < 8; w++)
        n += resv[w];
      return n;
    endfunction
  endclass

  class set_log_t;
    int index;
    set_t base;
    set_t tail;
    op_t ops [$];
    cmd_t cmds [$];
    longint bad_since;
    string bad_text;

    function new(int i);
      index = i;
      base = new();
      tail = base.copy();
      bad_since = -1;
      bad_text = "";
    endfunction
  endclass

  class scoreboard_t;
    set_log_t logs [int];
    op_t ha_by_id [int];
    op_t prb_by_id [int];
    cmd_t cmd_by_tag [int];
    int fill_entries [int];
    set_log_t suspects [$];
    bit active [int];

    op_t ev_order [$];
    op_t ev_waiting [$];

    bit [25:0] carve_core;
    bit [25:0] carve_apb;
    int inject_bits;
    int inject_apb;

    // configuration registers, the core's copy, and a write on its way to the core
    bit ctrl_enable_apb;
    bit carve_written_apb;
    bit enable_core;
    bit enable_next;
    bit base_locked;
    apb_req_t config_request;
    realtime config_start;
    realtime config_done;
    bit owed_fill [bit [38:0]];

    bit retry_free;
    op_t refused [bit [38:0]][$];
    op_t effective [bit [38:0]][$];
    realtime line_answered [bit [38:0]];
    longint cycle;
    int errors;
    int reports;
    int uid_next;
    int cmd_serial;
    bit quiet_after_reset;
    int trace_set;

    int n_hit;
    int n_miss;
    int n_wb;
    int n_fill;
    int n_probe;
    int n_retry;
    int n_err_ha;
    int n_err0;
    int n_err1;
    int n_err2;
    int n_deferred;
    int n_line_refused;
    int n_offered_refused;
    int n_offered_across;
    longint n_retired;
    real clk_period;

    function new();
      carve_core = 0;
      carve_apb = 0;
      inject_bits = 0;
      inject_apb = 0;
      ctrl_enable_apb = 0;
      carve_written_apb = 0;
      enable_core = 0;
      enable_next = 0;
      base_locked = 0;
      config_request = null;
      config_start = 0;
      config_done = 0;
      retry_free = 0;
      errors = 0;
      reports = 0;
      uid_next = 1;
      cmd_serial = 0;
      clk_period = 1.25;
      trace_set = -1;
      clear_counts();
    endfunction

    function void clear_counts();
      n_hit = 0;
      n_miss = 0;
      n_wb = 0;
      n_fill = 0;
      n_probe = 0;
      n_retry = 0;
      n_err_ha = 0;
      n_err0 = 0;
      n_err1 = 0;
      n_err2 = 0;
      n_deferred = 0;
      n_line_refused = 0;
      n_offered_refused = 0;
      n_offered_across = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (reports < MAX_REPORTS)
        $display("%0.3f ns ERROR %s", $realtime, text);
      else if (reports == MAX_REPORTS)
        $display("%0.3f ns ERROR further errors not printed", $realtime);
      reports++;
    endfunction

    function set_log_t log_of(int set);
      if (!logs.exists(set))
        logs[set] = new(set);
      return logs[set];
    endfunction

    function op_t new_op(bit probe, bit [3:0] code, bit [7:0] id, bit [41:0] line);
      op_t op;
      op = new();
      op.uid = uid_next++;
      op.probe = probe;
      op.code = code;
      op.id = id;
      op.line = line;
      op.set = line_set(line);
      op.tag = line_tag(line);
      op.label = "";
      op.clear_eval();
      return op;
    endfunction

    // request handshakes
    function void offered(op_t op, realtime t);
      if (op.offered)
        return;
      op.offered = 1;
      op.t_offered = t;
    endfunction

    function void taken(op_t op, realtime t);
      set_log_t sl;
      offered(op, t);
      op.taken = 1;
      op.t_taken = t;
      op.c_taken = cycle;
      op.inject = inject_bits;
      op.enable_seen = enable_state();
      if (!op.probe && (op.code == OP_READ || op.code == OP_WRITEBACK) && op.enable_seen == ENABLE_OFF)
        op.retried = 1;
      if (op.is_fill())
        owed_fill.delete(line_key(op.line));
      if (op.probe) begin
        if (prb_by_id.exists(int'(op.id)))
          fail($sformatf("bench reused probe id %0d", op.id));
        prb_by_id[int'(op.id)] = op;
      end else begin
        if (ha_by_id.exists(int'(op.id)))
          fail($sformatf("bench reused request id %0d", op.id));
        ha_by_id[int'(op.id)] = op;
      end
      sl = log_of(op.set);
      if (!op.is_fill())
        op.behind = line_recent(op.line, t);
      sl.ops.push_back(op);
      if (op.set == trace_set)
        $display("%0.3f ns trace taken %s inject %0d", t, op.text(), op.inject);
      recheck(sl);
    endfunction

    // An entry can hold its line for a few cycles after its answer leaves, for a tag write or a
    // hand-over. A request that finds the line pending is looked up again only when that entry
    // retires, and home-agent requests to other lines of the set can take the lookup stage first.
    function bit line_recent(bit [41:0] line, realtime t);
      bit [38:0] key;
      key = line_key(line);
      if (line_answered.exists(key) && t < line_answered[key] + 40.0 * clk_period)
        return 1;
      if (!logs.exists(line_set(line)))
        return 0;
      foreach (logs[line_set(line)].ops[i])
        if (logs[line_set(line)].ops[i].tag == line_tag(line))
          return 1;
      return 0;
    endfunction

    function int outstanding();
      return ha_by_id.num() + prb_by_id.num() + fill_entries.num();
    endfunction

    function bit retry_allowed();
      return retry_free || outstanding() >= ENTRIES - 4;
    endfunction

    // An earlier request to the line answered RETRY that the home agent had not taken when it sent
    // op. A request is sent at the first edge at which its valid is high, however long it then waits.
    function op_t refusal_of(op_t op);
      op_t earlier [$];
      if (!refused.exists(line_key(op.line)))
        return null;
      earlier = refused[line_key(op.line)];
      foreach (earlier[i])
        if (earlier[i] != op && earlier[i].t_taken < op.t_taken && op.t_offered <= earlier[i].t_rsp)
          return earlier[i];
      return null;
    endfunction

    function void check_line_order(op_t op);
      bit [38:0] key;
      op_t done [$];
      key = line_key(op.line);
      if (effective.exists(key))
        done = effective[key];
      foreach (done[i])
        if (done[i].t_taken < op.t_taken && done[i].first_seq > op.first_seq)
          fail($sformatf("%s took effect after %s, which the home agent first sent after it", op.text(), done[i].text()));
      effective[key].push_back(op);
      if (effective[key].size() > 6)
        void'(effective[key].pop_front());
    endfunction

    // A write of CTRL, CARVE_BASE or INJECT sends all three to the core. The copy's enable needs
    // CARVE_BASE written since the APB reset, and the base is taken only until the first enable
    // after a core reset.
    function void config_begin(apb_req_t r, bit [11:0] addr, bit [31:0] data);
      case (addr)
        A_CTRL: ctrl_enable_apb = data[1];
        A_CARVE_BASE: begin
          carve_apb = data[25:0];
          carve_written_apb = 1;
        end
        A_INJECT: inject_apb = data[31] ? $countones(data[6:0]) : 0;
        default: ;
      endcase
      enable_next = ctrl_enable_apb & carve_written_apb;
      config_request = r;
    endfunction

    function void config_end(apb_req_t r);
      if (config_request == r)
        config_request = null;
      if (!r.dropped) begin
        config_start = r.t_start;
        config_done = r.t_done;
        load_config();
      end
    endfunction

    function void load_config();
      if (!base_locked)
        carve_core = carve_apb;
      inject_bits = inject_apb;
      enable_core = ctrl_enable_apb & carve_written_apb;
      base_locked = base_locked | enable_core;
    endfunction

    function void apb_reset();
      carve_apb = 0;
      inject_apb = 0;
      ctrl_enable_apb = 0;
      carve_written_apb = 0;
    endfunction

    // Between the start of a write that changes the enable and its completion, a request may see
    // either value.
    function int enable_state();
      if (config_request != null && config_request.done && !config_request.dropped)
        return enable_next ? ENABLE_ON : ENABLE_OFF;
      if (config_request != null && config_request.started && enable_next != enable_core)
        return ENABLE_EITHER;
      return enable_core ? ENABLE_ON : ENABLE_OFF;
    endfunction

    // A READ not yet answered can still miss and wait for its FILL, and a FILL still unanswered may
    // not have reached its entry.
    function bit fill_may_be_owed();
      if (owed_fill.num() != 0)
        return 1;
      foreach (ha_by_id[i])
        if ((ha_by_id[i].code == OP_READ && !ha_by_id[i].retried) || ha_by_id[i].is_fill())
          return 1;
      return 0;
    endfunction

    function bit home_port_closed();
      return enable_state() == ENABLE_OFF && !fill_may_be_owed();
    endfunction

    function void response(bit probe, bit [95:0] d, realtime t);
      op_t op;
      int id;
      id = int'(d[11:4]);
      if (probe ? !prb_by_id.exists(id) : !ha_by_id.exists(id)) begin
        if (!quiet_after_reset)
          fail($sformatf("%s response with no request outstanding: %s", probe ? "link-layer" : "home-agent",
                         describe_rsp(probe, d)));
        else
          fail($sformatf("response after the core reset for a dropped request: %s", describe_rsp(probe, d)));
        return;
      end
      op = probe ? prb_by_id[id] : ha_by_id[id];
      if (probe)
        prb_by_id.delete(id);
      else
        ha_by_id.delete(id);
      if (d[53:12] != op.line)
        fail($sformatf("response line differs from the request: %s for %s", describe_rsp(probe, d), op.text()));
      op.rsp_seen = 1;
      op.rsp = d;
      op.t_rsp = t;
      line_answered[line_key(op.line)] = t;
      if (op.set == trace_set)
        $display("%0.3f ns trace answer %s", t, describe_rsp(probe, d));
      if (d[3:0] != S_RETRY || probe)
        n_retired++;
      if (probe) begin
        n_probe++;
      end else begin
        case (d[3:0])
          S_HIT: n_hit++;
          S_MISS: n_miss++;
          S_WB_DONE: n_wb++;
          S_FILL_DONE: n_fill++;
          S_RETRY: n_retry++;
          S_ERROR: n_err_ha++;
          default: ;
        endcase
      end
      if (d[3:0] == S_ERROR) begin
        if (d[95:94] == 0) n_err0++;
        if (d[95:94] == 1) n_err1++;
        if (d[95:94] == 2) n_err2++;
      end
      if (!probe && (op.code == OP_READ || op.code == OP_WRITEBACK)) begin
        op_t earlier;
        bit [38:0] key;
        key = line_key(op.line);
        earlier = refusal_of(op);
        if (earlier != null && op.t_taken >= earlier.t_rsp)
          n_offered_across++;
        if (d[3:0] == S_RETRY) begin
          op.retried = op.retried || retry_allowed() || earlier != null || op.enable_seen != ENABLE_ON;
          if (earlier != null)
            n_line_refused++;
          if (earlier != null && op.t_taken > earlier.t_rsp)
            n_offered_refused++;
          refused[key].push_back(op);
          if (refused[key].size() > 8)
            void'(refused[key].pop_front());
        end else if (op.enable_seen == ENABLE_OFF) begin
          fail($sformatf("%s answered %s, not RETRY: it was taken while the slice was disabled", op.text(),
                         describe_rsp(0, d)));
        end else if (earlier != null && !op.err1_ok) begin
          fail($sformatf("%s answered %s, not RETRY: the earlier %s was answered RETRY at %0.3f ns, after this one was sent at %0.3f ns",
                         op.text(), describe_rsp(0, d), earlier.text(), earlier.t_rsp, op.t_offered));
        end else if (d[3:0] == S_HIT || d[3:0] == S_MISS || d[3:0] == S_WB_DONE) begin
          check_line_order(op);
        end
      end
      if (!probe && op.is_fill() && d[3:0] == S_ERROR && d[95:94] == 2'd1 && op.e_fill_entry >= 0)
        fill_entries.delete(op.e_fill_entry);
      if (!probe && d[3:0] == S_MISS) begin
        if (d[93:88] >= ENTRIES)
          fail($sformatf("MISS names entry %0d, beyond %0d entries: %s", d[93:88], ENTRIES, op.text()));
        else if (fill_entries.exists(int'(d[93:88])))
          fail($sformatf("MISS names entry %0d, which already waits for another fill: %s", d[93:88], op.text()));
        else
          fill_entries[int'(d[93:88])] = 1;
        owed_fill[line_key(op.line)] = 1;
      end
      recheck(log_of(op.set));
    endfunction

    // DRAM port
    function cmd_t command(bit [71:0] d, realtime t_valid, realtime t_take);
      cmd_t c;
      set_log_t sl;
      c = new();
      c.serial = cmd_serial++;
      c.write = d[0];
      c.tag = int'(d[7:2]);
      c.address = d[47:8];
      c.set = int'(c.address[13:3]);
      c.way = int'(c.address[2:0]);
      c.t_valid = t_valid;
      c.t_take = t_take;
      if (d[1])
        fail($sformatf("DRAM command with reserved op %0d", d[1:0]));
      if (d[71:48] != 0)
        fail($sformatf("DRAM command bits 71:48 not zero: %h", d[71:48]));
      if (c.address[39:14] != carve_core)
        fail($sformatf("DRAM command address %h outside the carve-out %h: %s", c.address, carve_core, c.text()));
      if (c.tag >= ENTRIES)
        fail($sformatf("DRAM command tag %0d beyond %0d entries: %s", c.tag, ENTRIES, c.text()));
      if (cmd_by_tag.exists(c.tag))
        fail($sformatf("second command for entry %0d while its %s is outstanding", c.tag, cmd_by_tag[c.tag].text()));
      cmd_by_tag[c.tag] = c;
      if (c.set == trace_set)
        $display("%0.3f ns trace command %s", t_take, c.text());
      sl = log_of(c.set);
      sl.cmds.push_back(c);
      recheck(sl);
      return c;
    endfunction

    function void completion(int tag, bit error, realtime t);
      cmd_t c;
      if (!cmd_by_tag.exists(tag))
        return;
      c = cmd_by_tag[tag];
      cmd_by_tag.delete(tag);
      c.done = 1;
      c.error = error;
      c.t_done = t;
      if (c.set == trace_set)
        $display("%0.3f ns trace completion %s error %0d", t, c.text(), error);
      if (!c.stale) begin
        if (c.write && c.owner != null && c.owner.is_fill() && c.owner.e_fill_entry >= 0)
          fill_entries.delete(c.owner.e_fill_entry);
        recheck(log_of(c.set));
      end
    endfunction

    // A READ in flight keeps its frame reserved, and so does a FILL until the tag write after its
    // WRITE. The answer is 2 when the access was surely in flight at the lookup of op, 1 when it
    // perhaps was, and 0 when it was done.
    function int read_in_flight(op_t reader, op_t op);
      cmd_t c;
      if (reader.m_cmds.size() == 0)
        return reader.e_kind == K_HIT || reader.e_kind == K_PRB_DIRTY || reader.e_kind == K_FILL ? 2 : 0;
      c = reader.m_cmds[0];
      if (c.lost)
        return 0;
      if (!c.done)
        return 2;
      if (op.rsp_seen && c.t_done >= op.t_rsp)
        return 2;
      if (op.taken && c.t_done + 40.0 * clk_period < op.t_taken)
        return 0;
      return 1;
    endfunction

    // model step of one lookup, in lookup order
    function void step(set_t st, op_t op);
      int w;
      int v;
      bit [7:0] allowed;
      bit [7:0] sure;
      bit [7:0] maybe;
      bit [7:0] busy;
      int corrected;
      op.clear_eval();
      if (op.marker) begin
        op.e_kind = K_MARK;
        for (int x = 0; x < 8; x++)
          if (st.resv[x])
            st.state[x] = INVALID;
        ev_order.push_back(op);
        return;
      end
      if (op.bad_code()) begin
        op.e_kind = K_ERR_PROTO;
        ev_order.push_back(op);
        return;
      end
      if (op.is_fill()) begin
        v = st.fill_way(op.tag);
        if (v < 0) begin
          op.e_kind = K_ERR_PROTO;
          ev_order.push_back(op);
          return;
        end
        op.e_kind = K_FILL;
        op.e_way = v;
        op.e_fill_entry = st.resv_entry[v];
        op.e_after_read = st.resv_read[v];
        op.expect_cmd(1, v);
        ev_order.push_back(op);
        // a FILL whose WRITE a DRAM-side reset lost leaves its reserved frame INVALID as well
        st.put(v, op.tag, op.write_failed() || op.rsp_error1() ? INVALID : CLEAN, op.inject);
        st.resv[v] = 0;
        st.resv_read[v] = null;
        st.resv_entry[v] = -1;
        st.reader[v] = op;
        for (int i = 0; i < ev_waiting.size();) begin
          if (ev_waiting[i].tag == op.tag) begin
            op_t x;
            x = ev_waiting[i];
            ev_waiting.delete(i);
            step(st, x);
          end else begin
            i++;
          end
        end
        return;
      end
      if (!op.probe && op.retried) begin
        op.e_kind = K_RETRY;
        ev_order.push_back(op);
        return;
      end
      for (int x = 0; x < 8; x++)
        if (st.resv[x] && st.resv_read[x] != null && st.tag[x] == op.tag && st.resv_read[x] != op)
          op.e_victim_read = st.resv_read[x];
      if (st.fill_way(op.tag) >= 0) begin
        op.e_kind = K_WAIT;
        op.e_deferred = 1;
        ev_waiting.push_back(op);
        return;
      end

      // check bits of the frames that no other entry reserves
      for (int x = 0; x < 8; x++)
        busy[x] = st.resv[x] || (st.reader[x] != null && st.reader[x] != op && read_in_flight(st.reader[x], op) == 2);
      for (int x = 0; x < 8; x++)
        if (st.ecc[x] >= 2 && !busy[x]) begin
          op.e_kind = K_ERR_TAG;
          op.e_way = x;
          op.e_loss = st.state[x] == DIRTY;
          st.state[x] = INVALID;
          st.ecc[x] = 0;
          ev_order.push_back(op);
          return;
        end
      w = st.hit_way(op.tag);
      corrected = -1;
      for (int x = 7; x >= 0; x--)
        if (st.ecc[x] == 1 && !busy[x])
          corrected = x;
      if (corrected >= 0) begin
        op.e_corrected = 1;
        // the lowest corrected way is written back, under INJECT as it stands, unless the lookup
        // writes an invalidation first
        if (!(op.probe && op.code == OP_INVALIDATE && w >= 0 && st.state[w] == CLEAN))
          st.ecc[corrected] = op.inject;
      end

      if (op.probe) begin
        if (w < 0) begin
          op.e_kind = K_PRB_MISS;
        end else begin
          op.e_way = w;
          op.e_after = op.code == OP_INVALIDATE ? INVALID : CLEAN;
          if (st.state[w] == CLEAN) begin
            op.e_kind = K_PRB_CLEAN;
            if (op.code == OP_INVALIDATE)
              st.put(w, op.tag, INVALID, op.inject);
          end else begin
            op.e_kind = K_PRB_DIRTY;
            op.expect_cmd(0, w);
            if (!op.read_failed())
              st.put(w, op.tag, op.e_after, op.inject);
            st.reader[w] = op;
          end
        end
        ev_order.push_back(op);
        return;
      end

      if (w >= 0) begin
        op.e_way = w;
        st.touch(w);
        if (op.code == OP_READ) begin
          op.e_kind = K_HIT;
          op.expect_cmd(0, w);
          st.reader[w] = op;
        end else begin
          op.e_kind = K_WB_HIT;
          op.expect_cmd(1, w);
          if (st.state[w] == CLEAN)
            st.put(w, op.tag, DIRTY, op.inject);
          if (op.write_failed())
            st.put(w, op.tag, INVALID, op.inject);
        end
        ev_order.push_back(op);
        return;
      end

      sure = 0;
      maybe = 0;
      for (int x = 0; x < 8; x++)
        if (st.reader[x] != null && st.reader[x] != op)
          case (read_in_flight(st.reader[x], op))
            2: sure[x] = 1;
            1: maybe[x] = 1;
            default: ;
          endcase
      allowed = st.victims(sure);
      if (allowed == 0 || (op.rsp_seen && op.rsp[3:0] == S_RETRY && st.victims(sure | maybe) == 0)) begin
        op.e_kind = K_RETRY;
        ev_order.push_back(op);
        return;
      end
      allowed = allowed | st.victims(sure | maybe);
      v = -1;
      if (op.rsp_seen && (op.rsp[3:0] == S_MISS || op.rsp[3:0] == S_WB_DONE) && allowed[op.rsp[56:54]])
        v = int'(op.rsp[56:54]);
      for (int x = 7; x >= 0; x--)
        if (v < 0 && allowed[x] && $countones(allowed) == 1)
          v = x;
      if (v < 0) begin
        op.e_plru_free = $countones(allowed) > 1;
        for (int x = 7; x >= 0; x--)
          if (allowed[x])
            v = x;
      end
      st.narrow(v, sure, sure | maybe);
      st.touch(v);
      op.e_way = v;
      op.e_vvalid = st.valid(v);
      op.e_vdirty = st.state[v] == DIRTY;
      op.e_vtag = op.e_vvalid ? st.tag[v] : 28'd0;
      if (op.e_vdirty)
        op.expect_cmd(0, v);
      if (op.code == OP_READ) begin
        op.e_kind = K_MISS;
        st.resv[v] = 1;
        st.resv_tag[v] = op.tag;
        st.resv_entry[v] = (op.rsp_seen && op.rsp[3:0] == S_MISS) ? int'(op.rsp[93:88]) : -1;
        st.resv_read[v] = op.e_vdirty ? op : null;
      end else begin
        op.e_kind = K_WB_MISS;
        op.expect_cmd(1, v);
        st.put(v, op.tag, op.write_failed() ? INVALID : DIRTY, op.inject);
      end
      ev_order.push_back(op);
    endfunction

    function bit [95:0] expected_rsp(op_t op, output bit [95:0] care);
      bit [95:0] e;
      e = 0;
      care = '1;
      e[11:4] = op.id;
      e[53:12] = op.line;
      case (op.e_kind)
        K_HIT: begin
          e[3:0] = S_HIT;
          e[56:54] = op.e_way[2:0];
        end
        K_MISS: begin
          e[3:0] = S_MISS;
          e[56:54] = op.e_way[2:0];
          e[58] = op.e_vvalid;
          e[59] = op.e_vdirty;
          e[87:60] = op.e_vtag;
          care[93:88] = 0;
        end
        K_FILL: begin
          e[3:0] = S_FILL_DONE;
          e[56:54] = op.e_way[2:0];
        end
        K_WB_HIT: begin
          e[3:0] = S_WB_DONE;
          e[56:54] = op.e_way[2:0];
          e[57] = 1;
        end
        K_WB_MISS: begin
          e[3:0] = S_WB_DONE;
          e[56:54] = op.e_way[2:0];
          e[58] = op.e_vvalid;
          e[59] = op.e_vdirty;
          e[87:60] = op.e_vtag;
        end
        K_RETRY: e[3:0] = S_RETRY;
        K_ERR_TAG: begin
          e[3:0] = S_ERROR;
          e[56:54] = op.e_way[2:0];
        end
        K_ERR_PROTO: begin
          e[3:0] = S_ERROR;
          e[95:94] = 2;
        end
        K_PRB_MISS: e[3:0] = S_PRB_MISS;
        K_PRB_CLEAN: begin
          e[3:0] = S_PRB_CLEAN;
          e[56:54] = op.e_way[2:0];
          e[60:57] = op.e_after;
        end
        K_PRB_DIRTY: begin
          e[3:0] = S_PRB_DIRTY;
          e[56:54] = op.e_way[2:0];
          e[60:57] = op.e_after;
        end
        default: ;
      endcase
      if ((op.e_kind == K_MISS || op.e_kind == K_WB_MISS) && op.e_plru_free)
        care[87:54] = 0;
      return e;
    endfunction

    function string check_op(op_t op);
      bit [95:0] e;
      bit [95:0] care;
      bit late;
      cmd_t r;
      if (op.e_kind == K_WAIT) begin
        if (op.rsp_seen && !(op.err1_ok && op.rsp_error1()))
          return $sformatf("%s answered %s while its line waits for a FILL", op.text(), describe_rsp(op.probe, op.rsp));
        return "";
      end
      if (op.e_kind == K_MARK)
        return "";
      if (op.m_cmds.size() > op.e_cmd_write.size())
        return $sformatf("%s has more DRAM commands than expected", op.text());
      foreach (op.m_cmds[i]) begin
        if (op.e_kind == K_FILL && op.e_fill_entry >= 0 && op.m_cmds[i].tag != op.e_fill_entry)
          return $sformatf("FILL WRITE carries tag %0d, the MISS named entry %0d: %s", op.m_cmds[i].tag,
                           op.e_fill_entry, op.text());
        if (op.e_kind == K_MISS && op.rsp_seen && op.rsp[3:0] == S_MISS && op.m_cmds[i].tag == int'(op.rsp[93:88]))
          return $sformatf("victim READ carries the miss's own entry %0d: %s", op.m_cmds[i].tag, op.text());
      end
      if (op.e_kind == K_WB_MISS && op.e_vdirty && op.m_cmds.size() == 2) begin
        if (!op.m_cmds[0].lost && (!op.m_cmds[0].done || op.m_cmds[1].t_take <= op.m_cmds[0].t_done))
          return $sformatf("WRITEBACK WRITE of the frame before its victim READ completed: %s", op.text());
      end
      if (op.e_kind == K_FILL && op.e_after_read != null && op.m_cmds.size() > 0) begin
        if (op.e_after_read.m_cmds.size() == 0)
          return $sformatf("FILL WRITE to set %0d way %0d before the DIRTY victim's READ: %s", op.set, op.e_way, op.text());
        r = op.e_after_read.m_cmds[0];
        if (!r.lost && (!r.done || op.m_cmds[0].t_take <= r.t_done))
          return $sformatf("FILL WRITE to set %0d way %0d before the DIRTY victim's READ completed: %s", op.set,
                           op.e_way, op.text());
      end
      if (!op.rsp_seen)
        return "";
      if (op.e_victim_read != null && !op.err1_ok) begin
        if (op.e_victim_read.m_cmds.size() == 0)
          return $sformatf("%s answered %s before the READ of its line as a DIRTY victim", op.text(),
                           describe_rsp(op.probe, op.rsp));
        r = op.e_victim_read.m_cmds[0];
        if (!r.lost && (!r.done || r.t_done >= op.t_rsp))
          return $sformatf("%s answered %s before the READ of its line as a DIRTY victim completed", op.text(),
                           describe_rsp(op.probe, op.rsp));
      end

      if (op.rsp[3:0] == S_ERROR && op.rsp[95:94] == 2'd1) begin
        if (!(op.err1_ok || op.cmd_error()))
          return $sformatf("%s answered %s with no DRAM error", op.text(), describe_rsp(op.probe, op.rsp));
        if (op.rsp[93:57] != 0)
          return $sformatf("%s answered %s with unused fields set", op.text(), describe_rsp(op.probe, op.rsp));
        return "";
      end
      if (op.cmd_error() && !op.err1_ok)
        return $sformatf("%s: its DRAM command failed, yet it was answered %s", op.text(), describe_rsp(op.probe, op.rsp));
      if (op.e_kind == K_NONE)
        return $sformatf("%s answered %s before the model could place it", op.text(), describe_rsp(op.probe, op.rsp));
      e = expected_rsp(op, care);
      if ((op.rsp & care) != (e & care))
        return $sformatf("%s: expected %s, seen %s", op.text(), describe_rsp(op.probe, e), describe_rsp(op.probe, op.rsp));

      // answers that wait for DRAM
      late = op.e_kind == K_HIT || op.e_kind == K_FILL || op.e_kind == K_WB_HIT || op.e_kind == K_WB_MISS ||
             op.e_kind == K_PRB_DIRTY;
      if (late) begin
        if (op.m_cmds.size() < op.e_cmd_write.size())
          return $sformatf("%s answered %s before its DRAM command", op.text(), describe_rsp(op.probe, op.rsp));
        foreach (op.m_cmds[i])
          if (!op.m_cmds[i].lost && (!op.m_cmds[i].done || op.m_cmds[i].t_done >= op.t_rsp))
            return $sformatf("%s answered %s before the completion of its %s", op.text(),
                             describe_rsp(op.probe, op.rsp), op.m_cmds[i].text());
      end
      return "";
    endfunction

    function bit complete(op_t op);
      if (op.e_kind == K_MARK)
        return 1;
      if (op.e_kind == K_WAIT || op.e_kind == K_NONE || !op.rsp_seen)
        return 0;
      if (op.m_cmds.size() < op.e_cmd_write.size() && !op.rsp_error1())
        return 0;
      foreach (op.m_cmds[i])
        if (!op.m_cmds[i].done && !op.m_cmds[i].lost)
          return 0;
      return 1;
    endfunction

    function string run_order(set_log_t sl, op_t seq [$]);
      set_t st;
      string err;
      bit found;
      op_t same [$];
      st = sl.base.copy();
      ev_order.delete();
      ev_waiting.delete();
      foreach (seq[i])
        step(st, seq[i]);
      sl.tail = st;

      // match DRAM commands to lookups
      foreach (ev_order[i])
        ev_order[i].m_cmds.delete();
      foreach (ev_waiting[i])
        ev_waiting[i].m_cmds.delete();
      foreach (sl.cmds[c]) begin
        found = 0;
        sl.cmds[c].owner = null;
        foreach (ev_order[i]) begin
          int k;
          k = ev_order[i].m_cmds.size();
          if (!found && k < ev_order[i].e_cmd_write.size() && ev_order[i].e_cmd_write[k] == sl.cmds[c].write &&
              ev_order[i].e_cmd_way[k] == sl.cmds[c].way) begin
            ev_order[i].m_cmds.push_back(sl.cmds[c]);
            sl.cmds[c].owner = ev_order[i];
            found = 1;
          end
        end
        if (!found)
          return $sformatf("DRAM %s taken at %0.3f ns matches no request of set %0d", sl.cmds[c].text(),
                           sl.cmds[c].t_take, sl.index);
      end

      foreach (ev_order[i]) begin
        err = check_op(ev_order[i]);
        if (err != "")
          return err;
      end
      foreach (ev_waiting[i]) begin
        err = check_op(ev_waiting[i]);
        if (err != "")
          return err;
      end

      // one line, one port: answers in lookup order
      foreach (ev_order[i]) begin
        op_t a;
        a = ev_order[i];
        if (a.e_kind == K_MARK || a.e_kind == K_ERR_PROTO || a.e_kind == K_RETRY || a.retried)
          continue;
        for (int j = i + 1; j < ev_order.size(); j++) begin
          op_t b;
          b = ev_order[j];
          if (b.probe != a.probe || b.tag != a.tag || b.e_kind == K_ERR_PROTO || b.e_kind == K_RETRY || b.retried ||
              b.e_kind == K_MARK)
            continue;
          if (b.rsp_seen && (!a.rsp_seen || a.t_rsp > b.t_rsp) && !a.err1_ok && !b.err1_ok)
            return $sformatf("%s answered before the earlier %s", b.text(), a.text());
        end
      end
      return "";
    endfunction

    function string evaluate(set_log_t sl);
      op_t seq [$];
      op_t rest [$];
      op_t f;
      string err;
      string first;
      int at;
      f = null;
      at = -1;
      foreach (sl.ops[i])
        if (sl.ops[i].floating && !sl.ops[i].rsp_seen && f == null) begin
          f = sl.ops[i];
          at = i;
        end
      if (f == null) begin
        foreach (sl.ops[i])
          if (sl.ops[i].floating && f == null) begin
            f = sl.ops[i];
            at = i;
          end
      end
      if (f == null)
        return run_order(sl, sl.ops);
      foreach (sl.ops[i])
        if (i != at)
          rest.push_back(sl.ops[i]);
      first = "";
      for (int p = 0; p <= rest.size(); p++) begin
        seq = rest;
        seq.insert(p, f);
        err = run_order(sl, seq);
        if (err == "")
          return "";
        if (p == at || first == "")
          first = err;
      end
      return run_order(sl, sl.ops) == "" ? "" : first;
    endfunction

    function void fold(set_log_t sl);
      op_t done [$];
      foreach (ev_order[i]) begin
        if (!complete(ev_order[i]))
          break;
        done.push_back(ev_order[i]);
      end
      foreach (done[i]) begin
        op_t op;
        op = done[i];
        if (op.floating) begin
          bit later;
          later = 0;
          foreach (sl.ops[j])
            if (sl.ops[j] != op && !sl.ops[j].rsp_seen)
              later = 1;
          if (later)
            break;
        end
        ev_order.delete();
        ev_waiting.delete();
        step(sl.base, op);
        if (op.e_deferred)
          n_deferred++;
        for (int j = 0; j < sl.ops.size(); j++)
          if (sl.ops[j] == op) begin
            sl.ops.delete(j);
            break;
          end
        foreach (op.m_cmds[k])
          for (int j = 0; j < sl.cmds.size(); j++)
            if (sl.cmds[j] == op.m_cmds[k]) begin
              sl.cmds.delete(j);
              break;
            end
      end
    endfunction

    // after a reported mismatch, take what is complete as it happened so later checks go on
    function void force_fold(set_log_t sl);
      op_t done [$];
      void'(evaluate(sl));
      foreach (ev_order[i])
        if (complete(ev_order[i]))
          done.push_back(ev_order[i]);
      foreach (done[i]) begin
        ev_order.delete();
        ev_waiting.delete();
        step(sl.base, done[i]);
        for (int j = 0; j < sl.ops.size(); j++)
          if (sl.ops[j] == done[i]) begin
            sl.ops.delete(j);
            break;
          end
        foreach (done[i].m_cmds[k])
          for (int j = 0; j < sl.cmds.size(); j++)
            if (sl.cmds[j] == done[i].m_cmds[k]) begin
              sl.cmds.delete(j);
              break;
            end
      end
      void'(evaluate(sl));
    endfunction

    function void recheck(set_log_t sl);
      string err;
      active[sl.index] = 1;
      err = evaluate(sl);
      if (err == "") begin
        sl.bad_since = -1;
        sl.bad_text = "";
        fold(sl);
        void'(evaluate(sl));
      end else begin
        if (sl.index == trace_set)
          $display("%0.3f ns trace mismatch %s\n  base%s\n  tail%s", $realtime, err, sl.base.text(), sl.tail.text());
        if (sl.bad_since < 0) begin
          sl.bad_since = cycle;
          sl.bad_text = $sformatf("%0.3f ns: %s", $realtime, err);
          suspects.push_back(sl);
        end
      end
    endfunction

    // a mismatch that no later RETRY explains is an error
    function void sweep_suspects(bit final_check);
      for (int i = 0; i < suspects.size();) begin
        set_log_t sl;
        sl = suspects[i];
        if (sl.bad_since < 0) begin
          suspects.delete(i);
          continue;
        end
        if (final_check || cycle - sl.bad_since > GRACE_CYCLES) begin
          recheck(sl);
          if (sl.bad_since >= 0) begin
            fail({"set ", $sformatf("%0d ", sl.index), sl.bad_text});
            sl.bad_since = -1;
            force_fold(sl);
          end
          suspects.delete(i);
          continue;
        end
        i++;
      end
    endfunction

    // generator queries
    function set_t tail_of(int set);
      return log_of(set).tail;
    endfunction

    function int busy_ops(int set);
      return logs.exists(set) ? logs[set].ops.size() : 0;
    endfunction

    function bit line_busy(bit [41:0] line);
      set_log_t sl;
      if (!logs.exists(line_set(line)))
        return 0;
      sl = logs[line_set(line)];
      foreach (sl.ops[i])
        if (sl.ops[i].tag == line_tag(line))
          return 1;
      return 0;
    endfunction

    function bit present(bit [41:0] line);
      return tail_of(line_set(line)).hit_way(line_tag(line)) >= 0;
    endfunction

    function bit waits_fill(bit [41:0] line);
      return tail_of(line_set(line)).fill_way(line_tag(line)) >= 0;
    endfunction

    function bit all_quiet();
      if (ha_by_id.num() != 0 || prb_by_id.num() != 0)
        return 0;
      foreach (active[s])
        if (logs[s].ops.size() != 0 || logs[s].cmds.size() != 0)
          return 0;
      active.delete();
      return 1;
    endfunction

    function void describe_open();
      int shown;
      shown = 0;
      foreach (logs[s])
        foreach (logs[s].ops[i])
          if (shown < 8) begin
            $display("  open: %s kind %s rsp %0d", logs[s].ops[i].text(), logs[s].ops[i].e_kind.name(),
                     logs[s].ops[i].rsp_seen);
            shown++;
          end
      foreach (logs[s])
        foreach (logs[s].cmds[i])
          if (shown < 12) begin
            $display("  open command: %s done %0d", logs[s].cmds[i].text(), logs[s].cmds[i].done);
            shown++;
          end
    endfunction

    // resets
    function void core_reset();
      foreach (cmd_by_tag[t])
        cmd_by_tag[t].stale = 1;
      cmd_by_tag.delete();
      logs.delete();
      active.delete();
      ha_by_id.delete();
      prb_by_id.delete();
      fill_entries.delete();
      suspects.delete();
      refused.delete();
      effective.delete();
      line_answered.delete();
      owed_fill.delete();
      base_locked = 0;
      load_config();
      clear_counts();
    endfunction

    function void dram_reset();
      foreach (ha_by_id[i])
        ha_by_id[i].err1_ok = 1;
      foreach (prb_by_id[i])
        prb_by_id[i].err1_ok = 1;
      foreach (cmd_by_tag[t])
        cmd_by_tag[t].lost = 1;
      cmd_by_tag.delete();
      foreach (logs[s]) begin
        set_log_t sl;
        op_t m;
        sl = logs[s];
        foreach (sl.ops[i])
          sl.ops[i].err1_ok = 1;
        if (sl.ops.size() != 0 || sl.base.reserved_count() != 0) begin
          m = new_op(0, OP_READ, 0, make_line(0, s, 0));
          m.marker = 1;
          m.rsp_seen = 1;
          sl.ops.push_back(m);
        end
        recheck(sl);
      end
    endfunction
  endclass

  class bench_t;
    scoreboard_t sb;
    rng_t rng;
    longint cycle;

    op_t ha_fifo [$];
    op_t prb_fifo [$];
    int queued_set [int];
    bit ha_id_busy [256];
    bit prb_id_busy [256];
    int ha_id_next;
    int prb_id_next;

    bit [38:0] due_fill_line [$];
    longint due_fill_at [$];
    bit [41:0] resident [$];
    int fill_pending [bit [38:0]];
    bit auto_fill;
    int fill_delay_min;
    int fill_delay_max;
    bit auto_retry;

    // home agent: the request on the port, READs and WRITEBACKs awaiting an answer, and lines held
    // after a RETRY with the refused requests that go again
    longint send_seq;
    op_t presented;
    op_t rw_by_id [int];
    int rw_open [bit [38:0]];
    bit hold [bit [38:0]];
    op_t refused [bit [38:0]][$];
    op_t again [$];

    int pool_sets [$];
    int pool_tags;
    int mix_read;
    int mix_wb;
    int mix_probe;
    int mix_bad;
    int mix_chain;
    bit offer_across_retry;
    bit [41:0] recent_lines [$];

    apb_req_t apb_q [$];
    bit core_in_reset;
    real clk_period;
    real pclk_period;

    function new(scoreboard_t board, rng_t random);
      sb = board;
      clk_period = 1.25;
      pclk_period = 10.0;
      core_in_reset = 0;
      rng = random;
      cycle = 0;
      ha_id_next = 0;
      prb_id_next = 0;
      for (int i = 0; i < 256; i++) begin
        ha_id_busy[i] = 0;
        prb_id_busy[i] = 0;
      end
      auto_fill = 0;
      auto_retry = 0;
      send_seq = 0;
      presented = null;
      fill_delay_min = 40;
      fill_delay_max = 40;
      offer_across_retry = 0;
    endfunction

  // Random generators keep lookup order within a set predictable. A set sees one line's chain of
  // requests or requests to distinct lines, never a probe racing a request, and a full set sees one
  // request at a time.
    function bit [95:0] pack(op_t op);
      bit [95:0] d;
      d = 0;
      d[3:0] = op.code;
      d[11:4] = op.id;
      d[53:12] = op.line;
      return d;
    endfunction

    function bit [7:0] alloc_id(bit probe);
      int k;
      for (int i = 0; i < 256; i++) begin
        k = ((probe ? prb_id_next : ha_id_next) + i) % 256;
        if (probe ? !prb_id_busy[k] : !ha_id_busy[k]) begin
          if (probe) begin
            prb_id_busy[k] = 1;
            prb_id_next = k + 1;
          end else begin
            ha_id_busy[k] = 1;
            ha_id_next = k + 1;
          end
          return k[7:0];
        end
      end
      sb.fail("bench ran out of request ids");
      return 0;
    endfunction

    function op_t send(bit probe, bit [3:0] code, bit [41:0] line, string label = "");
      op_t op;
      op = sb.new_op(probe, code, alloc_id(probe), line);
      op.label = label;
      op.not_before = 0;
      op.first_seq = send_seq++;
      if (probe)
        prb_fifo.push_back(op);
      else
        ha_fifo.push_back(op);
      if (!queued_set.exists(op.set))
        queued_set[op.set] = 0;
      queued_set[op.set]++;
      return op;
    endfunction

    function op_t ha(bit [3:0] code, bit [41:0] line, string label = "");
      return send(0, code, line, label);
    endfunction

    function op_t prb(bit [3:0] code, bit [41:0] line, string label = "");
      return send(1, code, line, label);
    endfunction

    function void expect_status(op_t op, bit [3:0] status, string what);
      if (!op.rsp_seen)
        sb.fail($sformatf("%s: no response to %s", what, op.text()));
      else if (op.rsp[3:0] != status)
        sb.fail($sformatf("%s: %s answered %s, expected %s", what, op.text(), describe_rsp(op.probe, op.rsp),
                       status_name(op.probe, status)));
    endfunction

    function int open_work();
      return ha_fifo.size() + prb_fifo.size() + due_fill_line.size() + hold.num() + again.size();
    endfunction

    function bit read_or_writeback(op_t op);
      return !op.probe && (op.code == OP_READ || op.code == OP_WRITEBACK);
    endfunction

    function void ha_taken(op_t op);
      bit [38:0] key;
      foreach (ha_fifo[i])
        if (ha_fifo[i] == op) begin
          ha_fifo.delete(i);
          break;
        end
      queued_set[op.set]--;
      if (!read_or_writeback(op))
        return;
      key = line_key(op.line);
      rw_by_id[int'(op.id)] = op;
      rw_open[key] = rw_open.exists(key) ? rw_open[key] + 1 : 1;
    endfunction

    function void ha_answered(bit [95:0] d);
      op_t op;
      int id;
      bit [38:0] key;
      id = int'(d[11:4]);
      if (!rw_by_id.exists(id))
        return;
      op = rw_by_id[id];
      rw_by_id.delete(id);
      key = line_key(op.line);
      rw_open[key]--;
      if (rw_open[key] == 0)
        rw_open.delete(key);
      if (d[3:0] == S_RETRY) begin
        hold[key] = 1;
        if (auto_retry)
          refused[key].push_back(op);
      end
    endfunction

    // A held line is released once every READ and WRITEBACK sent to it is answered. Its refused
    // requests go again after a short delay, unchanged, in the order in which they were first sent.
    // They join the back of the queue, so FILLs are never starved by refusals.
    function void release_lines();
      bit [38:0] keys [$];
      longint at;
      foreach (hold[k])
        if (!rw_open.exists(k) && !(presented != null && read_or_writeback(presented) && line_key(presented.line) == k))
          keys.push_back(k);
      foreach (keys[i]) begin
        if (refused.exists(keys[i])) begin
          op_t ops [$];
          ops = refused[keys[i]];
          ops.sort() with (item.first_seq);
          at = cycle + rng.range(1, 40);
          foreach (ops[j]) begin
            op_t op;
            op = sb.new_op(0, ops[j].code, ops[j].id, ops[j].line);
            op.label = ops[j].label;
            op.not_before = at;
            op.first_seq = ops[j].first_seq;
            op.resent = 1;
            again.push_back(op);
          end
          refused.delete(keys[i]);
        end
        hold.delete(keys[i]);
      end

      foreach (again[i])
        if (again[i].not_before <= cycle) begin
          ha_fifo.push_back(again[i]);
          if (!queued_set.exists(again[i].set))
            queued_set[again[i].set] = 0;
          queued_set[again[i].set]++;
        end
      for (int i = again.size() - 1; i >= 0; i--)
        if (again[i].not_before <= cycle)
          again.delete(i);
    endfunction

    // Other lines pass a held line. On one line, nothing passes a request that goes again.
    function op_t next_request(longint now);
      longint oldest [bit [38:0]];
      foreach (again[i])
        if (!oldest.exists(line_key(again[i].line)) || again[i].first_seq < oldest[line_key(again[i].line)])
          oldest[line_key(again[i].line)] = again[i].first_seq;
      foreach (ha_fifo[i])
        if (ha_fifo[i].resent && (!oldest.exists(line_key(ha_fifo[i].line)) ||
                                  ha_fifo[i].first_seq < oldest[line_key(ha_fifo[i].line)]))
          oldest[line_key(ha_fifo[i].line)] = ha_fifo[i].first_seq;
      foreach (ha_fifo[i]) begin
        op_t op;
        bit [38:0] key;
        op = ha_fifo[i];
        key = line_key(op.line);
        if (op.not_before > now)
          return null;
        if (read_or_writeback(op) && (hold.exists(key) || (oldest.exists(key) && op.first_seq > oldest[key])))
          continue;
        return op;
      end
      return null;
    endfunction

    function void service_due();
      for (int i = 0; i < due_fill_line.size(); i++)
        if (due_fill_at[i] <= cycle) begin
          void'(ha(OP_FILL, {due_fill_line[i], 3'd0}));
          due_fill_line.delete(i);
          due_fill_at.delete(i);
          break;
        end
    endfunction

    function void drop_all();
      ha_fifo.delete();
      prb_fifo.delete();
      due_fill_line.delete();
      due_fill_at.delete();
      presented = null;
      rw_by_id.delete();
      rw_open.delete();
      hold.delete();
      refused.delete();
      again.delete();
      queued_set.delete();
      fill_pending.delete();
      resident.delete();
      for (int i = 0; i < 256; i++) begin
        ha_id_busy[i] = 0;
        prb_id_busy[i] = 0;
      end
    endfunction

    function bit [41:0] line_at(int set, int tag, int slice = 0);
      return make_line(tag[27:0], set, slice[2:0]);
    endfunction

    function bit queued_line(bit [41:0] line);
      foreach (ha_fifo[i])
        if (line_key(ha_fifo[i].line) == line_key(line))
          return 1;
      foreach (due_fill_line[i])
        if (due_fill_line[i] == line_key(line))
          return 1;
      return 0;
    endfunction

    function bit may_send(bit probe, bit [3:0] code, bit [41:0] line);
      op_t open [$];
      int s;
      int same;
      int free;
      bit chained;
      bit [27:0] t;
      set_t st;
      set_t base;
      s = line_set(line);
      t = line_tag(line);
      if (!probe && code == OP_FILL)
        return 1;
      st = sb.tail_of(s);
      base = sb.log_of(s).base;
      foreach (sb.logs[s].ops[i])
        open.push_back(sb.logs[s].ops[i]);
      foreach (ha_fifo[i])
        if (ha_fifo[i].set == s)
          open.push_back(ha_fifo[i]);
      foreach (prb_fifo[i])
        if (prb_fifo[i].set == s)
          open.push_back(prb_fifo[i]);
      foreach (refused[k]) begin
        op_t ops [$];
        ops = refused[k];
        foreach (ops[i])
          if (ops[i].set == s)
            open.push_back(ops[i]);
      end
      foreach (again[i])
        if (again[i].set == s)
          open.push_back(again[i]);
      same = 0;
      chained = 0;
      foreach (open[i]) begin
        if (open[i].probe)
          return 0;
        if (open[i].tag == t)
          same++;
        if (!open[i].is_fill() && base.fill_way(open[i].tag) >= 0)
          chained = 1;
        // a request that waits on its line is looked up at its replay, after later requests
        if (!open[i].is_fill() && !open[i].rsp_seen &&
            (open[i].taken ? open[i].behind : sb.line_recent(open[i].line, $realtime)))
          chained = 1;
        foreach (open[j])
          if (j != i && open[j].tag == open[i].tag)
            chained = 1;
      end
      if (probe)
        return open.size() == 0;
      for (int w = 0; w < 8; w++)
        if (st.resv[w] && st.resv_read[w] != null && st.tag[w] == t)
          return open.size() == 0 && st.reserved_count() == 0;
      // near-full sets choose victims by the tree, which the order of every lookup moves
      free = 0;
      for (int w = 0; w < 8; w++)
        if (!st.resv[w] && !st.valid(w))
          free++;
      foreach (ha_fifo[i])
        if (ha_fifo[i].set == s)
          free--;
      if (free <= 1)
        return open.size() == 0 && st.reserved_count() == 0;
      if (same > 0 || base.fill_way(t) >= 0 || st.fill_way(t) >= 0)
        return open.size() == same;
      return !chained;
    endfunction

    function void random_step(input int load_pct);
      bit [41:0] line;
      int kind;
      int s;
      int t;
      bit probe;
      bit [3:0] code;
      // a line sent to a few requests earlier, so that a request can wait on the port while an
      // earlier one to its line is answered RETRY
      if (offer_across_retry && ha_fifo.size() < 2 && recent_lines.size() != 0 && rng.chance(30)) begin
        line = recent_lines[rng.below(recent_lines.size())];
        code = rng.chance(60) ? OP_READ : OP_WRITEBACK;
        if (!hold.exists(line_key(line)) && may_send(0, code, line))
          void'(ha(code, line));
      end
      if (ha_fifo.size() < 2 && rng.chance(load_pct)) begin
        for (int attempt = 0; attempt < 6; attempt++) begin
          s = pool_sets[rng.below(pool_sets.size())];
          t = 'h1000 + rng.below(pool_tags);
          line = line_at(s, t, rng.below(8));
          kind = rng.below(100);
          code = kind < mix_read ? OP_READ : kind < mix_read + mix_wb ? OP_WRITEBACK :
                 kind < mix_read + mix_wb + mix_bad ? 4'(3 + rng.below(13)) : OP_FILL;
          if (code == OP_FILL && (sb.waits_fill(line) || fill_pending.exists(line_key(line)) || sb.line_busy(line) ||
                                  queued_line(line)))
            continue;
          if (code == OP_FILL && rng.chance(90))
            continue;
          if (code > OP_FILL && (sb.busy_ops(s) != 0))
            continue;
          if (may_send(0, code, line)) begin
            void'(ha(code, line));
            if (code == OP_READ || code == OP_WRITEBACK) begin
              recent_lines.push_back(line);
              if (recent_lines.size() > 6)
                void'(recent_lines.pop_front());
            end
            if (code == OP_READ && rng.chance(mix_chain) && may_send(0, OP_READ, line))
              void'(ha(rng.chance(70) ? OP_READ : OP_WRITEBACK, line));
            break;
          end
        end
      end
      if (prb_fifo.size() < 2 && rng.chance(mix_probe)) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          s = pool_sets[rng.below(pool_sets.size())];
          t = 'h1000 + rng.below(pool_tags);
          line = line_at(s, t, rng.below(8));
          code = rng.chance(3) ? 4'(2 + rng.below(14)) : rng.chance(50) ? OP_SHARE : OP_INVALIDATE;
          if (may_send(1, code, line)) begin
            void'(prb(code, line));
            break;
          end
        end
      end
    endfunction

    function void check_read(bit [11:0] addr, bit slverr, int waits, bit in_reset);
      if (slverr)
        sb.fail($sformatf("APB read of %h completed with apb_pslverr", addr));
      if (core_register(addr) && !in_reset && waits > 16)
        sb.fail($sformatf("APB read of core register %h took %0d wait states, more than 16", addr, waits));
      if (!core_register(addr) && waits != 0)
        sb.fail($sformatf("APB read of register %h, held in the APB domain, took %0d wait states", addr, waits));
    endfunction

    function void check_value(bit [11:0] addr, bit [31:0] data, bit [31:0] value, bit [31:0] mask, string what);
      if ((data & mask) != (value & mask))
        sb.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    endfunction

    function void compare_counters(string what, bit [31:0] counts [7]);
      if (counts[0] < sb.n_hit || counts[0] > sb.n_hit + sb.n_err1)
        sb.fail($sformatf("%s: READ_HITS %0d, %0d HIT answers seen", what, counts[0], sb.n_hit));
      if (counts[1] < sb.n_miss || counts[1] > sb.n_miss + sb.n_retry)
        sb.fail($sformatf("%s: READ_MISSES %0d, %0d MISS answers seen", what, counts[1], sb.n_miss));
      if (counts[2] < sb.n_wb || counts[2] > sb.n_wb + sb.n_err1)
        sb.fail($sformatf("%s: WRITEBACKS %0d, %0d WB_DONE answers seen", what, counts[2], sb.n_wb));
      if (counts[3] < sb.n_fill || counts[3] > sb.n_fill + sb.n_err1)
        sb.fail($sformatf("%s: FILLS %0d, %0d FILL_DONE answers seen", what, counts[3], sb.n_fill));
      if (counts[4] != sb.n_probe)
        sb.fail($sformatf("%s: PROBES %0d, %0d probe answers seen", what, counts[4], sb.n_probe));
      if (counts[5] != sb.n_retry)
        sb.fail($sformatf("%s: RETRIES %0d, %0d RETRY answers seen", what, counts[5], sb.n_retry));
      if (counts[6] < sb.n_deferred)
        sb.fail($sformatf("%s: DEFERRALS %0d, at least %0d lookups waited for a fill", what, counts[6], sb.n_deferred));
      $display("counters %s: hits %0d misses %0d writebacks %0d fills %0d probes %0d retries %0d deferrals %0d", what,
               sb.n_hit, sb.n_miss, sb.n_wb, sb.n_fill, sb.n_probe, sb.n_retry, counts[6]);
    endfunction

    function bit core_register(bit [11:0] addr);
      return addr == A_STATUS || (addr >= A_READ_HITS && addr <= A_UNCORRECTABLE);
    endfunction

    function bit config_register(bit [11:0] addr);
      return addr == A_CTRL || addr == A_CARVE_BASE || addr == A_INJECT;
    endfunction

  // waits, polled at the clock period
    task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output int waits);
      apb_req_t r;
      r = new();
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      if (write && config_register(addr))
        sb.config_begin(r, addr, wdata);
      apb_q.push_back(r);
      while (!r.done)
        #(pclk_period);
      if (write && config_register(addr)) begin
        sb.config_end(r);
        if (!r.dropped && !core_in_reset && r.waits > 16)
          sb.fail($sformatf("APB write of configuration register %h took %0d wait states, more than 16", addr, r.waits));
      end
      rdata = r.rdata;
      slverr = r.slverr;
      waits = r.waits;
    endtask

    task apb_read(input bit [11:0] addr, output bit [31:0] data);
      bit slverr;
      int waits;
      apb_access(0, addr, 0, data, slverr, waits);
      check_read(addr, slverr, waits, core_in_reset);
    endtask

    task apb_write(input bit [11:0] addr, input bit [31:0] data);
      bit [31:0] unused;
      bit slverr;
      int waits;
      apb_access(1, addr, data, unused, slverr, waits);
      if (slverr)
        sb.fail($sformatf("APB write of %h completed with apb_pslverr", addr));
    endtask

    task apb_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
      bit [31:0] data;
      apb_read(addr, data);
      check_value(addr, data, value, mask, what);
    endtask

    task apb_unmapped(input bit [11:0] addr);
      bit [31:0] data;
      bit slverr;
      int waits;
      apb_access(0, addr, 0, data, slverr, waits);
      if (!slverr || data != 0)
        sb.fail($sformatf("read of unmapped address %h: pslverr %0d data %h", addr, slverr, data));
      apb_access(1, addr, 32'hFFFF_FFFF, data, slverr, waits);
      if (!slverr)
        sb.fail($sformatf("write of unmapped address %h completed without apb_pslverr", addr));
    endtask

    task set_carve(input bit [25:0] base);
      apb_write(A_CARVE_BASE, {6'd0, base});
    endtask

    task set_inject(input bit enable, input bit [6:0] mask);
      apb_write(A_INJECT, {enable, 24'd0, mask});
    endtask

    task wait_rsp(input op_t op, input int limit = 20000);
      int n;
      n = 0;
      while (!op.rsp_seen && n < limit) begin
        #(clk_period);
        n++;
      end
      if (!op.rsp_seen)
        sb.fail($sformatf("no response in %0d cycles to %s", limit, op.text()));
    endtask

    task wait_taken(input op_t op, input int limit = 20000);
      int n;
      n = 0;
      while (!op.taken && n < limit) begin
        #(clk_period);
        n++;
      end
      if (!op.taken)
        sb.fail($sformatf("request not taken in %0d cycles: %s", limit, op.text()));
    endtask

    task wait_quiet(input int limit = 60000);
      int n;
      n = 0;
      while (n < limit && (open_work() != 0 || !sb.all_quiet())) begin
        #(clk_period);
        n++;
      end
      if (n >= limit) begin
        sb.fail($sformatf("traffic did not drain in %0d cycles", limit));
        sb.describe_open();
      end
    endtask

    task check_counters(input string what);
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] counts [7];
      #(40 * clk_period);
      apb_read(A_STATUS, status);
      if (status[0] !== 1'b1 || status[1] !== 1'b1 || status[13:8] != 0 || status[23:16] != 0)
        sb.fail($sformatf("%s: STATUS %h at rest: sweep_done %0d dram_ready %0d, %0d entries and %0d deferred slots in use",
                       what, status, status[0], status[1], status[13:8], status[23:16]));
      for (int i = 0; i < 7; i++) begin
        apb_read(A_READ_HITS + 4 * i, value);
        counts[i] = value;
      end
      compare_counters(what, counts);
    endtask
  endclass

endpackage
