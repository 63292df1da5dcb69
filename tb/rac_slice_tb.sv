`timescale 1ns/1ps

module rac_slice_tb;
  import rac_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic dfi_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic dfi_rst_n = 1'b0;
  logic presetn = 1'b0;

  realtime clk_period;
  realtime dfi_period;
  realtime pclk_period;
  realtime dfi_phase;
  realtime dfi_phase_now;

  // ports
  logic ha_req_valid = 1'b0;
  wire ha_req_ready;
  logic [95:0] ha_req_data = '0;
  wire ha_rsp_valid;
  logic ha_rsp_ready = 1'b1;
  wire [95:0] ha_rsp_data;
  logic ll_prb_valid = 1'b0;
  wire ll_prb_ready;
  logic [95:0] ll_prb_data = '0;
  wire ll_rsp_valid;
  logic ll_rsp_ready = 1'b1;
  wire [95:0] ll_rsp_data;
  wire dc_cmd_valid;
  logic dc_cmd_ready = 1'b0;
  wire [71:0] dc_cmd_data;
  logic dc_cpl_valid = 1'b0;
  wire dc_cpl_ready;
  logic [31:0] dc_cpl_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rac_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_rsp_valid(ha_rsp_valid),
    .ha_rsp_ready(ha_rsp_ready),
    .ha_rsp_data(ha_rsp_data),
    .ll_prb_valid(ll_prb_valid),
    .ll_prb_ready(ll_prb_ready),
    .ll_prb_data(ll_prb_data),
    .ll_rsp_valid(ll_rsp_valid),
    .ll_rsp_ready(ll_rsp_ready),
    .ll_rsp_data(ll_rsp_data),
    .dfi_clk(dfi_clk),
    .dfi_rst_n(dfi_rst_n),
    .dc_cmd_valid(dc_cmd_valid),
    .dc_cmd_ready(dc_cmd_ready),
    .dc_cmd_data(dc_cmd_data),
    .dc_cpl_valid(dc_cpl_valid),
    .dc_cpl_ready(dc_cpl_ready),
    .dc_cpl_data(dc_cpl_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard_t sb;
  bench_t bt;
  rng_t rng;
  string test;
  int seed;
  int trace_set;
  longint cycle;
  longint dcycle;

  // traffic settings
  int ha_rsp_pct;
  int ll_rsp_pct;
  int cmd_ready_pct;
  bit cmd_ready_low;
  int dram_lat_min;
  int dram_lat_max;
  bit dram_shuffle;
  bit dram_hold;
  bit dram_hold_set [int];
  bit dram_hold_frame [int];
  int frame_writes [int];

  int cpl_gap_pct;
  int dram_fail_hits;

  // reset windows
  bit dfi_in_reset = 1;
  bit apb_in_reset = 1;
  longint core_reset_at = 0;
  longint core_release_at = 0;
  longint dfi_reset_at = 0;
  longint dfi_reset_dat = 0;
  bit expect_silence = 0;
  bit flush_requests = 0;

  // The DRAM side may still offer and send commands for this many dfi_clk cycles after rst_n falls,
  // and must then drop the rest. Commands sent in the window count as sent and match no request.
  localparam int CORE_RESET_COMMAND_CYCLES = 7;
  realtime core_reset_fall = 0.0;
  int window_commands = 0;

  always @(negedge rst_n)
    core_reset_fall = $realtime;

  function automatic bit in_core_reset_window();
    return $realtime <= core_reset_fall + CORE_RESET_COMMAND_CYCLES * dfi_period + 0.001;
  endfunction

  // A port group is judged only once its reset has been low for RESET_EDGES edges of its own clock,
  // because the flops keep their power-up state until the reset has passed its synchronizer. The
  // DRAM port also waits for rst_n, which clears the command crossing, and eight edges cover the
  // seven dfi_clk cycles in which its port register can still send a command. Each reset is held
  // for RESET_HOLD edges from time zero, so the checks also see the ports quiet in reset.
  localparam int RESET_EDGES = 8;
  localparam int RESET_HOLD = 16;

  int core_reset_edges = 0;
  int dfi_reset_edges = 0;
  int apb_reset_edges = 0;
  wire core_checks_on = core_reset_edges >= RESET_EDGES;
  wire dfi_checks_on = dfi_reset_edges >= RESET_EDGES && core_checks_on;
  wire apb_checks_on = apb_reset_edges >= RESET_EDGES;

  always @(posedge clk)
    if (rst_n === 1'b0 && core_reset_edges < RESET_EDGES)
      core_reset_edges <= core_reset_edges + 1;

  always @(posedge dfi_clk)
    if (dfi_rst_n === 1'b0 && dfi_reset_edges < RESET_EDGES)
      dfi_reset_edges <= dfi_reset_edges + 1;

  always @(posedge pclk)
    if (presetn === 1'b0 && apb_reset_edges < RESET_EDGES)
      apb_reset_edges <= apb_reset_edges + 1;

  // hit latency
  real lat_max;
  real lat_sum;
  int lat_count;

  // plusargs
  initial begin
    real period_arg;
    int phase_ps;
    clk_period = 1.25;
    dfi_period = 1.25;
    pclk_period = 10.0;
    dfi_phase = 0.3;
    if ($value$plusargs("period_ns=%f", period_arg))
      clk_period = period_arg;
    if ($value$plusargs("dfi_phase_ps=%d", phase_ps))
      dfi_phase = phase_ps / 1000.0;
    dfi_phase_now = dfi_phase;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_set=%d", trace_set))
      trace_set = -1;
  end

  initial begin
    #0.001;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // dfi_clk follows clk by dfi_phase; a change of phase stretches one low phase
  initial begin
    realtime shift;
    #0.001;
    #(dfi_period / 2.0 + dfi_phase_now);
    forever begin
      dfi_clk = 1;
      #(dfi_period / 2.0);
      dfi_clk = 0;
      #(dfi_period / 2.0);
      if (dfi_phase != dfi_phase_now) begin
        shift = dfi_phase - dfi_phase_now;
        while (shift < 0)
          shift = shift + dfi_period;
        dfi_phase_now = dfi_phase;
        #(shift);
      end
    end
  end

  // pclk stops low while pclk_run is clear
  bit pclk_run = 1;

  initial begin
    #0.37;
    forever begin
      #(pclk_period / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // watchdog
  initial begin
    #200_000;
    sb.fail("watchdog: run did not finish within 200 us of simulated time");
    finish_run();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bt != null) begin
      sb.cycle = cycle + 1;
      bt.cycle = cycle + 1;
      if (cycle[5:0] == 0)
        sb.sweep_suspects(0);
    end
  end

  always @(posedge dfi_clk)
    dcycle <= dcycle + 1;

  function automatic void fail(string text);
    sb.fail(text);
  endfunction

  // request and probe drivers
  always @(posedge clk) begin
    op_t op;
    if (flush_requests) begin
      ha_req_valid <= 0;
      bt.presented = null;
    end else begin
      if (ha_req_valid === 1'b1 && bt.presented != null)
        sb.offered(bt.presented, $realtime);
      if (ha_req_valid === 1'b1 && ha_req_ready === 1'b1 && bt.presented != null) begin
        op = bt.presented;
        bt.presented = null;
        sb.taken(op, $realtime);
        bt.ha_taken(op);
        expect_silence = 0;
      end

      // a RETRY taken at this edge holds its line from the next offer on
      if (core_checks_on && ha_rsp_valid === 1'b1 && ha_rsp_ready === 1'b1)
        bt.ha_answered(ha_rsp_data);

      if (bt.presented == null) begin
        bt.release_lines();
        op = bt.next_request(cycle);
        bt.presented = op;
        ha_req_valid <= op != null;
        if (op != null)
          ha_req_data <= bt.pack(op);
      end
    end
  end

  always @(posedge clk) begin
    op_t op;
    if (flush_requests) begin
      ll_prb_valid <= 0;
    end else if (ll_prb_valid === 1'b1 && ll_prb_ready === 1'b1) begin
      op = bt.prb_fifo.pop_front();
      if (bt.fill_pending.exists(line_key(op.line)) && op.label == "" && !op.bad_code())
        op.label = "behind fill";
      bt.queued_set[op.set]--;
      sb.taken(op, $realtime);
      expect_silence = 0;
    end
    if (!flush_requests && (ll_prb_valid !== 1'b1 || ll_prb_ready === 1'b1)) begin
      if (bt.prb_fifo.size() != 0 && bt.prb_fifo[0].not_before <= cycle) begin
        ll_prb_valid <= 1;
        ll_prb_data <= bt.pack(bt.prb_fifo[0]);
      end else begin
        ll_prb_valid <= 0;
      end
    end
  end

  // responses
  bit ha_rsp_stalled;
  bit [95:0] ha_rsp_last;
  bit ll_rsp_stalled;
  bit [95:0] ll_rsp_last;

  always @(posedge clk) begin
    op_t op;
    int id;
    real lat;
    if (core_checks_on) begin
      if (ha_rsp_stalled && !bt.core_in_reset && (ha_rsp_valid !== 1'b1 || ha_rsp_data !== ha_rsp_last))
        fail("ha_rsp_valid or ha_rsp_data changed before the transfer");
      if (ha_rsp_valid === 1'b1 && bt.core_in_reset && cycle > core_reset_at + 6)
        fail("ha_rsp_valid during the core reset");
      if (ha_rsp_valid !== 1'b0 && ha_rsp_valid !== 1'b1 && !bt.core_in_reset && cycle > 4)
        fail("ha_rsp_valid unknown");
      ha_rsp_stalled = ha_rsp_valid === 1'b1 && ha_rsp_ready !== 1'b1;
      ha_rsp_last = ha_rsp_data;
      if (ha_rsp_valid === 1'b1 && ha_rsp_ready === 1'b1) begin
        id = int'(ha_rsp_data[11:4]);
        op = sb.ha_by_id.exists(id) ? sb.ha_by_id[id] : null;
        if (expect_silence)
          fail($sformatf("home-agent response before any new request after the core reset: %s",
                         describe_rsp(0, ha_rsp_data)));
        sb.response(0, ha_rsp_data, $realtime);
        if (op != null) begin
          // a refused request goes again under its own id
          if (!(ha_rsp_data[3:0] == S_RETRY && bt.auto_retry && bt.read_or_writeback(op)))
            bt.ha_id_busy[id] = 0;
          if (ha_rsp_data[3:0] == S_MISS && op.code == OP_READ) begin
            bt.fill_pending[line_key(op.line)] = 1;
            if (bt.auto_fill) begin
              bt.due_fill_line.push_back(line_key(op.line));
              bt.due_fill_at.push_back(cycle + rng.range(bt.fill_delay_min, bt.fill_delay_max));
            end
          end
          if (ha_rsp_data[3:0] == S_FILL_DONE) begin
            bt.fill_pending.delete(line_key(op.line));
            bt.resident.push_back(op.line);
          end
          if (ha_rsp_data[3:0] == S_WB_DONE && !ha_rsp_data[57])
            bt.resident.push_back(op.line);
          if (ha_rsp_data[3:0] == S_HIT && op.m_cmds.size() != 0) begin
            lat = (op.m_cmds[0].t_valid - op.t_taken) / clk_period;
            lat_count++;
            lat_sum += lat;
            if (lat > lat_max)
              lat_max = lat;
          end
        end
      end
    end
    ha_rsp_ready <= rng == null ? 1'b1 : retry_peek_take || (!retry_peek_hold && (ha_rsp_pct >= 100 || rng.chance(ha_rsp_pct)));
  end

  always @(posedge clk) begin
    op_t op;
    int id;
    if (core_checks_on) begin
      if (ll_rsp_stalled && !bt.core_in_reset && (ll_rsp_valid !== 1'b1 || ll_rsp_data !== ll_rsp_last))
        fail("ll_rsp_valid or ll_rsp_data changed before the transfer");
      if (ll_rsp_valid === 1'b1 && bt.core_in_reset && cycle > core_reset_at + 6)
        fail("ll_rsp_valid during the core reset");
      if (ll_rsp_valid !== 1'b0 && ll_rsp_valid !== 1'b1 && !bt.core_in_reset && cycle > 4)
        fail("ll_rsp_valid unknown");
      ll_rsp_stalled = ll_rsp_valid === 1'b1 && ll_rsp_ready !== 1'b1;
      ll_rsp_last = ll_rsp_data;
      if (ll_rsp_valid === 1'b1 && ll_rsp_ready === 1'b1) begin
        id = int'(ll_rsp_data[11:4]);
        op = sb.prb_by_id.exists(id) ? sb.prb_by_id[id] : null;
        if (expect_silence)
          fail($sformatf("link-layer response before any new request after the core reset: %s",
                         describe_rsp(1, ll_rsp_data)));
        sb.response(1, ll_rsp_data, $realtime);
        if (op != null)
          bt.prb_id_busy[id] = 0;
      end
    end
    ll_rsp_ready <= rng == null ? 1'b1 : (ll_rsp_pct >= 100 || rng.chance(ll_rsp_pct));
  end

  // DRAM controller model
  cmd_t dram_q [$];
  longint dram_due [$];
  bit dram_err [$];
  bit cmd_stalled;
  bit [71:0] cmd_last;
  realtime cmd_first;
  bit cpl_busy;
  int cpl_in_reset;

  int cpl_tag;
  bit cpl_error;
  int cpl_wait;
  int reads_out [bit [39:0]];

  always @(posedge dfi_clk) begin
    cmd_t c;
    bit error;
    int pick;
    int lat;
    if (dfi_checks_on) begin
      if (cmd_stalled && !dfi_in_reset && !bt.core_in_reset && (dc_cmd_valid !== 1'b1 || dc_cmd_data !== cmd_last))
        fail("dc_cmd_valid or dc_cmd_data changed before the transfer");
      if (dc_cmd_valid === 1'b1 && dfi_in_reset && dcycle > dfi_reset_dat + 6)
        fail("dc_cmd_valid while the DRAM side is in reset");
      if (dc_cmd_valid === 1'b1 && (bt.core_in_reset || expect_silence) && !in_core_reset_window())
        fail($sformatf("dc_cmd_valid %0.2f ns after rst_n fell, past the %0d dfi_clk cycles in which a command may still be offered",
                       $realtime - core_reset_fall, CORE_RESET_COMMAND_CYCLES));
      if (dc_cpl_ready === 1'b1 && dfi_in_reset && dcycle > dfi_reset_dat + 6)
        fail("dc_cpl_ready while the DRAM side is in reset");
      if (dc_cmd_valid !== 1'b0 && dc_cmd_valid !== 1'b1 && !dfi_in_reset && !bt.core_in_reset && dcycle > 4)
        fail("dc_cmd_valid unknown");

      if (dc_cmd_valid === 1'b1 && !cmd_stalled)
        cmd_first = $realtime;
      if (dc_cmd_valid === 1'b1 && dc_cmd_ready === 1'b1) begin
        if (expect_silence && !in_core_reset_window())
          fail($sformatf("DRAM command before any new request after the core reset: %h", dc_cmd_data));
        if (dc_cmd_data[0] && reads_out.exists(dc_cmd_data[47:8]) && reads_out[dc_cmd_data[47:8]] > 0)
          fail($sformatf("WRITE to frame %h while a READ of that frame is outstanding", dc_cmd_data[47:8]));

        // the scoreboard was already cleared by the reset, so a command sent in the window is kept apart
        if (expect_silence) begin
          c = new();
          c.write = dc_cmd_data[0];
          c.tag = int'(dc_cmd_data[7:2]);
          c.address = dc_cmd_data[47:8];
          c.set = int'(c.address[13:3]);
          c.way = int'(c.address[2:0]);
          c.stale = 1;
          window_commands++;
          $display("%0.3f ns command %s sent %0.2f ns after rst_n fell", $realtime, c.text(), $realtime - core_reset_fall);
        end else begin
          c = sb.command(dc_cmd_data, cmd_first, $realtime);
        end
        if (c.write)
          frame_writes[8 * c.set + c.way] = frame_writes.exists(8 * c.set + c.way) ? frame_writes[8 * c.set + c.way] + 1 : 1;
        if (!c.write) begin
          if (!reads_out.exists(c.address))
            reads_out[c.address] = 0;
          reads_out[c.address]++;
        end
        error = 0;
        if (dram_fail_hits > 0 && !c.write && c.owner != null && c.owner.e_kind == K_HIT) begin
          error = 1;
          dram_fail_hits--;
        end
        if (planned_failure(c))
          error = 1;
        lat = rng.range(dram_lat_min, dram_lat_max);
        dram_q.push_back(c);
        dram_due.push_back(dcycle + lat);
        dram_err.push_back(error);
      end
      cmd_stalled = dc_cmd_valid === 1'b1 && dc_cmd_ready !== 1'b1;
      cmd_last = dc_cmd_data;
    end
    dc_cmd_ready <= !cmd_ready_low && (cmd_ready_pct >= 100 || rng.chance(cmd_ready_pct));

    if (cpl_busy && dc_cpl_ready === 1'b1) begin
      if (bt.core_in_reset)
        cpl_in_reset++;
      cpl_busy = 0;
      sb.completion(cpl_tag, cpl_error, $realtime);
    end
    if (cpl_busy) begin
      cpl_wait++;
      if (cpl_wait == 64 && !dfi_in_reset)
        fail("dc_cpl_ready held low for 64 dfi_clk cycles");
      if (cpl_wait == 4 && bt.core_in_reset && cycle > core_reset_at + 8)
        fail("dc_cpl_ready low during the core reset with a completion of an earlier command waiting");
    end
    if (dfi_rst_n !== 1'b1) begin
      dram_q.delete();
      dram_due.delete();
      dram_err.delete();
      reads_out.delete();
      cpl_busy = 0;
    end
    if (!cpl_busy) begin
      pick = -1;
      if (!dram_hold && !(cpl_gap_pct > 0 && rng.chance(cpl_gap_pct)))
        foreach (dram_q[i])
          if (dram_due[i] <= dcycle && !dram_hold_set.exists(dram_q[i].set) &&
              !dram_hold_frame.exists(8 * dram_q[i].set + dram_q[i].way) &&
              (pick < 0 || (dram_shuffle && rng.chance(40))))
            pick = i;
      if (pick >= 0) begin
        c = dram_q[pick];
        cpl_busy = 1;
        cpl_wait = 0;
        cpl_tag = c.tag;
        cpl_error = dram_err[pick];
        if (!c.write && reads_out.exists(c.address))
          reads_out[c.address]--;
        dram_q.delete(pick);
        dram_due.delete(pick);
        dram_err.delete(pick);
      end
    end
    dc_cpl_valid <= cpl_busy;
    dc_cpl_data <= {25'd0, cpl_error, cpl_tag[5:0]};
  end

  // reset checks on the request ports
  always @(posedge clk) begin
    if (core_checks_on) begin
      if (bt.core_in_reset && cycle > core_reset_at + 6 && (ha_req_ready === 1'b1 || ll_prb_ready === 1'b1))
        fail("request port ready during the core reset");
      if (!bt.core_in_reset && core_release_at > 0 && cycle < core_release_at + 2040 &&
          (ha_req_ready === 1'b1 || ll_prb_ready === 1'b1))
        fail($sformatf("request port ready %0d cycles after the core reset, before the 2,048-cycle sweep could end",
                       cycle - core_release_at));
      if (dfi_in_reset && cycle > dfi_reset_at + 12 && (ha_req_ready === 1'b1 || ll_prb_ready === 1'b1))
        fail("request port ready while the DRAM side is in reset");
    end
  end

  // While the copy of the enable is 0 and no FILL can be owed, ha_req_ready must be low. The ready
  // register follows a cycle late, and the model learns of answers at the same edge, so the check
  // starts a few cycles into each such stretch.
  localparam int CLOSED_PORT_CYCLES = 4;
  int closed_port_for = 0;
  int closed_port_checked = 0;
  bit closed_port_reported = 0;

  always @(posedge clk) begin
    if (bt != null && core_checks_on && !bt.core_in_reset && sb.home_port_closed()) begin
      if (closed_port_for >= CLOSED_PORT_CYCLES)
        closed_port_checked++;
      if (closed_port_for >= CLOSED_PORT_CYCLES && ha_req_ready === 1'b1 && !closed_port_reported) begin
        fail("ha_req_ready high while the slice is disabled and no FILL is owed");
        closed_port_reported = 1;
      end
      if (closed_port_for < CLOSED_PORT_CYCLES)
        closed_port_for <= closed_port_for + 1;
    end else begin
      closed_port_for <= 0;
      closed_port_reported = 0;
    end
  end

  // APB requester: one process serves a queue of transfers
  apb_req_t apb_cur;
  int apb_phase;

  always @(posedge pclk) begin
    if (apb_in_reset || !apb_checks_on) begin
      if (apb_cur != null) begin
        apb_cur.dropped = 1;
        apb_cur.done = 1;
        apb_cur = null;
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_phase = 0;
    end else if (apb_phase == 2) begin
      if (apb_pready === 1'b1) begin
        apb_cur.rdata = apb_prdata;
        apb_cur.slverr = apb_pslverr === 1'b1;
        apb_cur.t_done = $realtime;
        apb_cur.done = 1;
        apb_cur = null;
        apb_psel <= 0;
        apb_penable <= 0;
        apb_phase = 0;
      end else begin
        apb_cur.waits++;
        if (apb_cur.waits == 300) begin
          fail($sformatf("APB access to %h got no apb_pready in 300 pclk cycles", apb_cur.addr));
          apb_cur.done = 1;
          apb_cur = null;
          apb_psel <= 0;
          apb_penable <= 0;
          apb_phase = 0;
        end
      end
    end else if (apb_phase == 1) begin
      apb_cur.started = 1;
      apb_cur.t_start = $realtime;
      apb_penable <= 1;
      apb_phase = 2;
    end else if (bt.apb_q.size() == 0) begin
      if (rng != null) begin
        apb_paddr <= 12'(rng.next());
        apb_pwrite <= rng.next() % 2;
        apb_pwdata <= rng.next();
      end
    end else begin
      apb_cur = bt.apb_q.pop_front();
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_cur.write;
      apb_paddr <= apb_cur.addr;
      apb_pwdata <= apb_cur.wdata;
      apb_phase = 1;
    end
  end

  // sequence tasks
  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  // fills and resends that come due, one per cycle at most
  bit service_on;

  always @(posedge clk)
    if (service_on)
      bt.service_due();

  // APB traffic beside requests
  bit apb_background;

  task automatic apb_chatter();
    bit [31:0] data;
    while (apb_background) begin
      case (rng.below(6))
        0: bt.apb_expect(A_ID, ID_VALUE, '1, "ID during traffic");
        1: bt.apb_read(A_STATUS, data);
        2: bt.apb_read(A_READ_HITS, data);
        3: bt.apb_expect(A_CARVE_BASE, {6'd0, sb.carve_apb}, '1, "CARVE_BASE during traffic");
        4: bt.apb_unmapped(12'h01C);
        default: bt.apb_read(A_PROBES, data);
      endcase
      repeat (rng.range(2, 30))
        @(posedge pclk);
    end
  endtask

  // end-of-run checks
  task automatic finish_run();
    apb_background = 0;
    sb.sweep_suspects(1);
    if (closed_port_checked != 0)
      $display("ha_req_ready checked low on %0d cycles with the slice disabled and no FILL owed", closed_port_checked);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", sb.errors);
      $error("rac_slice_tb: %0d checks failed", sb.errors);
    end
    $finish;
  endtask

  // resets
  task automatic reset_all();
    bt.core_in_reset = 1;
    dfi_in_reset = 1;
    apb_in_reset = 1;
    core_reset_at = 0;
    dfi_reset_at = 0;
    dfi_reset_dat = 0;
    fork
      begin
        repeat (RESET_HOLD)
          @(posedge dfi_clk);
        dfi_rst_n <= 1;
        dfi_in_reset = 0;
      end
      begin
        repeat (RESET_HOLD)
          @(posedge pclk);
        presetn <= 1;
        apb_in_reset = 0;
      end
      begin
        // the core may leave reset only once the APB side is in reset, or it
        // can take a configuration copy from registers that still hold their
        // power-up values
        repeat (RESET_HOLD)
          @(posedge clk);
        repeat (3)
          @(posedge pclk);
        rst_n <= 1;
        bt.core_in_reset = 0;
        core_release_at = cycle;
      end
    join
  endtask

  task automatic wait_ready_after_reset();
    bit [31:0] status;
    int n;
    n = 0;
    do begin
      repeat (20)
        @(posedge pclk);
      bt.apb_read(A_STATUS, status);
      n++;
    end while ((status[0] !== 1'b1 || status[1] !== 1'b1) && n < 100);
    if (status[0] !== 1'b1 || status[1] !== 1'b1)
      fail($sformatf("STATUS %h: sweep_done or dram_ready not set after the reset", status));
  endtask

  // power-up order: resets, sweep and DRAM side ready, CARVE_BASE, then CTRL.enable
  task automatic start_run(input bit enable);
    bit [25:0] base;
    reset_all();
    wait_ready_after_reset();
    bt.apb_expect(A_ID, ID_VALUE, '1, "ID after reset");
    bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE reset value");
    bt.apb_expect(A_CTRL, 0, '1, "CTRL reset value");
    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after reset");
    base = 26'(rng.next());
    bt.set_carve(base);
    bt.apb_expect(A_CARVE_BASE, {6'd0, base}, '1, "CARVE_BASE written");
    if (enable)
      enable_slice();
  endtask

  task automatic enable_slice();
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after CTRL.enable was set");
  endtask

  task automatic fill_lines(input bit [41:0] lines [$], input bit dirty);
    op_t ops [$];
    foreach (lines[i])
      ops.push_back(bt.ha(dirty ? OP_WRITEBACK : OP_READ, lines[i], "setup"));
    foreach (ops[i]) begin
      bt.wait_rsp(ops[i]);
      if (!dirty && ops[i].rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, lines[i], "setup"));
    end
    bt.wait_quiet();
  endtask

  function automatic void case_name(string name);
    $display("%0.3f ns case %s", $realtime, name);
  endfunction

  function automatic int writes_to(int set, int way);
    return frame_writes.exists(8 * set + way) ? frame_writes[8 * set + way] : 0;
  endfunction

  function automatic bit [41:0] line_in_way(int set, int way);
    set_t st;
    st = sb.tail_of(set);
    return bt.line_at(set, st.tag[way]);
  endfunction

  // a DRAM command of the frame taken by the controller model and not yet completed
  function automatic cmd_t queued_command(int set, int way, bit write);
    foreach (dram_q[i])
      if (dram_q[i].set == set && dram_q[i].way == way && dram_q[i].write == write)
        return dram_q[i];
    return null;
  endfunction

  task automatic wait_command(input int set, input int way, input bit write, output cmd_t c);
    int n;
    n = 0;
    c = queued_command(set, way, write);
    while (c == null && n < 2000) begin
      @(posedge clk);
      c = queued_command(set, way, write);
      n++;
    end
    if (c == null)
      fail($sformatf("no DRAM %s of set %0d way %0d reached the controller", write ? "WRITE" : "READ", set, way));
  endtask

  task automatic wait_status_entries(input int entries, output int seen);
    bit [31:0] status;
    int n;
    n = 0;
    do begin
      bt.apb_read(A_STATUS, status);
      seen = status[13:8];
      n++;
    end while (seen != entries && n < 40);
  endtask

  // sustained workload
  task automatic test_workload();
    int window;
    longint retired0;
    longint start;
    int next_tag;
    int to_probe;
    bit [31:0] hits0;
    bit [31:0] misses0;
    bit [31:0] fills0;
    bit [31:0] probes0;
    bit [31:0] retries0;
    bit [31:0] defers0;
    bit [31:0] hits1;
    bit [31:0] misses1;
    bit [31:0] fills1;
    bit [31:0] probes1;
    bit [31:0] retries1;
    bit [31:0] defers1;
    int status_max;
    int defer_max;
    longint status_sum;
    int status_n;
    bit sampling;
    real rate;
    case_name("r7_workload");
    bt.auto_fill = 1;
    bt.fill_delay_min = 40;
    bt.fill_delay_max = 40;
    bt.auto_retry = 1;
    sb.retry_free = 1;
    next_tag = 'h20000;
    to_probe = 0;
    status_max = 0;
    defer_max = 0;
    status_sum = 0;
    status_n = 0;

    // warm-up with misses alone
    while (bt.resident.size() < 400) begin
      @(posedge clk);
      if (bt.ha_fifo.size() < 2) begin
        bit [41:0] line;
        line = bt.line_at(rng.below(2048), next_tag++);
        if (bt.may_send(0, OP_READ, line))
          void'(bt.ha(OP_READ, line));
      end
    end

    window = 4000;
    sampling = 1;
    fork
      begin
        bit [31:0] status;
        while (sampling) begin
          bt.apb_read(A_STATUS, status);
          if (status[13:8] > status_max)
            status_max = status[13:8];
          if (status[23:16] > defer_max)
            defer_max = status[23:16];
          status_sum += status[13:8];
          status_n++;
          repeat (10)
            @(posedge pclk);
        end
      end
    join_none

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        retired0 = sb.n_retired;
        start = cycle;
        lat_max = 0;
        lat_sum = 0;
        lat_count = 0;
      end
      repeat (phase == 0 ? 800 : window) begin
        @(posedge clk);
        while (bt.ha_fifo.size() < 2) begin
          bit [41:0] line;
          bit sent;
          sent = 0;
          if (rng.chance(70)) begin
            for (int attempt = 0; attempt < 12 && !sent; attempt++) begin
              int k;
              k = rng.below(bt.resident.size());
              line = bt.resident[k];
              if (!sb.present(line)) begin
                bt.resident.delete(k);
                continue;
              end
              if (!sb.line_busy(line) && bt.may_send(0, OP_READ, line)) begin
                void'(bt.ha(OP_READ, line));
                sent = 1;
              end
            end
          end
          for (int attempt = 0; attempt < 12 && !sent; attempt++) begin
            line = bt.line_at(rng.below(2048), next_tag++);
            if (bt.may_send(0, OP_READ, line)) begin
              void'(bt.ha(OP_READ, line));
              sent = 1;
            end
          end
          to_probe++;
          if (to_probe >= 19 && bt.prb_fifo.size() < 2) begin
            for (int attempt = 0; attempt < 12; attempt++) begin
              int k;
              k = rng.below(bt.resident.size());
              line = bt.resident[k];
              if (sb.present(line) && !sb.line_busy(line) && bt.may_send(1, OP_SHARE, line)) begin
                void'(bt.prb(rng.chance(50) ? OP_SHARE : OP_INVALIDATE, line));
                to_probe = 0;
                break;
              end
            end
          end
          if (!sent)
            break;
        end
      end
      if (phase == 0) begin
        bt.apb_read(A_READ_HITS, hits0);
        bt.apb_read(A_READ_MISSES, misses0);
        bt.apb_read(A_FILLS, fills0);
        bt.apb_read(A_PROBES, probes0);
        bt.apb_read(A_RETRIES, retries0);
        bt.apb_read(A_DEFERRALS, defers0);
      end
    end
    rate = (sb.n_retired - retired0) * 1000.0 / real'(cycle - start);
    bt.apb_read(A_READ_HITS, hits1);
    bt.apb_read(A_READ_MISSES, misses1);
    bt.apb_read(A_FILLS, fills1);
    bt.apb_read(A_PROBES, probes1);
    bt.apb_read(A_RETRIES, retries1);
    bt.apb_read(A_DEFERRALS, defers1);
    sampling = 0;
    $display("workload window %0d cycles: %0d answers retired, %0.1f per kcycle", cycle - start,
             sb.n_retired - retired0, rate);
    $display("workload counters over the window: hits %0d misses %0d fills %0d probes %0d retries %0d deferrals %0d",
             hits1 - hits0, misses1 - misses0, fills1 - fills0, probes1 - probes0, retries1 - retries0,
             defers1 - defers0);
    $display("workload lookup slots: %0d lookups and %0d tag writes, about %0d per kcycle",
             (hits1 - hits0) + (misses1 - misses0) + (fills1 - fills0) + (probes1 - probes0) + (retries1 - retries0) +
             (defers1 - defers0), fills1 - fills0,
             ((hits1 - hits0) + (misses1 - misses0) + 2 * (fills1 - fills0) + (probes1 - probes0) +
              (retries1 - retries0) + (defers1 - defers0)) * 1000 / (cycle - start));
    $display("workload table occupancy: pending entries mean %0d, max %0d of %0d; deferred slots max %0d",
             status_n == 0 ? 0 : status_sum / status_n, status_max, ENTRIES, defer_max);
    $display("workload loaded hit latency: mean %0.2f, max %0.2f clk cycles over %0d hits (not the idle figure)",
             lat_count == 0 ? 0.0 : lat_sum / lat_count, lat_max, lat_count);
    $display("FIGURE retired_per_kcycle %0d", int'(rate));
    bt.wait_quiet();
    bt.check_counters("workload");
  endtask

  // With offer_across_retry the home agent reads a RETRY waiting on its response port, may send
  // another request to that line, and takes the RETRY one cycle before, at, or one or two cycles
  // after the first edge at which that request is offered. Such a request must be refused whatever
  // the state of its set, so it skips the generator's set rules. One not yet offered when the RETRY
  // is taken is withdrawn, since the line is then held. The plan is made at the falling edge, so
  // the ready register sees it at the next rising edge.
  bit retry_peek_hold = 0;
  bit retry_peek_take = 0;
  longint retry_peek_take_at = -1;
  bit [95:0] retry_peek_data = '0;
  op_t retry_peek_op;
  int retry_peek_sent = 0;
  int retry_peek_withdrawn = 0;

  always @(negedge clk) begin
    op_t op;
    bit [41:0] line;
    bit queued;
    int at;
    // nested tests, because an optimized build may evaluate every operand of && before the first
    if (retry_peek_op != null)
      if (retry_peek_op.taken)
        retry_peek_op = null;
    if (retry_peek_op != null && bt != null)
      if (!retry_peek_op.offered && bt.hold.exists(line_key(retry_peek_op.line))) begin
        foreach (bt.ha_fifo[i])
          if (bt.ha_fifo[i] == retry_peek_op) begin
            bt.ha_fifo.delete(i);
            bt.queued_set[retry_peek_op.set]--;
            bt.ha_id_busy[retry_peek_op.id] = 0;
            retry_peek_withdrawn++;
            break;
          end
        retry_peek_op = null;
      end
    if (bt != null && bt.offer_across_retry && core_checks_on && retry_peek_op == null && cycle >= retry_peek_take_at &&
        ha_rsp_valid === 1'b1 && ha_rsp_ready !== 1'b1 && ha_rsp_data[3:0] == S_RETRY && ha_rsp_data !== retry_peek_data) begin
      retry_peek_data = ha_rsp_data;
      line = ha_rsp_data[53:12];
      queued = 0;
      foreach (bt.ha_fifo[i])
        if (line_key(bt.ha_fifo[i].line) == line_key(line))
          queued = 1;
      if (!queued && !bt.hold.exists(line_key(line)) && rng.chance(70)) begin
        op = bt.ha(rng.chance(60) ? OP_READ : OP_WRITEBACK, line, "sent before the RETRY was taken");
        void'(bt.ha_fifo.pop_back());
        at = 0;
        foreach (bt.ha_fifo[i])
          if (bt.ha_fifo[i] == bt.presented)
            at = i + 1;
        bt.ha_fifo.insert(at, op);
        op.not_before = cycle + rng.range(1, 3);
        retry_peek_take_at = op.not_before + 1 + rng.range(-1, 2);
        retry_peek_op = op;
        retry_peek_sent++;
      end
    end
    retry_peek_hold = cycle < retry_peek_take_at - 1;
    retry_peek_take = cycle == retry_peek_take_at - 1;
  end

  // random mixes with back-pressure
  task automatic test_random();
    int cycles;
    case_name($sformatf("random_mix_seed%0d", seed));
    ha_rsp_pct = seed % 2 == 0 ? 45 : 70;
    ll_rsp_pct = seed % 2 == 0 ? 40 : 65;
    cmd_ready_pct = seed % 2 == 0 ? 50 : 75;
    dram_lat_min = 1;
    dram_lat_max = seed % 2 == 0 ? 180 : 90;
    dram_shuffle = 1;
    cpl_gap_pct = 20;
    bt.auto_fill = 1;
    bt.fill_delay_min = 0;
    bt.fill_delay_max = 120;
    bt.auto_retry = 1;
    sb.retry_free = 1;
    bt.mix_read = 60;
    bt.mix_wb = 30;
    bt.mix_bad = 2;
    bt.mix_probe = 12;
    bt.mix_chain = 25;
    bt.pool_tags = 14;
    bt.offer_across_retry = $test$plusargs("offer_across_retry");
    for (int i = 0; i < 6; i++)
      bt.pool_sets.push_back(rng.below(2048));
    for (int i = 0; i < 40; i++)
      bt.pool_sets.push_back(rng.below(2048));
    apb_background = 1;
    fork
      apb_chatter();
    join_none
    cycles = 14000;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);

      bt.pool_tags = (rng.chance(60)) ? 14 : 3;
      if (c % 800 == 400)
        dram_fail_hits = 1;

      // Home-agent answers stop for a while now and then, so the intake fills and a request to a
      // line can wait on the port across the take of that line's RETRY.
      if (bt.offer_across_retry && c % 300 == 0)
        ha_rsp_pct = 0;
      if (bt.offer_across_retry && c % 300 == 40)
        ha_rsp_pct = seed % 2 == 0 ? 45 : 70;
      bt.random_step(85);
    end
    ha_rsp_pct = seed % 2 == 0 ? 45 : 70;
    apb_background = 0;
    bt.wait_quiet();
    $display("random mix: %0d answers, %0d RETRY (%0d behind a refused request of the line, %0d of them taken after that RETRY), %0d ERROR (%0d tag, %0d DRAM, %0d protocol)",
             sb.n_retired, sb.n_retry, sb.n_line_refused, sb.n_offered_refused, sb.n_err_ha, sb.n_err0, sb.n_err1, sb.n_err2);
    $display("case random: %0d requests sent to a line while its RETRY waited on the port, %0d withdrawn before offered",
             retry_peek_sent, retry_peek_withdrawn);
    $display("case random: %0d requests offered across their line's RETRY, %0d of them taken after it", sb.n_offered_across,
             sb.n_offered_refused);
    if (bt.offer_across_retry && sb.n_offered_across == 0)
      fail("random: no request was offered across the take of its line's RETRY");
    ha_rsp_pct = 100;
    ll_rsp_pct = 100;
    cmd_ready_pct = 100;
    bt.check_counters("random");
  endtask

  // collisions on one line and one set
  task automatic test_collisions();
    op_t a;
    op_t b;
    op_t c;
    op_t d;
    op_t f;
    op_t nine [$];
    op_t fills [$];
    bit [41:0] lines [$];
    bit [41:0] line;

    case_name("r1_read_miss_fill_hit");
    line = bt.line_at(10, 'h100);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "r1 first READ");
    f = bt.ha(OP_FILL, line);
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(f);
    bt.wait_rsp(b);
    bt.expect_status(f, S_FILL_DONE, "r1 FILL");
    bt.expect_status(b, S_HIT, "r1 READ after FILL");

    case_name("r1_read_read_then_fill");
    line = bt.line_at(11, 'h200);
    a = bt.ha(OP_READ, line);
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    wait_clk(100);
    if (b.rsp_seen)
      fail("r1: second READ answered before the FILL of its line");
    f = bt.ha(OP_FILL, line);
    bt.wait_rsp(b);
    bt.expect_status(b, S_HIT, "r1 second READ");

    case_name("r1_read_fill_read_burst");
    line = bt.line_at(12, 'h300);
    a = bt.ha(OP_READ, line);
    bt.wait_taken(a);
    while (!a.rsp_seen)
      @(posedge clk);
    f = bt.ha(OP_FILL, line);
    b = bt.ha(OP_READ, line);
    c = bt.ha(OP_WRITEBACK, line);
    d = bt.ha(OP_READ, line);
    bt.wait_rsp(d);
    bt.expect_status(b, S_HIT, "r1 READ behind FILL");
    bt.expect_status(c, S_WB_DONE, "r1 WRITEBACK behind FILL");
    bt.expect_status(d, S_HIT, "r1 READ after WRITEBACK");
    bt.wait_quiet();

    case_name("r7_two_misses_one_set");
    a = bt.ha(OP_READ, bt.line_at(20, 'h400));
    b = bt.ha(OP_READ, bt.line_at(20, 'h401));
    bt.wait_rsp(a);
    bt.wait_rsp(b);
    if (a.rsp_seen && b.rsp_seen && a.rsp[56:54] == b.rsp[56:54])
      fail("r7: two misses to one set chose one way");
    void'(bt.ha(OP_FILL, bt.line_at(20, 'h400)));
    void'(bt.ha(OP_FILL, bt.line_at(20, 'h401)));
    bt.wait_quiet();

    case_name("r3_nine_misses_reverse_fills");
    for (int i = 0; i < 9; i++)
      nine.push_back(bt.ha(OP_READ, bt.line_at(30, 'h500 + i)));
    foreach (nine[i])
      bt.wait_rsp(nine[i]);
    for (int i = 0; i < 8; i++)
      bt.expect_status(nine[i], S_MISS, "r3 misses");
    bt.expect_status(nine[8], S_RETRY, "r3 ninth miss");
    for (int i = 7; i >= 0; i--) begin
      fills.push_back(bt.ha(OP_FILL, bt.line_at(30, 'h500 + i)));
      wait_clk(7);
    end
    bt.wait_quiet();
    for (int i = 0; i < 8; i++)
      void'(bt.ha(OP_READ, bt.line_at(30, 'h500 + i)));
    bt.wait_quiet();
    a = bt.ha(OP_READ, bt.line_at(30, 'h508));
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "r3 ninth line after the fills");
    void'(bt.ha(OP_FILL, bt.line_at(30, 'h508)));
    bt.wait_quiet();
    nine.delete();
    for (int i = 0; i <= 8; i++)
      nine.push_back(bt.ha(OP_READ, bt.line_at(30, 'h500 + i)));
    foreach (nine[i]) begin
      bt.wait_rsp(nine[i]);
      if (nine[i].rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, nine[i].line));
    end
    bt.wait_quiet();

    // a READ of the next PLRU victim keeps that frame busy
    case_name("read_in_flight_reserves_frame");
    begin
      set_t st;
      bit [7:0] allowed;
      int next;
      st = sb.tail_of(30);
      allowed = st.victims();
      next = -1;
      for (int w = 7; w >= 0; w--)
        if (allowed[w])
          next = w;
      a = bt.ha(OP_READ, bt.line_at(30, st.tag[next]));
      b = bt.ha(OP_READ, bt.line_at(30, 'h509));
      bt.wait_rsp(a);
      bt.wait_rsp(b);
      bt.expect_status(a, S_HIT, "READ of the PLRU victim's line");
      if (b.rsp_seen && b.rsp[3:0] == S_MISS && b.rsp[56:54] == next)
        fail($sformatf("miss chose way %0d, whose READ was in flight", next));
      if (b.rsp_seen && b.rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, b.line));
      bt.wait_quiet();
    end

    // the probe may look up before or after the miss that evicts its line, never in between
    case_name("probe_races_eviction");
    for (int k = 0; k < 6; k++) begin
      set_t st;
      bit [7:0] allowed;
      int next;
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(70 + k, 'h900 + w));
      fill_lines(lines, 0);
      st = sb.tail_of(70 + k);
      allowed = st.victims();
      next = -1;
      for (int w = 7; w >= 0; w--)
        if (allowed[w])
          next = w;
      a = bt.ha(OP_READ, bt.line_at(70 + k, 'h9F0));
      wait_clk(k);
      b = bt.prb(OP_INVALIDATE, bt.line_at(70 + k, st.tag[next]));
      b.floating = 1;
      bt.wait_rsp(a);
      bt.wait_rsp(b);
      if (a.rsp_seen && a.rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, a.line));
      bt.wait_quiet();
    end

    case_name("writeback_during_read_hit");
    line = bt.line_at(10, 'h100, 5);
    a = bt.ha(OP_READ, line);
    b = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(b);
    bt.expect_status(a, S_HIT, "READ hit with slice bits that differ");
    bt.expect_status(b, S_WB_DONE, "WRITEBACK behind READ hit");
    if (a.rsp_seen && b.rsp_seen && a.t_rsp > b.t_rsp)
      fail("WB_DONE before the HIT of the READ ahead of it");
    bt.wait_quiet();

    case_name("probe_behind_pending_fill");
    line = bt.line_at(40, 'h600);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    b = bt.prb(OP_SHARE, line);
    c = bt.prb(OP_INVALIDATE, line);
    d = bt.prb(OP_SHARE, line);
    wait_clk(60);
    if (b.rsp_seen)
      fail("probe answered while the fill of its line was pending");
    f = bt.ha(OP_FILL, line);
    bt.wait_rsp(d);
    bt.expect_status(b, S_PRB_CLEAN, "SHARE behind fill");
    bt.expect_status(c, S_PRB_CLEAN, "INVALIDATE behind fill");
    bt.expect_status(d, S_PRB_MISS, "SHARE after INVALIDATE");
    bt.wait_quiet();

    case_name("request_and_probe_together");
    line = bt.line_at(10, 'h100);
    a = bt.ha(OP_READ, line);
    b = bt.prb(OP_INVALIDATE, line);
    b.floating = 1;
    bt.wait_rsp(a);
    bt.wait_rsp(b);
    if (a.rsp_seen && a.rsp[3:0] == S_MISS)
      void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();
    line = bt.line_at(12, 'h300);
    a = bt.ha(OP_WRITEBACK, line);
    b = bt.prb(OP_SHARE, line);
    b.floating = 1;
    bt.wait_quiet();

    case_name("dirty_probe_hits");
    line = bt.line_at(12, 'h300);
    c = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(c);
    a = bt.prb(OP_SHARE, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_PRB_DIRTY, "SHARE of a DIRTY line");
    b = bt.prb(OP_SHARE, line);
    bt.wait_rsp(b);
    bt.expect_status(b, S_PRB_CLEAN, "SHARE after SHARE");
    c = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(c);
    d = bt.prb(OP_INVALIDATE, line);
    bt.wait_rsp(d);
    bt.expect_status(d, S_PRB_DIRTY, "INVALIDATE of a DIRTY line");
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "READ after INVALIDATE");
    void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();

    case_name("writeback_miss_allocates");
    a = bt.ha(OP_WRITEBACK, bt.line_at(50, 'h700));
    b = bt.ha(OP_READ, bt.line_at(50, 'h700));
    bt.wait_rsp(b);
    bt.expect_status(a, S_WB_DONE, "WRITEBACK miss");
    bt.expect_status(b, S_HIT, "READ after WRITEBACK miss");
    bt.wait_quiet();

    case_name("intake_and_response_queues_full");
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(bt.line_at(130 + i, 'hA70));
    fill_lines(lines, 1);
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(bt.line_at(138 + i, 'hA70));
    fill_lines(lines, 0);
    sb.retry_free = 1;
    bt.auto_retry = 1;
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 50;
    ha_rsp_pct = 0;
    ll_rsp_pct = 0;
    for (int i = 0; i < 24; i++)
      void'(bt.ha(OP_READ, bt.line_at(80 + i, 'hA80)));
    for (int i = 0; i < 24; i++) begin
      void'(bt.prb(OP_INVALIDATE, bt.line_at(120 + i, 'hA90)));
      if (i < 8) begin
        void'(bt.prb(OP_SHARE, bt.line_at(130 + i, 'hA70)));
        void'(bt.ha(OP_READ, bt.line_at(138 + i, 'hA70)));
      end
    end
    wait_clk(300);
    if (bt.ha_fifo.size() == 0 && bt.prb_fifo.size() == 0)
      fail("queues full case: all 64 requests and probes were taken while no response could leave, more than the pending entries hold");
    ha_rsp_pct = 100;
    ll_rsp_pct = 100;
    bt.wait_quiet();

    case_name("probe_answers_wait_for_fill_done");
    nine.delete();
    for (int i = 0; i < 6; i++)
      nine.push_back(bt.ha(OP_READ, bt.line_at(150 + i, 'hAA0)));
    bt.auto_fill = 0;
    foreach (nine[i])
      bt.wait_rsp(nine[i]);
    for (int i = 0; i < 6; i++) begin
      void'(bt.prb(OP_SHARE, nine[i].line));
      void'(bt.prb(OP_INVALIDATE, bt.line_at(160 + i, 'hAB0)));
    end
    wait_clk(20);
    ha_rsp_pct = 0;
    ll_rsp_pct = 50;
    for (int i = 0; i < 6; i++)
      if (nine[i].rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, nine[i].line));
    // other probe answers keep the link-layer queue moving while the FILL_DONEs wait
    for (int i = 0; i < 50; i++) begin
      void'(bt.prb(OP_INVALIDATE, bt.line_at(170 + i, 'hAC0)));
      wait_clk(4);
      if (i == 25)
        ha_rsp_pct = 20;
    end
    ha_rsp_pct = 100;
    ll_rsp_pct = 100;
    bt.wait_quiet();

    // probe answers that waited for fills sit behind others in the link-layer queue, which drains
    // while every FILL_DONE is still held
    case_name("probe_answers_queue_behind_fill_done");
    nine.delete();
    for (int i = 0; i < 4; i++)
      nine.push_back(bt.ha(OP_READ, bt.line_at(230 + i, 'hAD0)));
    foreach (nine[i])
      bt.wait_rsp(nine[i]);
    ha_rsp_pct = 0;
    ll_rsp_pct = 0;
    for (int i = 0; i < 4; i++) begin
      void'(bt.prb(OP_INVALIDATE, bt.line_at(240 + i, 'hAE0)));
      void'(bt.prb(OP_SHARE, nine[i].line));
    end
    wait_clk(30);
    for (int i = 0; i < 4; i++)
      if (nine[i].rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, nine[i].line));
    wait_clk(250);
    ll_rsp_pct = 100;
    for (int i = 0; i < 6; i++) begin
      void'(bt.prb(OP_INVALIDATE, bt.line_at(250 + i, 'hAE0)));
      wait_clk(10);
    end
    wait_clk(100);
    ha_rsp_pct = 100;
    bt.wait_quiet();
    sb.retry_free = 0;
    bt.auto_retry = 0;

    case_name("fill_without_waiting_entry");
    a = bt.ha(OP_FILL, bt.line_at(60, 'h800));
    bt.wait_rsp(a);
    bt.expect_status(a, S_ERROR, "FILL with no entry waiting");
    b = bt.ha(OP_FILL, bt.line_at(10, 'h100));
    bt.wait_rsp(b);
    bt.expect_status(b, S_ERROR, "FILL of a resident line");

    case_name("reserved_ops");
    a = bt.ha(4'd3, bt.line_at(61, 'h801));
    b = bt.ha(4'd15, bt.line_at(61, 'h801));
    c = bt.prb(4'd2, bt.line_at(61, 'h801));
    d = bt.prb(4'd9, bt.line_at(61, 'h801));
    bt.wait_quiet();
    bt.expect_status(a, S_ERROR, "reserved request op");
    bt.expect_status(c, S_ERROR, "reserved probe op");
    a = bt.ha(OP_READ, bt.line_at(61, 'h801));
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "READ after reserved ops");
    void'(bt.ha(OP_FILL, bt.line_at(61, 'h801)));
    bt.wait_quiet();
    held_home_responses();
    held_link_responses();
    held_link_second_probe();
    held_home_fills();
    handover_without_room();
    owed_answer_in_high_entry();
    link_hold_while_disabled();
    fill_after_refusal_while_disabled();
    bt.check_counters("collisions");
  endtask

  // 60 distinct READs into 48 entries, fills late, probe floods
  task automatic test_tables_full();
    op_t reads [$];
    op_t extra [$];
    bit [31:0] status;
    int max_pending;
    int max_defer;
    int retries;
    case_name("r2_tables_full_setup");
    for (int k = 0; k < 16; k++) begin
      bit [41:0] lines [$];
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(400 + k, 'hC40 + w));
      fill_lines(lines, 1);
    end
    case_name("r2_tables_full");
    bt.auto_fill = 1;
    bt.fill_delay_min = 200;
    bt.fill_delay_max = 200;
    bt.auto_retry = 1;
    sb.retry_free = 1;
    for (int i = 0; i < 60; i++)
      reads.push_back(bt.ha(OP_READ, bt.line_at(100 + i, 'h900 + i)));
    max_pending = 0;
    max_defer = 0;

    // probe floods and deferred READs on lines that missed
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          bt.wait_rsp(reads[i], 5000);
          if (reads[i].rsp[3:0] == S_MISS) begin
            if (i % 3 == 0) begin
              extra.push_back(bt.ha(OP_READ, reads[i].line));
              extra.push_back(bt.ha(OP_READ, reads[i].line));
            end else begin
              void'(bt.prb(OP_SHARE, reads[i].line));
              void'(bt.prb(OP_SHARE, reads[i].line));
              void'(bt.prb(OP_INVALIDATE, reads[i].line));
              void'(bt.prb(OP_SHARE, reads[i].line));
            end
          end
        end
      end
      // DIRTY victims evicted while the table is full, each raced by a probe to its old line
      begin
        for (int k = 0; k < 16; k++) begin
          op_t miss;
          wait_clk(25);
          miss = bt.ha(OP_READ, bt.line_at(400 + k, 'hCF0));
          bt.wait_rsp(miss, 5000);
          if (miss.rsp[3:0] == S_MISS && miss.rsp[59])
            void'(bt.prb(OP_INVALIDATE, bt.line_at(400 + k, miss.rsp[87:60])));
        end
      end
      begin
        repeat (40) begin
          bt.apb_read(A_STATUS, status);
          if (status[13:8] > max_pending)
            max_pending = status[13:8];
          if (status[23:16] > max_defer)
            max_defer = status[23:16];
          repeat (4)
            @(posedge pclk);
        end
      end
    join_none
    wait_clk(300);
    for (int i = 0; i < 20; i++)
      extra.push_back(bt.ha(OP_WRITEBACK, bt.line_at(200 + i, 'hA00)));
    bt.wait_quiet(100000);
    retries = sb.n_retry;
    $display("tables full: %0d RETRY answers (%0d behind a refused request of the line), at most %0d entries and %0d deferred slots seen in use",
             retries, sb.n_line_refused, max_pending, max_defer);
    if (retries == 0)
      fail("r2: no RETRY with 60 misses outstanding against 48 entries");
    sb.retry_free = 0;
    bt.auto_fill = 0;
    for (int k = 0; k < 16; k++)
      retry_at_victim_choice(1760 + k, k - 3);
    retry_keeps_line_order();
    replay_with_table_full(0);
    replay_with_table_full(1);
    retry_offered_before_taken();
    model_counterexamples();
    bt.auto_retry = 0;
    bt.check_counters("tables full");
  endtask

  // READ misses to empty sets hold entries until their FILLs. Those refused near the end are not
  // sent again.
  task automatic hold_entries(input int first_set, input int count, input int tag, ref op_t misses [$]);
    bit resend;
    resend = bt.auto_retry;
    bt.auto_retry = 0;
    for (int i = 0; i < count; i++)
      misses.push_back(bt.ha(OP_READ, bt.line_at(first_set + i, tag)));
    foreach (misses[i])
      bt.wait_rsp(misses[i]);
    wait_clk(20);
    bt.auto_retry = resend;
  endtask

  // one miss at a time until STATUS shows target entries in use
  task automatic top_up_entries(input int target, input int first_set, input int tag, ref op_t misses [$]);
    bit [31:0] status;
    bit resend;
    op_t a;
    resend = bt.auto_retry;
    bt.auto_retry = 0;
    bt.apb_read(A_STATUS, status);
    for (int n = 0; n < 12 && status[13:8] < target; n++) begin
      a = bt.ha(OP_READ, bt.line_at(first_set + n, tag));
      bt.wait_rsp(a);
      misses.push_back(a);
      wait_clk(10);
      bt.apb_read(A_STATUS, status);
    end
    bt.auto_retry = resend;
  endtask

  task automatic release_entries(ref op_t misses [$]);
    foreach (misses[i])
      if (misses[i].rsp_seen && misses[i].rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, misses[i].line));
    misses.delete();
  endtask

  // Every way of the set is reserved, and the FILL that frees way 0 completes around the victim
  // choice of READ X, with a second READ X right behind it. When X is refused, so is the second.
  task automatic retry_at_victim_choice(input int set, input int offset);
    op_t misses [$];
    op_t fill;
    op_t first;
    op_t second;
    cmd_t c;
    string name;
    name = $sformatf("retry_at_victim_choice_refuses_waiter_offset_%0d", offset);
    bt.auto_retry = 1;
    case_name(name);
    for (int i = 0; i < 8; i++)
      misses.push_back(bt.ha(OP_READ, bt.line_at(set, 'h1E00 + i)));
    foreach (misses[i])
      bt.wait_rsp(misses[i]);
    bt.auto_fill = 1;
    bt.fill_delay_min = 20;
    bt.fill_delay_max = 20;
    dram_hold_frame[8 * set] = 1;
    fill = bt.ha(OP_FILL, misses[0].line);
    wait_command(set, 0, 1, c);
    wait_clk(dram_lat_max + 10);
    @(posedge clk);
    first = bt.ha(OP_READ, bt.line_at(set, 'h1E10));
    second = bt.ha(OP_READ, bt.line_at(set, 'h1E10));
    first.not_before = cycle + (offset > 0 ? offset : 0);
    if (offset < 0)
      wait_clk(-offset);
    dram_hold_frame.delete(8 * set);
    bt.wait_rsp(first);
    for (int i = 1; i < 8; i++)
      void'(bt.ha(OP_FILL, misses[i].line));
    bt.wait_rsp(second);
    if (first.rsp_seen && second.rsp_seen)
      $display("case %s: first READ %s, second READ %s", name, status_name(0, first.rsp[3:0]),
               status_name(0, second.rsp[3:0]));
    if (first.rsp_seen && first.rsp[3:0] == S_RETRY && second.rsp_seen && second.rsp[3:0] != S_RETRY)
      fail($sformatf("%s: READ behind a READ refused at its victim choice answered %s", name,
                     describe_rsp(0, second.rsp)));
    bt.wait_quiet();
    bt.auto_fill = 0;
  endtask

  // With 47 entries in use, WRITEBACK A is refused and READ A follows one cycle later, while the
  // READ hit that holds the 47th entry completes at a swept time.
  task automatic retry_keeps_line_order();
    op_t holders [$];
    bit [41:0] lines [$];
    bit [41:0] hit_line;
    int hit_way;
    int seen;
    int refused;
    cmd_t c;
    case_name("retry_keeps_line_order_setup");
    for (int k = 0; k < 10; k++)
      lines.push_back(bt.line_at(1700 + k, 'h1A00));
    hit_line = bt.line_at(1712, 'h1A10);
    lines.push_back(hit_line);
    fill_lines(lines, 0);
    hit_way = sb.tail_of(1712).hit_way(line_tag(hit_line));
    bt.auto_retry = 1;
    hold_entries(1720, 40, 'h1A20, holders);
    top_up_entries(46, 1776, 'h1A20, holders);
    wait_status_entries(46, seen);
    if (seen != 46)
      fail($sformatf("retry_keeps_line_order setup: STATUS shows %0d entries in use, 46 expected", seen));
    refused = 0;
    for (int k = 0; k < 10; k++) begin
      op_t hit;
      op_t wb;
      op_t rd;
      bit [38:0] key;
      string name;
      name = $sformatf("retry_keeps_line_order_release_%0d_cycles_ahead", k);
      case_name(name);
      dram_hold_frame[8 * 1712 + hit_way] = 1;
      hit = bt.ha(OP_READ, hit_line);
      wait_command(1712, hit_way, 0, c);
      wait_clk(dram_lat_max + 10);
      @(posedge clk);
      wb = bt.ha(OP_WRITEBACK, lines[k]);
      rd = bt.ha(OP_READ, lines[k]);
      wb.not_before = cycle + k;
      dram_hold_frame.delete(8 * 1712 + hit_way);
      bt.wait_rsp(wb);
      bt.wait_rsp(rd);
      bt.wait_rsp(hit);
      if (wb.rsp_seen && rd.rsp_seen)
        $display("case %s: WRITEBACK %s, READ %s, taken %0d cycles apart", name, status_name(0, wb.rsp[3:0]),
                 status_name(0, rd.rsp[3:0]), rd.c_taken - wb.c_taken);
      if (wb.rsp_seen && wb.rsp[3:0] == S_RETRY) begin
        refused++;
        if (rd.rsp_seen && rd.rsp[3:0] != S_RETRY)
          fail($sformatf("%s: READ sent one cycle after a refused WRITEBACK of its line answered %s", name,
                         describe_rsp(0, rd.rsp)));
      end
      bt.wait_quiet();

      // the last two answers to the line that took effect: WB_DONE, then a HIT
      key = line_key(lines[k]);
      if (!sb.effective.exists(key) || sb.effective[key].size() < 2) begin
        fail($sformatf("%s: the WRITEBACK and READ never took effect", name));
      end else begin
        op_t last;
        op_t prior;
        last = sb.effective[key][sb.effective[key].size() - 1];
        prior = sb.effective[key][sb.effective[key].size() - 2];
        if (prior.code != OP_WRITEBACK || prior.rsp[3:0] != S_WB_DONE || last.code != OP_READ ||
            last.rsp[3:0] != S_HIT || last.t_rsp <= prior.t_rsp)
          fail($sformatf("%s: the line ended with %s after %s", name, describe_rsp(0, last.rsp),
                         describe_rsp(0, prior.rsp)));
      end
    end
    $display("case retry_keeps_line_order: WRITEBACK refused at %0d of 10 release times", refused);
    if (refused == 0)
      fail("retry_keeps_line_order: the WRITEBACK was never refused, so the case did not run");
    release_entries(holders);
    bt.wait_quiet();
  endtask

  // requests with a reserved op until one waits on the port, counting those taken
  task automatic fill_intake(input int set, input int tag, output int taken, ref op_t fillers [$]);
    int stuck;
    for (int i = 0; i < 64; i++)
      fillers.push_back(bt.ha(4'd7, bt.line_at(set, tag + i)));
    stuck = 0;
    for (int n = 0; n < 2000 && stuck < 40; n++) begin
      @(posedge clk);
      if (bt.presented != null && bt.presented.offered && !bt.presented.taken)
        stuck++;
      else
        stuck = 0;
    end
    taken = 0;
    foreach (fillers[i])
      taken += fillers[i].taken;
  endtask

  // WRITEBACK A is refused with 47 entries in use while no home-agent response can leave, and READ A
  // waits on the port behind a full intake until the RETRY has been taken. The 47th entry belongs to
  // a DIRTY victim whose read completes around the RETRY, so by READ A's lookup only the order of the
  // line can refuse it.
  task automatic retry_offered_before_taken();
    op_t holders [$];
    op_t fillers [$];
    op_t miss;
    op_t wb;
    op_t rd;
    bit [41:0] lines [$];
    bit [41:0] line;
    bit [38:0] key;
    bit reached;
    int capacity;
    int seen;
    int stuck;
    int answered;
    case_name("retry_offered_before_taken_setup");
    line = bt.line_at(1900, 'h1B00);
    lines.push_back(line);
    fill_lines(lines, 0);
    lines.delete();
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(1901, 'h1B10 + w));
    fill_lines(lines, 1);
    hold_entries(1910, 40, 'h1B20, holders);
    top_up_entries(45, 1950, 'h1B20, holders);

    // a miss with a DIRTY victim takes the last two entries
    dram_hold_set[1901] = 1;
    miss = bt.ha(OP_READ, bt.line_at(1901, 'h1B18));
    bt.wait_rsp(miss);
    holders.push_back(miss);
    if (!miss.rsp_seen || miss.rsp[3:0] != S_MISS || !miss.rsp[59])
      fail($sformatf("retry_offered_before_taken setup: READ did not evict a DIRTY line: %s", describe_rsp(0, miss.rsp)));
    wait_status_entries(47, seen);
    if (seen != 47)
      fail($sformatf("retry_offered_before_taken setup: STATUS shows %0d entries in use, 47 expected", seen));

    // how many requests the slice takes while no response leaves
    ha_rsp_pct = 0;
    wait_clk(2);
    fill_intake(1970, 'h1B40, capacity, fillers);
    ha_rsp_pct = 100;
    foreach (fillers[i])
      bt.wait_rsp(fillers[i]);
    fillers.delete();
    $display("case retry_offered_before_taken_setup: %0d requests taken with ha_rsp_ready low", capacity);

    case_name("retry_offered_before_taken");
    ha_rsp_pct = 0;
    wait_clk(2);
    wb = bt.ha(OP_WRITEBACK, line);
    for (int i = 0; i < capacity - 1; i++)
      fillers.push_back(bt.ha(4'd7, bt.line_at(1971, 'h1B40 + i)));
    rd = bt.ha(OP_READ, line);
    stuck = 0;
    for (int n = 0; n < 2000 && !rd.taken && stuck < 40; n++) begin
      @(posedge clk);
      if (rd.offered)
        stuck++;
    end

    // The victim's read completes and ha_rsp_ready is raised for one edge, so the RETRY alone
    // leaves. One response frees room for one lookup at most, and READ A is still behind fillers, so
    // STATUS read now gives the entries in use before its lookup.
    dram_hold_set.delete(1901);
    wait_clk(200);
    @(negedge clk);
    ha_rsp_pct = 100;
    @(negedge clk);
    ha_rsp_pct = 0;
    wait_clk(100);
    wait_status_entries(46, seen);
    answered = 0;
    foreach (fillers[i])
      answered += fillers[i].rsp_seen;
    ha_rsp_pct = 100;
    bt.wait_rsp(wb);
    bt.wait_rsp(rd);
    reached = wb.rsp_seen && wb.rsp[3:0] == S_RETRY && rd.offered && rd.taken && rd.t_offered <= wb.t_rsp &&
              rd.t_taken > wb.t_rsp && seen == 46 && answered == 0;
    if (wb.rsp_seen && rd.rsp_seen)
      $display("case retry_offered_before_taken: WRITEBACK %s taken at %0.3f ns, READ offered at %0.3f ns and taken at %0.3f ns, %0d entries in use before its lookup, READ answered %s",
               status_name(0, wb.rsp[3:0]), wb.t_rsp, rd.t_offered, rd.t_taken, seen, status_name(0, rd.rsp[3:0]));
    if (!reached)
      fail($sformatf("retry_offered_before_taken: timing not reached: READ A must wait on the port while the RETRY of WRITEBACK A alone is taken, with 46 entries in use (STATUS %0d, %0d other answers sent)",
                     seen, answered));
    else if (rd.rsp_seen && rd.rsp[3:0] != S_RETRY)
      fail($sformatf("retry_offered_before_taken: READ offered before the RETRY of its line was taken answered %s",
                     describe_rsp(0, rd.rsp)));
    bt.wait_quiet();

    // both sent again: WB_DONE, then a HIT
    key = line_key(line);
    if (!sb.effective.exists(key) || sb.effective[key].size() < 2) begin
      fail("retry_offered_before_taken: the WRITEBACK and READ never took effect");
    end else begin
      op_t last;
      op_t prior;
      last = sb.effective[key][sb.effective[key].size() - 1];
      prior = sb.effective[key][sb.effective[key].size() - 2];
      if (prior.code != OP_WRITEBACK || prior.rsp[3:0] != S_WB_DONE || last.code != OP_READ ||
          last.rsp[3:0] != S_HIT || last.t_rsp <= prior.t_rsp)
        fail($sformatf("retry_offered_before_taken: the line ended with %s after %s", describe_rsp(0, last.rsp),
                       describe_rsp(0, prior.rsp)));
    end
    release_entries(holders);
    bt.wait_quiet();
  endtask

  // An owner that waits in the deferred queue is looked up again with every entry in use: behind an
  // INVALIDATE of a DIRTY line (dirty_victim clear) or behind the READ of a DIRTY victim (set). The
  // replay must be refused, and the tables must drain once the held work completes.
  task automatic replay_with_table_full(input bit dirty_victim);
    op_t holders [$];
    op_t owner;
    op_t waiter;
    op_t probe;
    op_t a;
    bit [41:0] line;
    bit [41:0] lines [$];
    bit [31:0] status;
    int set;
    int seen;
    int used;
    string name;
    name = dirty_victim ? "replay_behind_dirty_victim_with_table_full" : "replay_behind_invalidate_with_table_full";
    case_name(name);
    set = dirty_victim ? 1792 : 1790;

    // DIRTY lines: one for the owner (or a full set of them), and four whose probe reads take the
    // last entries
    if (dirty_victim) begin
      for (int i = 0; i < 8; i++)
        lines.push_back(bt.line_at(set, 'h1F00 + i));
    end else begin
      lines.push_back(bt.line_at(set, 'h1F00));
    end
    for (int i = 0; i < 4; i++)
      lines.push_back(bt.line_at(1791, (dirty_victim ? 'h1F18 : 'h1F10) + i));
    fill_lines(lines, 1);

    dram_hold_set[set] = 1;
    if (dirty_victim) begin
      owner = bt.ha(OP_READ, bt.line_at(set, 'h1F20));
      bt.wait_rsp(owner);
      if (!owner.rsp_seen || owner.rsp[3:0] != S_MISS || !owner.rsp[59]) begin
        fail($sformatf("%s setup: READ did not evict a DIRTY line: %s", name, describe_rsp(0, owner.rsp)));
        dram_hold_set.delete();
        return;
      end
      line = bt.line_at(set, owner.rsp[87:60]);
      used = 2;
    end else begin
      line = lines[0];
      owner = bt.prb(OP_INVALIDATE, line);
      used = 1;
    end
    wait_clk(10);
    waiter = bt.ha(OP_READ, line);
    bt.wait_taken(waiter);
    hold_entries(1800, 41 - used, dirty_victim ? 'h1F40 : 'h1F30, holders);
    top_up_entries(47, 1850, dirty_victim ? 'h1F40 : 'h1F30, holders);
    bt.apb_read(A_STATUS, status);
    used = status[13:8];
    dram_hold_set[1791] = 1;
    for (int i = 0; i < 4 && used + i < ENTRIES; i++) begin
      probe = bt.prb(OP_SHARE, lines[lines.size() - 4 + i]);
      bt.wait_taken(probe);
    end
    wait_clk(20);
    wait_status_entries(48, seen);
    if (seen != 48)
      fail($sformatf("%s setup: STATUS shows %0d entries in use, 48 expected", name, seen));
    if (waiter.rsp_seen)
      fail($sformatf("%s: READ answered %s before the entry it waits for was freed", name, describe_rsp(0, waiter.rsp)));

    bt.auto_retry = 1;
    bt.auto_fill = 1;
    bt.fill_delay_min = 20;
    bt.fill_delay_max = 20;
    dram_hold_set.delete(set);
    bt.wait_rsp(waiter);
    bt.expect_status(waiter, S_RETRY, "replayed READ with every entry in use");
    bt.apb_read(A_STATUS, status);
    if (status[13:8] > ENTRIES)
      fail($sformatf("%s: STATUS shows %0d entries in use", name, status[13:8]));

    // completions flow again
    wait_clk(100);
    release_entries(holders);
    dram_hold_set.delete();
    if (dirty_victim)
      void'(bt.ha(OP_FILL, owner.line));
    bt.wait_quiet();
    bt.auto_fill = 0;
    wait_clk(40);
    bt.apb_expect(A_STATUS, 0, 32'h00FF_3F00, "STATUS entries and deferred slots after the tables drained");
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    if (a.rsp_seen && a.rsp[3:0] == S_MISS)
      void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();
  endtask

  // a DIRTY victim read raced by a probe to the victim line
  task automatic test_dirty_victim();
    int delays [12] = '{2, 7, 12, 17, 22, 27, 33, 38, 44, 50, 55, 60};
    bit [41:0] lines [$];
    op_t miss;
    op_t probe;
    op_t fill;
    set_t st;
    bit [7:0] allowed;
    int victim;
    bit [41:0] victim_line;
    int set;
    case_name("r4_dirty_victim_probe_setup");
    for (int k = 0; k < 12; k++) begin
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(300 + k, 'hB00 + w));
      fill_lines(lines, 1);
    end
    for (int k = 0; k < 12; k++) begin
      set = 300 + k;
      case_name($sformatf("r4_dirty_victim_probe_%0d_cycles_%s", delays[k], k % 2 == 0 ? "share" : "invalidate"));
      st = sb.tail_of(set);
      allowed = st.victims();
      victim = -1;
      for (int w = 7; w >= 0; w--)
        if (allowed[w])
          victim = w;
      if ($countones(allowed) != 1 || st.state[victim] != DIRTY) begin
        fail($sformatf("r4 setup: set %0d has no single DIRTY victim", set));
        continue;
      end
      victim_line = bt.line_at(set, st.tag[victim]);
      miss = bt.ha(OP_READ, bt.line_at(set, 'hBFF));
      bt.wait_rsp(miss);
      if (!miss.rsp_seen || miss.rsp[3:0] != S_MISS || !miss.rsp[59]) begin
        fail($sformatf("r4: READ did not evict a DIRTY victim: %s", describe_rsp(0, miss.rsp)));
        continue;
      end
      wait_clk(delays[k]);
      probe = bt.prb(k % 2 == 0 ? OP_SHARE : OP_INVALIDATE, victim_line, "victim");
      bt.wait_rsp(probe);
      bt.expect_status(probe, S_PRB_MISS, "r4 probe to the evicted DIRTY line");
      if (miss.m_cmds.size() == 0 || !miss.m_cmds[0].done)
        fail("r4: probe answered before the victim READ completed");
      else if (probe.t_rsp <= miss.m_cmds[0].t_done)
        fail($sformatf("r4: probe answered at %0.3f ns, before the victim READ completed at %0.3f ns", probe.t_rsp,
                       miss.m_cmds[0].t_done));
      fill = bt.ha(OP_FILL, bt.line_at(set, 'hBFF));
      bt.wait_rsp(fill);
      bt.expect_status(fill, S_FILL_DONE, "r4 FILL after the victim read");
    end
    bt.wait_quiet();

    // The table is filled with misses and held probe reads, then the fills of three chosen entries
    // are sent, so the next DIRTY victim takes the highest of them.
    sb.retry_free = 1;
    for (int k = 0; k < 4; k++) begin
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(1490 + k, 'hB00 + w));
      fill_lines(lines, 1);
    end
    for (int k = 0; k < 3; k++) begin
      op_t misses [$];
      op_t holder [int];
      op_t held [$];
      int target;
      int chosen [$];
      target = 14 + 12 * k;
      case_name($sformatf("r4_dirty_victim_entry_%0d", target));
      for (int i = 0; i < 52; i++)
        misses.push_back(bt.ha(OP_READ, bt.line_at(1500 + 60 * k + i, 'hB80)));
      foreach (misses[i])
        bt.wait_rsp(misses[i]);
      wait_clk(100);

      // two free entries admit a READ
      if (k == 0 && ENTRIES - bt.fill_pending.num() >= 2) begin
        case_name($sformatf("r2_two_free_entries_admit_a_read_%0d_in_use", bt.fill_pending.num()));
        miss = bt.ha(OP_READ, bt.line_at(1500 + 60 * k + 52, 'hB80));
        bt.wait_rsp(miss);
        if (miss.rsp_seen && miss.rsp[3:0] == S_RETRY)
          fail($sformatf("READ answered RETRY with %0d of %0d entries free and nothing else outstanding",
                         ENTRIES - bt.fill_pending.num() + 1, ENTRIES));
        misses.push_back(miss);
        wait_clk(20);
      end
      foreach (misses[i])
        if (misses[i].rsp[3:0] == S_MISS)
          holder[int'(misses[i].rsp[93:88])] = misses[i];

      // the remaining entries go to probe reads that the DRAM model holds
      dram_hold_set[1493] = 1;
      for (int i = 0; i < ENTRIES - holder.num() && i < 8; i++)
        held.push_back(bt.prb(OP_SHARE, bt.line_at(1493, 'hB00 + 2 * k + i)));
      wait_clk(40);
      foreach (holder[x])
        if (chosen.size() < 2 && x < target)
          chosen.push_back(x);
      if (holder.exists(target) && chosen.size() == 2) begin
        chosen.push_back(target);
        foreach (chosen[i]) begin
          void'(bt.ha(OP_FILL, holder[chosen[i]].line));
          holder.delete(chosen[i]);
        end
        wait_clk(150);
        miss = bt.ha(OP_READ, bt.line_at(1490 + k, 'hBFF));
        bt.wait_rsp(miss);
        if (miss.rsp_seen && miss.rsp[3:0] == S_MISS && miss.rsp[59]) begin
          probe = bt.prb(OP_INVALIDATE, bt.line_at(1490 + k, miss.rsp[87:60]));
          bt.wait_rsp(probe);
          bt.expect_status(probe, S_PRB_MISS, "probe to a DIRTY victim's line");
          if (miss.m_cmds.size() != 0)
            $display("case r4_dirty_victim_entry_%0d: victim READ carried entry %0d", target, miss.m_cmds[0].tag);
          void'(bt.ha(OP_FILL, miss.line));
        end else if (miss.rsp_seen) begin
          fail($sformatf("r4 entry %0d: READ into a set of DIRTY lines answered %s", target, describe_rsp(0, miss.rsp)));
        end
      end else begin
        $display("case r4_dirty_victim_entry_%0d: entry not held by a miss, case skipped", target);
      end
      dram_hold_set.delete();
      foreach (holder[x])
        void'(bt.ha(OP_FILL, holder[x].line));
      bt.wait_quiet();
    end
    sb.retry_free = 0;
    dirty_line_kept_during_hit(1460, 0);
    dirty_line_kept_during_hit(1461, 1);
    bt.check_counters("dirty victim");
  endtask

  // A READ hit in flight on DIRTY V reserves V's frame. Hits to the other three ways on the path
  // turn the tree back to V's way before a miss in the set, which must then take another way. With
  // hold_read set, V's READ completion is held while the other hits complete.
  task automatic dirty_line_kept_during_hit(input int set, input bit hold_read);
    bit [41:0] lines [$];
    bit [41:0] victim;
    bit [41:0] others [3];
    op_t first;
    op_t second;
    op_t hits [3];
    op_t miss;
    op_t a;
    int way;
    int writes;
    set_t st;
    case_name(hold_read ? "dirty_line_kept_while_its_read_is_held" : "dirty_line_kept_while_hit_in_flight");
    for (int i = 0; i < 8; i++)
      lines.push_back(bt.line_at(set, 'h1C00 + i));
    fill_lines(lines, 0);
    way = 0;
    victim = line_in_way(set, way);
    a = bt.ha(OP_WRITEBACK, victim);
    bt.wait_rsp(a);
    bt.wait_quiet();
    st = sb.tail_of(set);
    if (st.state[way] != DIRTY) begin
      fail($sformatf("setup: way %0d of set %0d is not DIRTY", way, set));
      return;
    end
    others[0] = line_in_way(set, way ^ 1);
    others[1] = line_in_way(set, way ^ 2);
    others[2] = line_in_way(set, way ^ 4);
    writes = writes_to(set, way);

    if (hold_read)
      dram_hold_frame[8 * set + way] = 1;
    first = bt.ha(OP_READ, victim);
    second = bt.ha(OP_READ, victim);
    for (int i = 0; i < 3; i++)
      hits[i] = bt.ha(OP_READ, others[i]);
    if (hold_read) begin
      for (int i = 0; i < 3; i++)
        bt.wait_rsp(hits[i]);
      wait_clk(10);
    end
    miss = bt.ha(OP_READ, bt.line_at(set, 'h1C10));
    bt.wait_rsp(miss);
    if (miss.rsp_seen && miss.rsp[3:0] == S_MISS && miss.rsp[56:54] == way)
      fail($sformatf("miss took way %0d, whose DIRTY line has a READ hit in flight: %s", way, describe_rsp(0, miss.rsp)));
    else if (miss.rsp_seen && miss.rsp[3:0] != S_MISS && miss.rsp[3:0] != S_RETRY)
      fail($sformatf("miss in a set with a READ hit in flight answered %s", describe_rsp(0, miss.rsp)));
    if (miss.rsp_seen)
      $display("case %s: miss answered %s", hold_read ? "dirty_line_kept_while_its_read_is_held" :
               "dirty_line_kept_while_hit_in_flight", describe_rsp(0, miss.rsp));
    if (hold_read) begin
      wait_clk(20);
      if (first.rsp_seen)
        fail("READ hit answered while its DRAM completion was held");
      dram_hold_frame.delete(8 * set + way);
    end
    bt.wait_rsp(second);
    bt.expect_status(first, S_HIT, "READ hit on the DIRTY line");
    bt.expect_status(second, S_HIT, "second READ behind the hit");
    if (miss.rsp_seen && miss.rsp[3:0] == S_MISS)
      void'(bt.ha(OP_FILL, miss.line));
    bt.wait_quiet();

    a = bt.ha(OP_READ, victim);
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ of the DIRTY line after the miss");
    if (a.rsp_seen && a.rsp[3:0] == S_HIT && a.rsp[56:54] != way)
      fail($sformatf("DIRTY line moved from way %0d: %s", way, describe_rsp(0, a.rsp)));
    a = bt.prb(OP_SHARE, victim);
    bt.wait_rsp(a);
    bt.expect_status(a, S_PRB_DIRTY, "SHARE of the line kept DIRTY");
    bt.wait_quiet();
    if (writes_to(set, way) != writes)
      fail($sformatf("%0d WRITEs to set %0d way %0d, the DIRTY line's frame, while it was kept", writes_to(set, way) - writes,
                     set, way));
  endtask

  // deferral and replay in the same cycle
  task automatic test_defer_replay();
    op_t hit;
    op_t waiter;
    op_t miss;
    op_t late;
    op_t fill;
    bit [41:0] lines [$];
    case_name("r8_defer_replay_setup");
    dram_lat_min = 1;
    dram_lat_max = 1;
    for (int k = 0; k < 16; k++)
      lines.push_back(bt.line_at(500 + k, 'hC00));
    fill_lines(lines, 0);
    for (int k = 0; k < 16; k++) begin
      case_name($sformatf("r8_defer_and_replay_offset_%0d", k));
      miss = bt.ha(OP_READ, bt.line_at(600 + k, 'hC80));
      bt.wait_rsp(miss);
      dram_hold = 1;
      hit = bt.ha(OP_READ, bt.line_at(500 + k, 'hC00));
      waiter = bt.ha(OP_READ, bt.line_at(500 + k, 'hC00));
      bt.wait_taken(waiter);
      while (dram_q.size() == 0)
        @(posedge clk);
      wait_clk(10);
      dram_hold = 0;
      wait_clk(k);
      late = bt.ha(OP_READ, bt.line_at(600 + k, 'hC80));
      bt.wait_rsp(waiter);
      bt.wait_taken(late);
      bt.expect_status(hit, S_HIT, "r8 READ hit");
      bt.expect_status(waiter, S_HIT, "r8 replayed READ");
      fill = bt.ha(OP_FILL, bt.line_at(600 + k, 'hC80));
      bt.wait_rsp(late);
      bt.expect_status(late, S_HIT, "r8 deferred READ after FILL");
      bt.wait_quiet();
    end
    bt.check_counters("defer replay");
  endtask

  // tag check errors and DRAM errors
  task automatic test_errors();
    op_t a;
    op_t b;
    bit [31:0] corrected0;
    bit [31:0] uncorrectable0;
    int way;
    bit [41:0] line;

    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    bt.apb_expect(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE, '1, "CTRL irq_enable");
    bt.apb_read(A_CORRECTED, corrected0);
    bt.apb_read(A_UNCORRECTABLE, uncorrectable0);

    case_name("ecc_single_bit_corrected");
    line = bt.line_at(700, 'hD00);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.set_inject(1, 7'b0000100);
    bt.apb_expect(A_INJECT, 32'h8000_0004, '1, "INJECT written");
    a = bt.ha(OP_FILL, line);
    bt.wait_rsp(a);
    wait_clk(50);
    bt.set_inject(0, 0);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ of a line with one inverted check bit");
    a = bt.ha(OP_READ, bt.line_at(700, 'hD01));
    bt.wait_rsp(a);
    void'(bt.ha(OP_FILL, bt.line_at(700, 'hD01)));
    bt.wait_quiet();
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_CORRECTED, corrected0 + 1, '1, "CORRECTED after one single-bit error");
    bt.apb_expect(A_ERR_STATUS, 32'h1, 32'hF, "ERR_STATUS after a corrected error");
    if (apb_irq !== 1'b0)
      fail("apb_irq raised by a corrected error");

    case_name("ecc_double_bit_clean");
    line = bt.line_at(701, 'hD10);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.set_inject(1, 7'b0010010);
    a = bt.ha(OP_FILL, line);
    bt.wait_rsp(a);
    way = a.rsp[56:54];
    wait_clk(50);
    bt.set_inject(0, 0);
    b = bt.ha(OP_READ, bt.line_at(701, 'hD11));
    bt.wait_rsp(b);
    if (b.rsp_seen && (b.rsp[3:0] != S_ERROR || b.rsp[95:94] != 0 || b.rsp[56:54] != way))
      fail($sformatf("double-bit error in way %0d: READ of another line answered %s", way, describe_rsp(0, b.rsp)));
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 32'h3, 32'hF, "ERR_STATUS after an uncorrectable error");
    bt.apb_expect(A_ERR_LOG, {1'b1, 15'd0, 1'b0, 3'(way), 1'b0, 11'd701}, 32'h8000_FFFF, "ERR_LOG of a CLEAN line");
    bt.apb_expect(A_UNCORRECTABLE, uncorrectable0 + 1, '1, "UNCORRECTABLE");
    if (apb_irq !== 1'b1)
      fail("apb_irq low after an uncorrectable error with irq_enable set");
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    repeat (4)
      @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with CTRL.irq_enable clear");
    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    repeat (4)
      @(posedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low after CTRL.irq_enable was set again");

    // a second uncorrectable error leaves the first in ERR_LOG
    case_name("ecc_second_error_keeps_log");
    a = bt.ha(OP_READ, bt.line_at(704, 'hD40));
    bt.wait_rsp(a);
    bt.set_inject(1, 7'b0000011);
    a = bt.ha(OP_FILL, bt.line_at(704, 'hD40));
    bt.wait_rsp(a);
    wait_clk(50);
    bt.set_inject(0, 0);
    b = bt.ha(OP_READ, bt.line_at(704, 'hD41));
    bt.wait_rsp(b);
    bt.expect_status(b, S_ERROR, "READ of a set with a second double-bit error");
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_LOG, {1'b1, 15'd0, 1'b0, 3'(way), 1'b0, 11'd701}, 32'h8000_FFFF, "ERR_LOG keeps the first error");
    bt.apb_expect(A_UNCORRECTABLE, uncorrectable0 + 2, '1, "UNCORRECTABLE after two errors");
    a = bt.ha(OP_READ, bt.line_at(704, 'hD40));
    bt.wait_rsp(a);
    void'(bt.ha(OP_FILL, bt.line_at(704, 'hD40)));
    bt.wait_quiet();
    bt.apb_write(A_ERR_STATUS, 32'h3);
    repeat (8)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 0, 32'h3, "ERR_STATUS after write-one-to-clear");
    if (apb_irq !== 1'b0)
      fail("apb_irq still high after ERR_STATUS.uncorrectable was cleared");
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "READ of the line whose way was written INVALID");
    void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();

    case_name("ecc_every_way");
    begin
      bit [41:0] lines [$];
      bit [31:0] corrected1;
      bit [31:0] uncorrectable1;
      for (int k = 0; k < 8; k++) begin
        lines.delete();
        for (int w = 0; w < 8; w++)
          lines.push_back(bt.line_at(720 + k, 'hE00 + w));
        fill_lines(lines, 0);
      end
      bt.apb_read(A_CORRECTED, corrected1);
      bt.apb_read(A_UNCORRECTABLE, uncorrectable1);
      for (int k = 0; k < 8; k++) begin
        bt.set_inject(1, 7'(1 << (k % 7)));
        a = bt.ha(OP_WRITEBACK, bt.line_at(720 + k, 'hE00 + k));
        bt.wait_rsp(a);
        wait_clk(50);
        bt.set_inject(0, 0);
        b = bt.ha(OP_READ, bt.line_at(720 + k, 'hE00 + (k + 1) % 8));
        bt.wait_rsp(b);
        bt.expect_status(b, S_HIT, "READ beside a way with one inverted check bit");
        bt.set_inject(1, 7'(3 << (k % 6)));
        a = bt.ha(OP_WRITEBACK, bt.line_at(720 + k, 'hE00 + (k + 4) % 8));
        bt.wait_rsp(a);
        wait_clk(50);
        bt.set_inject(0, 0);
        b = bt.ha(OP_READ, bt.line_at(720 + k, 'hE00 + (k + 2) % 8));
        bt.wait_rsp(b);
        if (b.rsp_seen && (b.rsp[3:0] != S_ERROR || b.rsp[95:94] != 0 || b.rsp[56:54] != a.rsp[56:54]))
          fail($sformatf("double-bit error in way %0d: READ answered %s", a.rsp[56:54], describe_rsp(0, b.rsp)));
      end
      repeat (30)
        @(posedge pclk);
      bt.apb_expect(A_CORRECTED, corrected1 + 8, '1, "CORRECTED after a single-bit error in every way");
      bt.apb_expect(A_UNCORRECTABLE, uncorrectable1 + 8, '1, "UNCORRECTABLE after a double-bit error in every way");
      bt.apb_write(A_ERR_STATUS, 32'hF);
      bt.wait_quiet();
    end

    case_name("ecc_double_bit_dirty");
    line = bt.line_at(702, 'hD20);
    bt.set_inject(1, 7'b1000001);
    a = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(a);
    way = a.rsp[56:54];
    wait_clk(50);
    bt.set_inject(0, 0);
    b = bt.prb(OP_SHARE, line);
    bt.wait_rsp(b);
    if (b.rsp_seen && (b.rsp[3:0] != S_ERROR || b.rsp[95:94] != 0 || b.rsp[56:54] != way))
      fail($sformatf("double-bit error on a DIRTY line: SHARE answered %s", describe_rsp(1, b.rsp)));
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 32'h6, 32'h6, "ERR_STATUS data_loss after a DIRTY line was lost");
    bt.apb_expect(A_ERR_LOG, {1'b1, 15'd0, 1'b1, 3'(way), 1'b0, 11'd702}, 32'h8000_FFFF, "ERR_LOG of a DIRTY line");
    bt.apb_write(A_ERR_STATUS, 32'hF);
    bt.wait_quiet();

    case_name("dram_completion_error");
    line = bt.line_at(703, 'hD30);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();
    dram_fail_hits = 1;
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    if (a.rsp_seen && (a.rsp[3:0] != S_ERROR || a.rsp[95:94] != 1))
      fail($sformatf("READ hit whose completion failed answered %s", describe_rsp(0, a.rsp)));
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(b);
    bt.expect_status(b, S_HIT, "READ after a failed completion");
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 32'h8, 32'h8, "ERR_STATUS dram_error");
    bt.apb_write(A_ERR_STATUS, 32'hF);
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.wait_quiet();

    begin
      int covered;
      covered = 0;
      for (int k = 0; k < 12; k++)
        fill_races_lookup(740 + k, 1, k - 3, covered);
      covered = 0;
      for (int k = 0; k < 12; k++)
        fill_races_lookup(760 + k, 0, k - 6, covered);
      if (covered == 0)
        fail("fill race: no READ of the old line was taken within one cycle of the FILL's completion");
    end
    dram_errors_on_every_access();
    bt.apb_write(A_ERR_STATUS, 32'hF);
    bt.check_counters("errors");
  endtask

  // Way 3 of the set is reserved by the miss of line A while the tag array still holds the old
  // CLEAN line V there, with one inverted check bit when with_error is set. The FILL's WRITE
  // completion is held and released offset cycles before the next request of the set is offered:
  // a READ of another line B with the error, a READ of V without it.
  task automatic fill_races_lookup(input int set, input bit with_error, input int offset, inout int covered);
    bit [41:0] lines [$];
    op_t misses [$];
    op_t a;
    op_t miss;
    op_t fill;
    op_t race;
    cmd_t c;
    bit [31:0] corrected_before_fill;
    bit [31:0] corrected_after_fill;
    bit [31:0] corrected_end;
    real gap;
    string name;
    name = $sformatf("%s_offset_%0d", with_error ? "fill_tag_write_races_lookup_with_error" :
                     "fill_completion_races_read_of_old_line", offset);
    case_name(name);

    // eight misses reserve ways 0 to 7; hits to ways 2, 1 and 7 while way 3 is reserved turn the
    // tree to way 3
    for (int i = 0; i < 8; i++) begin
      lines.push_back(bt.line_at(set, 'h1D00 + i));
      misses.push_back(bt.ha(OP_READ, lines[i]));
    end
    foreach (misses[i])
      bt.wait_rsp(misses[i]);
    if (misses[3].rsp_seen && (misses[3].rsp[3:0] != S_MISS || misses[3].rsp[56:54] != 3)) begin
      fail($sformatf("%s setup: fourth miss answered %s", name, describe_rsp(0, misses[3].rsp)));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (i != 3)
        void'(bt.ha(OP_FILL, lines[i]));
    bt.wait_quiet();
    a = bt.ha(OP_READ, lines[2]);
    a = bt.ha(OP_READ, lines[1]);
    a = bt.ha(OP_READ, lines[7]);
    bt.wait_quiet();
    if (with_error)
      bt.set_inject(1, 7'b0000100);
    a = bt.ha(OP_FILL, lines[3]);
    bt.wait_rsp(a);
    bt.wait_quiet();

    // the miss corrects V and, with INJECT still on, writes it back with the same error
    miss = bt.ha(OP_READ, bt.line_at(set, 'h1D10));
    bt.wait_rsp(miss);
    if (!miss.rsp_seen || miss.rsp[3:0] != S_MISS || miss.rsp[56:54] != 3 || miss.rsp[87:60] != line_tag(lines[3])) begin
      fail($sformatf("%s setup: the miss did not take V's frame in way 3: %s", name, describe_rsp(0, miss.rsp)));
      bt.set_inject(0, 0);
      void'(bt.ha(OP_FILL, miss.line));
      bt.wait_quiet();
      return;
    end
    if (with_error)
      bt.set_inject(0, 0);
    bt.apb_read(A_CORRECTED, corrected_before_fill);

    dram_hold_set[set] = 1;
    fill = bt.ha(OP_FILL, miss.line);
    wait_command(set, 3, 1, c);
    bt.apb_read(A_CORRECTED, corrected_after_fill);
    wait_clk(dram_lat_max + 10);
    @(posedge clk);
    race = bt.ha(OP_READ, with_error ? lines[5] : lines[3]);
    race.not_before = cycle + (offset > 0 ? offset : 0);
    if (offset < 0)
      wait_clk(-offset);
    dram_hold_set.delete(set);
    bt.wait_rsp(fill);
    bt.wait_rsp(race);
    bt.expect_status(fill, S_FILL_DONE, "FILL whose completion races a lookup");
    if (c != null && race.taken) begin
      gap = (race.t_taken - c.t_done) / clk_period;
      $display("case %s: READ taken %0.2f cycles after the FILL's completion, answered %s", name, gap,
               race.rsp_seen ? status_name(0, race.rsp[3:0]) : "nothing");
      if (gap > -1.0 && gap < 1.0)
        covered++;
    end
    if (!with_error && race.rsp_seen && race.rsp[3:0] == S_HIT)
      fail($sformatf("%s: READ of V hit after the FILL of A took its frame: %s", name, describe_rsp(0, race.rsp)));
    if (race.rsp_seen && race.rsp[3:0] == S_MISS)
      void'(bt.ha(OP_FILL, race.line));
    bt.wait_quiet();

    a = bt.ha(OP_READ, miss.line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ of the filled line");
    if (a.rsp_seen && a.rsp[3:0] == S_HIT && a.rsp[56:54] != 3)
      fail($sformatf("%s: filled line found in way %0d, not 3", name, a.rsp[56:54]));
    if (with_error) begin
      a = bt.ha(OP_READ, lines[3]);
      bt.wait_rsp(a);
      bt.expect_status(a, S_MISS, "READ of the line that the FILL replaced");
      if (a.rsp_seen && a.rsp[3:0] == S_MISS)
        void'(bt.ha(OP_FILL, a.line));
      bt.wait_quiet();
      bt.apb_read(A_CORRECTED, corrected_end);
      if (corrected_end != corrected_after_fill)
        fail($sformatf("%s: CORRECTED rose from %0d to %0d while the erroneous frame was reserved or after its fill",
                       name, corrected_after_fill, corrected_end));
      if (corrected_after_fill != corrected_before_fill)
        $display("case %s: CORRECTED rose by %0d at the FILL's own lookup", name,
                 corrected_after_fill - corrected_before_fill);
    end
    bt.wait_quiet();
  endtask

  // planned DRAM failures, keyed by 2 * set + write: the next such command completes with error set
  bit dram_fail_next [int];

  function automatic bit planned_failure(cmd_t c);
    int key;
    key = 2 * c.set + int'(c.write);
    if (!dram_fail_next.exists(key))
      return 0;
    dram_fail_next.delete(key);
    return 1;
  endfunction

  task automatic expect_error_status(input bit [3:0] bits, input bit [31:0] corrected0, input bit [31:0] uncorrectable0,
                                     input string name);
    bit [31:0] status;
    repeat (30)
      @(posedge pclk);
    bt.apb_read(A_ERR_STATUS, status);
    if ((status[3:0] & bits) != bits)
      fail($sformatf("%s: ERR_STATUS %h, expected bits %h set", name, status, bits));
    if (status[1:0] != 0)
      fail($sformatf("%s: ERR_STATUS %h reports a tag error after a DRAM error", name, status));
    $display("case %s: ERR_STATUS %h", name, status[3:0]);
    bt.apb_expect(A_ERR_LOG, 0, 32'h8000_0000, {name, ": ERR_LOG stays empty"});
    bt.apb_expect(A_CORRECTED, corrected0, '1, {name, ": CORRECTED"});
    bt.apb_expect(A_UNCORRECTABLE, uncorrectable0, '1, {name, ": UNCORRECTABLE"});
    if (apb_irq !== 1'b0)
      fail($sformatf("%s: apb_irq raised by a DRAM error", name));
    bt.apb_write(A_ERR_STATUS, 32'hF);
  endtask

  function automatic void expect_dram_error(op_t op, string name);
    if (!op.rsp_seen || op.rsp[3:0] != S_ERROR || op.rsp[95:94] != 1 || op.rsp[56:54] != 0)
      fail($sformatf("%s: %s answered %s, expected ERROR cause 1 way 0", name, op.text(),
                     op.rsp_seen ? describe_rsp(op.probe, op.rsp) : "nothing"));
  endfunction

  // A completion with error set on each kind of access: the FILL's and the WRITEBACK's WRITE, the
  // READ of a probe to a DIRTY line, and the READ of a DIRTY victim under a READ and a WRITEBACK miss.
  task automatic dram_errors_on_every_access();
    op_t a;
    op_t b;
    op_t fill;
    bit [41:0] line;
    bit [41:0] lines [$];
    bit [31:0] corrected0;
    bit [31:0] uncorrectable0;

    bt.apb_write(A_ERR_STATUS, 32'hF);
    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    bt.apb_read(A_CORRECTED, corrected0);
    bt.apb_read(A_UNCORRECTABLE, uncorrectable0);

    case_name("dram_error_fill_write");
    line = bt.line_at(1930, 'h1E00);
    a = bt.ha(OP_READ, line);
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_MISS, "READ before a failing FILL");
    dram_fail_next[2 * 1930 + 1] = 1;
    fill = bt.ha(OP_FILL, line);
    bt.wait_rsp(fill);
    expect_dram_error(fill, "FILL whose WRITE failed");
    bt.wait_rsp(b);
    bt.expect_status(b, S_MISS, "READ that waited behind a failed FILL");
    expect_error_status(4'b1000, corrected0, uncorrectable0, "dram_error_fill_write");
    void'(bt.ha(OP_FILL, line));
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ after the FILL was sent again");
    bt.wait_quiet();

    case_name("dram_error_writeback_hit_write");
    line = bt.line_at(1931, 'h1E10);
    a = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();
    dram_fail_next[2 * 1931 + 1] = 1;
    a = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(a);
    expect_dram_error(a, "WRITEBACK hit whose WRITE failed");
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(b);
    bt.expect_status(b, S_MISS, "READ of the frame that the failed WRITE left INVALID");
    expect_error_status(4'b1000, corrected0, uncorrectable0, "dram_error_writeback_hit_write");
    void'(bt.ha(OP_FILL, line));
    bt.wait_quiet();

    case_name("dram_error_writeback_miss_write");
    line = bt.line_at(1932, 'h1E20);
    dram_fail_next[2 * 1932 + 1] = 1;
    a = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(a);
    expect_dram_error(a, "WRITEBACK miss whose WRITE failed");
    b = bt.prb(OP_SHARE, line);
    bt.wait_rsp(b);
    bt.expect_status(b, S_PRB_MISS, "SHARE of the line whose WRITEBACK failed");
    expect_error_status(4'b1000, corrected0, uncorrectable0, "dram_error_writeback_miss_write");
    bt.wait_quiet();

    // a failed READ changes no tag, so the line stays DIRTY
    for (int k = 0; k < 2; k++) begin
      case_name(k == 0 ? "dram_error_share_read" : "dram_error_invalidate_read");
      line = bt.line_at(1933 + k, 'h1E30);
      a = bt.ha(OP_WRITEBACK, line);
      bt.wait_rsp(a);
      bt.expect_status(a, S_WB_DONE, "WRITEBACK that makes the line DIRTY");
      bt.wait_quiet();
      dram_fail_next[2 * (1933 + k)] = 1;
      b = bt.prb(k == 0 ? OP_SHARE : OP_INVALIDATE, line);
      bt.wait_rsp(b);
      expect_dram_error(b, "probe whose READ failed");
      b = bt.prb(OP_SHARE, line);
      bt.wait_rsp(b);
      bt.expect_status(b, S_PRB_DIRTY, "SHARE after the failed probe READ");
      expect_error_status(4'b1000, corrected0, uncorrectable0, k == 0 ? "dram_error_share_read" :
                          "dram_error_invalidate_read");
      a = bt.ha(OP_READ, line);
      bt.wait_rsp(a);
      bt.expect_status(a, S_HIT, "READ of the line after the probes");
      bt.wait_quiet();
    end

    // the victim's data is lost, while the request that evicted it goes on
    for (int k = 0; k < 2; k++) begin
      string name;
      name = k == 0 ? "dram_error_victim_read_under_read" : "dram_error_victim_read_under_writeback";
      case_name(name);
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(1935 + k, 'h1E40 + w));
      fill_lines(lines, 1);
      line = bt.line_at(1935 + k, 'h1E50);
      dram_fail_next[2 * (1935 + k)] = 1;
      a = bt.ha(k == 0 ? OP_READ : OP_WRITEBACK, line);
      bt.wait_rsp(a);
      bt.expect_status(a, k == 0 ? S_MISS : S_WB_DONE, "request whose DIRTY victim's READ failed");
      if (a.rsp_seen && !a.rsp[59])
        fail($sformatf("%s: the victim was not DIRTY: %s", name, describe_rsp(0, a.rsp)));
      if (k == 0) begin
        fill = bt.ha(OP_FILL, line);
        bt.wait_rsp(fill);
        bt.expect_status(fill, S_FILL_DONE, "FILL after the failed victim READ");
      end
      bt.wait_quiet();
      b = bt.prb(OP_SHARE, bt.line_at(1935 + k, int'(a.rsp[87:60])));
      bt.wait_rsp(b);
      bt.expect_status(b, S_PRB_MISS, "SHARE of the victim whose READ failed");
      a = bt.ha(OP_READ, line);
      bt.wait_rsp(a);
      bt.expect_status(a, S_HIT, "READ of the line that took the frame");
      expect_error_status(4'b1100, corrected0, uncorrectable0, name);
      bt.wait_quiet();
    end
    bt.apb_write(A_CTRL, CTRL_ENABLE);
  endtask

  // Bench-side corruption, for what the ports and registers cannot reach: rac_slice_force_tb
  // instantiates this bench, sets force_agent and serves these requests.
  bit force_agent;
  int plru_flip_set = -1;
  int plru_flip_bit;
  bit counter_preload_request;
  bit counter_preload_done;
  bit [31:0] counter_preload;

  task automatic need_force_agent();
    if (!force_agent) begin
      fail({"test ", test, " needs the force wrapper rac_slice_force_tb"});
      finish_run();
    end
  endtask

  // a full set whose tree points away from way 0
  task automatic plru_setup(input int set, input int tag);
    bit [41:0] lines [$];
    op_t a;
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(set, tag + w));
    fill_lines(lines, 0);
    a = bt.ha(OP_READ, line_in_way(set, 0));
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ of way 0 before the parity case");
    bt.wait_quiet();
  endtask

  // The tree byte of set reads with one bit inverted, so its parity fails and it reads as zero: a
  // miss takes way 0. A neighbour in the same row and bank keeps its tree.
  task automatic plru_parity_case(input int set, input int flip_bit);
    int neighbour;
    op_t miss;
    op_t other;
    set_t st;
    string name;
    name = $sformatf("plru_parity_set_%0d_bit_%0d", set, flip_bit);
    case_name(name);
    neighbour = set ^ 2;
    plru_setup(set, 'h1F00);
    plru_setup(neighbour, 'h1F10);
    st = sb.tail_of(set);
    if (st.victims()[0])
      fail($sformatf("%s setup: the tree may still point at way 0: %s", name, st.text()));
    wait_clk(20);

    plru_flip_bit = flip_bit;
    plru_flip_set = set;
    sb.log_of(set).base.plru = 128'd1;
    sb.log_of(set).tail.plru = 128'd1;
    miss = bt.ha(OP_READ, bt.line_at(set, 'h1F20));
    bt.wait_rsp(miss);
    other = bt.ha(OP_READ, bt.line_at(neighbour, 'h1F20));
    bt.wait_rsp(other);
    wait_clk(10);
    plru_flip_set = -1;
    bt.expect_status(miss, S_MISS, "miss in a set whose tree fails its parity");
    if (miss.rsp_seen && miss.rsp[56:54] != 0)
      fail($sformatf("%s: the miss chose way %0d; a tree that fails its parity reads as zero", name, miss.rsp[56:54]));
    bt.expect_status(other, S_MISS, "miss in the neighbouring set");
    if (other.rsp_seen && other.rsp[56:54] == 0)
      fail($sformatf("%s: the neighbouring set's miss chose way 0", name));
    void'(bt.ha(OP_FILL, miss.line));
    void'(bt.ha(OP_FILL, other.line));
    bt.wait_quiet();

    // the tree written after the miss is sound again
    miss = bt.ha(OP_READ, bt.line_at(set, 'h1F21));
    bt.wait_rsp(miss);
    bt.expect_status(miss, S_MISS, "second miss in the set");
    if (miss.rsp_seen)
      void'(bt.ha(OP_FILL, miss.line));
    bt.wait_quiet();
  endtask

  task automatic test_plru_parity();
    bit [31:0] corrected0;
    bit [31:0] uncorrectable0;
    need_force_agent();
    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    bt.apb_read(A_CORRECTED, corrected0);
    bt.apb_read(A_UNCORRECTABLE, uncorrectable0);
    plru_parity_case(1600, 2);
    plru_parity_case(1617, 7);
    plru_parity_case(1634, 0);
    plru_parity_case(1651, 6);
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 0, '1, "ERR_STATUS after PLRU parity errors");
    bt.apb_expect(A_ERR_LOG, 0, '1, "ERR_LOG after PLRU parity errors");
    bt.apb_expect(A_CORRECTED, corrected0, '1, "CORRECTED after PLRU parity errors");
    bt.apb_expect(A_UNCORRECTABLE, uncorrectable0, '1, "UNCORRECTABLE after PLRU parity errors");
    if (apb_irq !== 1'b0)
      fail("apb_irq raised by a PLRU parity error");
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.check_counters("plru parity");
  endtask

  // Every counter is preloaded to 2^32 - 1 by a force on its flops, since no register writes it,
  // and then counts the events of a directed sequence, so each wraps through zero.
  task automatic test_counter_wrap();
    bit [31:0] value;
    int counts0 [6];
    bit [31:0] expected [9];
    int deferrals;
    op_t a;
    op_t b;
    op_t nine [$];
    bit [41:0] line;
    need_force_agent();
    case_name("counter_wrap");
    bt.wait_quiet();
    wait_clk(20);
    counter_preload = 32'hFFFF_FFFF;
    counter_preload_request = 1;
    wait (counter_preload_done);
    counter_preload_request = 0;
    for (int i = 0; i < 9; i++)
      bt.apb_expect(A_READ_HITS + 4 * i, 32'hFFFF_FFFF, '1, "counter after the preload");
    counts0 = '{sb.n_hit, sb.n_miss, sb.n_wb, sb.n_fill, sb.n_probe, sb.n_retry};

    // miss, deferral, fill, hit, writeback and probe on one line
    line = bt.line_at(1500, 'h1A00);
    a = bt.ha(OP_READ, line);
    b = bt.ha(OP_READ, line);
    bt.wait_rsp(a);
    wait_clk(20);
    void'(bt.ha(OP_FILL, line));
    bt.wait_rsp(b);
    bt.expect_status(b, S_HIT, "READ that waited for the FILL");
    bt.wait_quiet();
    wait_clk(20);
    a = bt.ha(OP_WRITEBACK, line);
    bt.wait_rsp(a);
    bt.wait_quiet();
    wait_clk(20);
    a = bt.prb(OP_SHARE, line);
    bt.wait_rsp(a);
    bt.expect_status(a, S_PRB_DIRTY, "SHARE of the written-back line");
    bt.wait_quiet();
    wait_clk(20);

    // nine misses to one set, the ninth refused
    for (int i = 0; i < 9; i++)
      nine.push_back(bt.ha(OP_READ, bt.line_at(1501, 'h1A10 + i)));
    foreach (nine[i])
      bt.wait_rsp(nine[i]);
    bt.expect_status(nine[8], S_RETRY, "ninth miss to one set");
    for (int i = 0; i < 8; i++)
      void'(bt.ha(OP_FILL, nine[i].line));
    bt.wait_quiet();
    wait_clk(20);

    // one corrected and one uncorrectable tag error
    for (int k = 0; k < 2; k++) begin
      line = bt.line_at(1502 + k, 'h1A20);
      a = bt.ha(OP_READ, line);
      bt.wait_rsp(a);
      bt.set_inject(1, k == 0 ? 7'b0000100 : 7'b0010010);
      a = bt.ha(OP_FILL, line);
      bt.wait_rsp(a);
      wait_clk(50);
      bt.set_inject(0, 0);
      a = bt.ha(OP_READ, line);
      bt.wait_rsp(a);
      bt.expect_status(a, k == 0 ? S_HIT : S_ERROR, "READ of a line with inverted check bits");
      bt.wait_quiet();
      wait_clk(20);
    end

    deferrals = 1;
    expected = '{32'hFFFF_FFFF + 32'(sb.n_hit - counts0[0]), 32'hFFFF_FFFF + 32'(sb.n_miss - counts0[1]),
                 32'hFFFF_FFFF + 32'(sb.n_wb - counts0[2]), 32'hFFFF_FFFF + 32'(sb.n_fill - counts0[3]),
                 32'hFFFF_FFFF + 32'(sb.n_probe - counts0[4]), 32'hFFFF_FFFF + 32'(sb.n_retry - counts0[5]),
                 32'hFFFF_FFFF + 32'(deferrals), 32'd0, 32'd0};
    repeat (30)
      @(posedge pclk);
    for (int i = 0; i < 9; i++) begin
      bt.apb_read(A_READ_HITS + 4 * i, value);
      if (value != expected[i])
        fail($sformatf("counter at %h reads %h after wrapping, expected %h", A_READ_HITS + 4 * i, value, expected[i]));
      if (value >= 32'h10)
        fail($sformatf("counter at %h reads %h: it did not wrap through zero", A_READ_HITS + 4 * i, value));
    end
    bt.apb_expect(A_ERR_STATUS, 32'h3, '1, "ERR_STATUS after the wrap: the two tag errors alone");
    bt.apb_expect(A_STATUS, 32'h3 | STATUS_ENABLED, '1, "STATUS at rest after the wrap");
    bt.apb_write(A_ERR_STATUS, 32'hF);
  endtask

  // command word known whenever it is offered; only the four-state simulator can see an unknown bit
  always @(posedge dfi_clk)
    if (dfi_checks_on && dc_cmd_valid === 1'b1 && $isunknown(dc_cmd_data))
      fail($sformatf("dc_cmd_data has unknown bits while dc_cmd_valid is high: %h", dc_cmd_data));

  // a request that waited on the closed port is taken by the second cycle after the write that set
  // the enable completes, because the copy arrives before the completion
  function automatic void check_taken_at_enable(string name, op_t op);
    if (!op.taken) begin
      fail($sformatf("%s: %s not taken after CTRL.enable was set", name, op.text()));
      return;
    end
    $display("case %s: READ on the closed port taken %0.1f cycles before the write that set the enable completed", name,
             (sb.config_done - op.t_taken) / clk_period);
    if (op.t_taken < sb.config_start || op.t_taken > sb.config_done + 2.0 * clk_period)
      fail($sformatf("%s: %s taken at %0.3f ns, while the write that set the enable ran from %0.3f to %0.3f ns",
                     name, op.text(), op.t_taken, sb.config_start, sb.config_done));
  endfunction

  task automatic expect_port_closed(input string name, input op_t op, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (op.taken || ha_req_ready === 1'b1) begin
        fail($sformatf("%s: home-agent port open while the slice is disabled and no FILL is owed (%s)", name,
                       op.text()));
        break;
      end
    end
    if (!op.offered)
      fail($sformatf("%s: %s was never offered", name, op.text()));
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    presetn <= 0;
    apb_in_reset = 1;
    sb.apb_reset();
    repeat (4)
      @(posedge pclk);
    presetn <= 1;
    apb_in_reset = 0;
  endtask

  // Traffic with the enable clear: probes to new lines of their own sets, READs and WRITEBACKs to new
  // lines, which are refused, and every 45 cycles the FILL of one of the misses, whose entries keep the
  // port open. New requests stop with the last FILL, so that none is left on a closed port.
  task automatic disabled_traffic(input int first_set, input int tag, input int cycles, ref op_t misses [$],
                                  ref op_t refused [$], ref op_t probes [$]);
    op_t miss;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      if (c % 10 == 5 && misses.size() != 0 && bt.ha_fifo.size() < 2)
        refused.push_back(bt.ha(c % 20 == 5 ? OP_READ : OP_WRITEBACK,
                                bt.line_at(first_set + (c / 10) % 16, tag + c)));
      if (c % 7 == 3 && bt.prb_fifo.size() < 2)
        probes.push_back(bt.prb(c % 2 == 0 ? OP_SHARE : OP_INVALIDATE,
                                bt.line_at(first_set + 16 + (c / 7) % 16, tag + c)));
      if (c % 45 == 44 && misses.size() != 0) begin
        miss = misses.pop_front();
        void'(bt.ha(OP_FILL, miss.line));
      end
    end
  endtask

  // the FILLs still owed, then every answer of the traffic above
  task automatic drain_disabled_traffic(input string name, ref op_t misses [$], ref op_t refused [$],
                                        ref op_t probes [$]);
    op_t fills [$];
    op_t miss;
    while (misses.size() != 0) begin
      miss = misses.pop_front();
      fills.push_back(bt.ha(OP_FILL, miss.line));
    end
    foreach (fills[i]) begin
      bt.wait_rsp(fills[i]);
      bt.expect_status(fills[i], S_FILL_DONE, {name, ": FILL while the slice is disabled"});
    end
    foreach (refused[i]) begin
      bt.wait_rsp(refused[i]);
      bt.expect_status(refused[i], S_RETRY, {name, ": request taken while the slice is disabled"});
    end
    foreach (probes[i])
      bt.wait_rsp(probes[i]);
    refused.delete();
    probes.delete();
  endtask

  // After power-up and CARVE_BASE, before CTRL.enable: probes are answered, a READ waits on the
  // port and nothing reaches DRAM. The READ is taken as the enable arrives.
  task automatic probe_before_enable();
    op_t first;
    op_t probes [$];
    int commands;
    string name;
    name = "probe_before_enable";
    case_name(name);
    commands = sb.cmd_serial;
    first = bt.ha(OP_READ, bt.line_at(1210, 'h2000));
    for (int i = 0; i < 8; i++)
      probes.push_back(bt.prb(i % 2 == 0 ? OP_SHARE : OP_INVALIDATE, bt.line_at(1211 + i, 'h2000 + i)));
    expect_port_closed(name, first, 300);
    bt.set_inject(0, 0);
    expect_port_closed(name, first, 100);
    foreach (probes[i]) begin
      bt.wait_rsp(probes[i]);
      bt.expect_status(probes[i], S_PRB_MISS, "probe before the enable");
    end
    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS before the enable");
    if (sb.cmd_serial != commands)
      fail($sformatf("%s: %0d DRAM commands before the enable", name, sb.cmd_serial - commands));
    enable_slice();
    bt.wait_rsp(first);
    check_taken_at_enable(name, first);
    bt.expect_status(first, S_MISS, "READ offered before the enable");
    void'(bt.ha(OP_FILL, first.line));
    bt.wait_quiet();
  endtask

  // Misses wait for their FILLs and requests wait behind them in the deferred queue when the enable is
  // cleared. The FILLs and the waiting requests complete, new requests are refused, and the port closes
  // once no FILL is owed.
  task automatic enable_cleared_in_traffic();
    op_t misses [$];
    op_t waiters [$];
    op_t refused [$];
    op_t probes [$];
    op_t late;
    bit [31:0] status;
    string name;
    name = "enable_cleared_in_traffic";
    case_name(name);
    bt.auto_fill = 0;
    hold_entries(1220, 6, 'h2100, misses);
    for (int i = 1; i < misses.size(); i++) begin
      waiters.push_back(bt.ha(OP_READ, misses[i].line));
      if (i % 2 == 0)
        waiters.push_back(bt.ha(OP_WRITEBACK, misses[i].line));
    end
    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
    foreach (waiters[i])
      bt.wait_taken(waiters[i]);
    wait_clk(20);
    bt.apb_read(A_STATUS, status);
    if (status[23:16] == 0)
      fail($sformatf("%s setup: STATUS %h shows no request in the deferred queue", name, status));

    bt.apb_write(A_CTRL, 0);
    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after the enable was cleared");
    disabled_traffic(1230, 'h2120, 200, misses, refused, probes);
    drain_disabled_traffic(name, misses, refused, probes);
    foreach (waiters[i]) begin
      bt.wait_rsp(waiters[i]);
      bt.expect_status(waiters[i], waiters[i].code == OP_READ ? S_HIT : S_WB_DONE,
                       "request that waited for its line's FILL across the enable");
    end

    late = bt.ha(OP_READ, bt.line_at(1270, 'h2110));
    expect_port_closed(name, late, 200);
    enable_slice();
    bt.wait_rsp(late);
    check_taken_at_enable(name, late);
    bt.expect_status(late, S_MISS, "READ offered while the port was closed");
    void'(bt.ha(OP_FILL, late.line));
    bt.wait_quiet();
  endtask

  // Requests taken before the write starts see the old enable, those taken after it completes the new
  // one, and in between the new value, once seen, stays.
  function automatic void check_enable_race(string name, bit clearing, op_t reqs [$]);
    op_t order [$];
    int earlier;
    int during;
    int during_new;
    int later;
    bit seen_new;
    bit is_new;
    earlier = 0;
    during = 0;
    during_new = 0;
    later = 0;
    seen_new = 0;
    foreach (reqs[i])
      if (reqs[i].rsp_seen)
        order.push_back(reqs[i]);
    order.sort() with (item.t_taken);
    foreach (order[i]) begin
      is_new = clearing == (order[i].rsp[3:0] == S_RETRY);
      if (order[i].t_taken < sb.config_start) begin
        earlier++;
        if (is_new)
          fail($sformatf("%s: %s saw the new enable before the write started", name, order[i].text()));
      end else if (order[i].t_taken > sb.config_done) begin
        later++;
        if (!is_new)
          fail($sformatf("%s: %s saw the old enable after the write completed", name, order[i].text()));
      end else begin
        during++;
        during_new += is_new;
      end
      if (seen_new && !is_new)
        fail($sformatf("%s: %s saw the old enable after an earlier request saw the new one", name, order[i].text()));
      seen_new = seen_new | is_new;
    end
    $display("case %s: enable %s, %0d requests taken before the write, %0d during it (%0d saw the new value), %0d after it",
             name, clearing ? "cleared" : "set", earlier, during, during_new, later);
    if (during == 0 || later == 0)
      fail($sformatf("%s: timing not reached, %0d requests taken during the write and %0d after it", name, during,
                     later));
  endfunction

  // READs and WRITEBACKs to resident lines offered back to back while a CTRL write clears the enable,
  // then sets it again. A FILL owed keeps the port open while the enable is clear. Short DRAM
  // latencies keep the hits from filling the pending table.
  task automatic enable_write_race();
    bit [41:0] lines [$];
    op_t owed [$];
    int latency_min;
    int latency_max;
    string name;
    name = "enable_write_race";
    case_name(name);
    for (int chunk = 0; chunk < 8; chunk++) begin
      bit [41:0] part [$];
      for (int k = 0; k < 16; k++)
        part.push_back(bt.line_at(1320 + 16 * chunk + k, 'h2200));
      fill_lines(part, 0);
      foreach (part[k])
        lines.push_back(part[k]);
    end
    bt.auto_fill = 0;
    hold_entries(1460, 1, 'h2201, owed);
    latency_min = dram_lat_min;
    latency_max = dram_lat_max;
    dram_lat_min = 4;
    dram_lat_max = 8;
    for (int round = 0; round < 2; round++) begin
      op_t reqs [$];
      for (int k = 0; k < 64; k++)
        reqs.push_back(bt.ha(k % 3 == 2 ? OP_WRITEBACK : OP_READ, lines[64 * round + k]));
      wait_clk(12);
      bt.apb_write(A_CTRL, round == 0 ? 0 : CTRL_ENABLE);
      foreach (reqs[k])
        bt.wait_rsp(reqs[k]);
      check_enable_race(name, round == 0, reqs);
      bt.wait_quiet();
    end
    dram_lat_min = latency_min;
    dram_lat_max = latency_max;
    void'(bt.ha(OP_FILL, owed[0].line));
    bt.wait_quiet();
  endtask

  // rst_n alone in traffic with the enable clear: the core reloads an enable of 0, probes are answered
  // and a READ offered from the first cycle after the reset waits until software sets the enable.
  task automatic core_reset_while_disabled();
    op_t misses [$];
    op_t refused [$];
    op_t probes [$];
    op_t first;
    op_t probe;
    int commands;
    string name;
    name = "core_reset_while_disabled";
    case_name(name);
    bt.auto_fill = 0;
    hold_entries(1470, 4, 'h2400, misses);
    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
    bt.apb_write(A_CTRL, 0);
    disabled_traffic(1480, 'h2420, 150, misses, refused, probes);
    enter_core_reset();
    wait_clk(20);
    commands = sb.cmd_serial;
    first = bt.ha(OP_READ, bt.line_at(1520, 'h2410));
    probe = bt.prb(OP_INVALIDATE, bt.line_at(1521, 'h2411));
    first.not_before = cycle + 1;
    probe.not_before = cycle + 1;
    @(posedge clk);
    rst_n <= 1;
    bt.core_in_reset = 0;
    core_release_at = cycle;
    bt.wait_rsp(probe, 6000);
    bt.expect_status(probe, S_PRB_MISS, "probe in the first cycle after the core reset with the enable clear");
    sb.quiet_after_reset = 0;
    expect_port_closed(name, first, 300);
    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after the core reset with the enable clear");
    if (sb.cmd_serial != commands)
      fail($sformatf("%s: %0d DRAM commands after the core reset, before the enable", name, sb.cmd_serial - commands));
    enable_slice();
    bt.wait_rsp(first);
    check_taken_at_enable(name, first);
    bt.expect_status(first, S_MISS, "READ that waited for the enable after the core reset");
    void'(bt.ha(OP_FILL, first.line));
    bt.wait_quiet();
  endtask

  // dfi_rst_n alone in traffic with the enable clear. The entries go on waiting for their FILLs, so the
  // port opens again after the reset and a READ offered in its first cycle is refused.
  task automatic dram_reset_while_disabled();
    op_t misses [$];
    op_t refused [$];
    op_t probes [$];
    op_t first;
    string name;
    name = "dram_reset_while_disabled";
    case_name(name);
    bt.auto_fill = 0;
    hold_entries(1600, 4, 'h2500, misses);
    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
    bt.apb_write(A_CTRL, 0);
    disabled_traffic(1610, 'h2520, 100, misses, refused, probes);
    for (int n = 0; n < 200 && (bt.ha_fifo.size() != 0 || bt.presented != null); n++)
      @(posedge clk);

    // no command transfer at the reset edge, where the controller model could not tell it lost
    cmd_ready_low = 1;
    repeat (4)
      @(posedge dfi_clk);
    dfi_rst_n <= 0;
    dfi_in_reset = 1;
    dfi_reset_at = cycle;
    dfi_reset_dat = dcycle;
    sb.dram_reset();
    repeat (20)
      @(posedge dfi_clk);
    first = bt.ha(OP_READ, bt.line_at(1650, 'h2510));
    first.not_before = cycle + 1;
    @(posedge dfi_clk);
    dfi_rst_n <= 1;
    dfi_in_reset = 0;
    cmd_ready_low = 0;
    bt.wait_rsp(first);
    bt.expect_status(first, S_RETRY, "READ in the first cycle after the DRAM reset with the enable clear");
    drain_disabled_traffic(name, misses, refused, probes);
    bt.wait_quiet();

    first = bt.ha(OP_READ, bt.line_at(1651, 'h2511));
    expect_port_closed(name, first, 200);
    enable_slice();
    bt.wait_rsp(first);
    check_taken_at_enable(name, first);
    bt.expect_status(first, S_MISS, "READ offered while the port was closed");
    void'(bt.ha(OP_FILL, first.line));
    bt.wait_quiet();
    bt.apb_write(A_ERR_STATUS, 32'hF);
  endtask

  // presetn alone in traffic, then CTRL written before CARVE_BASE. The copy's enable falls and the base
  // stays, so the FILLs of misses taken before the reset write their frames inside the carve-out.
  task automatic apb_reset_then_ctrl_first();
    op_t misses [$];
    op_t fills [$];
    op_t refused [$];
    op_t late;
    bit [25:0] base;
    bit traffic_on;
    string name;
    name = "apb_reset_then_ctrl_first";
    case_name(name);
    base = sb.carve_core;
    bt.set_carve(base);
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.auto_fill = 0;
    hold_entries(1280, 4, 'h2800, misses);
    bt.auto_fill = 1;
    traffic_on = 1;
    fork
      begin
        repeat (600) begin
          @(posedge clk);
          bt.random_step(60);
        end
        traffic_on = 0;
      end
    join_none
    wait_clk(200);
    apb_reset_pulse();
    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled over the APB reset");
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after CTRL was written before CARVE_BASE");

    // refused requests go ahead of the FILLs, which keep the port open
    for (int i = 0; i < 4; i++)
      refused.push_back(bt.ha(OP_READ, bt.line_at(1290 + i, 'h2810)));
    foreach (misses[i])
      fills.push_back(bt.ha(OP_FILL, misses[i].line));
    foreach (refused[i]) begin
      bt.wait_rsp(refused[i]);
      bt.expect_status(refused[i], S_RETRY, "READ between the writes of CTRL and CARVE_BASE");
    end
    foreach (fills[i]) begin
      bt.wait_rsp(fills[i]);
      bt.expect_status(fills[i], S_FILL_DONE, "FILL between the writes of CTRL and CARVE_BASE");
      if (fills[i].m_cmds.size() == 0 || fills[i].m_cmds[0].address[39:14] != base)
        fail($sformatf("%s: the FILL's WRITE left carve-out %h: %s", name, base, fills[i].text()));
    end

    bt.set_carve(base);
    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled once CARVE_BASE was written");
    late = bt.ha(OP_READ, bt.line_at(1294, 'h2811));
    bt.wait_rsp(late);
    bt.expect_status(late, S_MISS, "READ after both writes");
    fills.delete();
    fills.push_back(bt.ha(OP_FILL, late.line));
    bt.wait_rsp(fills[0]);
    if (fills[0].m_cmds.size() == 0 || fills[0].m_cmds[0].address[39:14] != base)
      fail($sformatf("%s: the FILL's WRITE after both writes left carve-out %h", name, base));
    while (traffic_on)
      @(posedge clk);
    bt.wait_quiet();
  endtask

  // presetn alone, then rst_n alone, with no configuration write in between: the core reloads an
  // enable of 0, and the home-agent port stays closed until software writes CARVE_BASE and CTRL
  task automatic apb_reset_then_core_reset();
    op_t first;
    op_t probe;
    op_t fill;
    int commands;
    bit [25:0] base;
    string name;
    name = "apb_reset_then_core_reset";
    case_name(name);
    base = sb.carve_core ^ 26'h155_5555;
    bt.auto_fill = 1;
    repeat (300) begin
      @(posedge clk);
      bt.random_step(60);
    end
    bt.wait_quiet();
    apb_reset_pulse();
    repeat (70)
      @(posedge pclk);
    enter_core_reset();
    wait_clk(20);
    commands = sb.cmd_serial;
    first = bt.ha(OP_READ, bt.line_at(1300, 'h2900));
    probe = bt.prb(OP_INVALIDATE, bt.line_at(1301, 'h2901));
    first.not_before = cycle + 1;
    probe.not_before = cycle + 1;
    @(posedge clk);
    rst_n <= 1;
    bt.core_in_reset = 0;
    core_release_at = cycle;
    bt.wait_rsp(probe, 6000);
    bt.expect_status(probe, S_PRB_MISS, "probe in the first cycle after the core reset");
    sb.quiet_after_reset = 0;
    expect_port_closed(name, first, 300);
    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after the APB and core resets");
    bt.set_carve(base);
    expect_port_closed(name, first, 100);
    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after CARVE_BASE alone was written");
    if (sb.cmd_serial != commands)
      fail($sformatf("%s: %0d DRAM commands before the enable", name, sb.cmd_serial - commands));
    enable_slice();
    bt.wait_rsp(first);
    check_taken_at_enable(name, first);
    bt.expect_status(first, S_MISS, "READ that waited for CARVE_BASE and CTRL");
    fill = bt.ha(OP_FILL, first.line);
    bt.wait_rsp(fill);
    bt.expect_status(fill, S_FILL_DONE, "FILL after the enable");
    if (fill.m_cmds.size() == 0 || fill.m_cmds[0].address[39:14] != base)
      fail($sformatf("%s: the FILL's WRITE did not use the CARVE_BASE written after the reset, %h", name, base));
    bt.wait_quiet();
  endtask

  // presetn alone in traffic with the enable clear: the copy stays clear, the FILLs owed complete, and
  // the slice opens again once software writes CARVE_BASE and CTRL
  task automatic apb_reset_while_disabled();
    op_t misses [$];
    op_t refused [$];
    op_t probes [$];
    op_t late;
    bit [31:0] data;
    bit slverr;
    int waits;
    string name;
    name = "apb_reset_while_disabled";
    case_name(name);
    bt.auto_fill = 0;
    hold_entries(1320, 4, 'h2A00, misses);
    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
    bt.apb_write(A_CTRL, 0);
    disabled_traffic(1330, 'h2A20, 100, misses, refused, probes);
    apb_reset_pulse();
    bt.apb_access(0, A_ID, 0, data, slverr, waits);
    if (data != ID_VALUE || slverr)
      fail($sformatf("%s: APB read in the first cycle after the APB reset: data %h pslverr %0d", name, data, slverr));
    bt.apb_expect(A_CTRL, 0, '1, "CTRL after the APB reset with the enable clear");
    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled over the APB reset with the enable clear");
    disabled_traffic(1330, 'h2AF0, 100, misses, refused, probes);
    drain_disabled_traffic(name, misses, refused, probes);

    late = bt.ha(OP_READ, bt.line_at(1370, 'h2A10));
    expect_port_closed(name, late, 200);
    bt.set_carve(sb.carve_core);
    expect_port_closed(name, late, 50);
    enable_slice();
    bt.wait_rsp(late);
    check_taken_at_enable(name, late);
    bt.expect_status(late, S_MISS, "READ offered while the port was closed");
    void'(bt.ha(OP_FILL, late.line));
    bt.wait_quiet();
  endtask

  // R29: the link layer holds its answers until a home-agent READ is answered, and the READ waits on
  // the port of a disabled slice until software sets the enable
  task automatic link_hold_while_disabled();
    op_t read;
    op_t probe;
    bit [41:0] lines [$];
    string name;
    name = "link_hold_while_disabled";
    case_name(name);
    bt.auto_fill = 0;
    lines.push_back(bt.line_at(1860, 'h2C00));
    fill_lines(lines, 0);
    bt.apb_write(A_CTRL, 0);
    ll_rsp_pct = 0;
    probe = bt.prb(OP_SHARE, bt.line_at(1861, 'h2C01));
    read = bt.ha(OP_READ, lines[0]);
    expect_port_closed(name, read, 300);
    if (!probe.taken || probe.rsp_seen || ll_rsp_valid !== 1'b1)
      fail($sformatf("%s setup: the probe's answer is not waiting on the held port", name));
    enable_slice();
    bt.wait_rsp(read, 2000);
    check_taken_at_enable(name, read);
    check_answer(name, read, read.t_taken, "its handshake", 40 + 8 + dram_lat_max, $realtime);
    bt.expect_status(read, S_HIT, "READ taken once the enable was set");
    if (probe.rsp_seen)
      fail($sformatf("%s: probe answered while ll_rsp_ready was held", name));
    ll_rsp_pct = 100;
    bt.wait_rsp(probe);
    bt.expect_status(probe, S_PRB_MISS, "probe answer held by the link layer");
    bt.wait_quiet();
  endtask

  // R30: READ A misses and a SHARE of A waits for its FILL when the enable is cleared. A later READ A is
  // refused, and the home agent still sends FILL A, which completes and lets the probe be answered.
  task automatic fill_after_refusal_while_disabled();
    op_t miss;
    op_t probe;
    op_t refused;
    op_t fill;
    op_t again;
    bit [41:0] line;
    string name;
    name = "fill_after_refusal_while_disabled";
    case_name(name);
    bt.auto_fill = 0;
    line = bt.line_at(1870, 'h2D00);
    miss = bt.ha(OP_READ, line);
    bt.wait_rsp(miss);
    bt.expect_status(miss, S_MISS, "READ before the enable is cleared");
    probe = bt.prb(OP_SHARE, line);
    bt.wait_taken(probe);
    bt.apb_write(A_CTRL, 0);
    refused = bt.ha(OP_READ, line);
    bt.wait_rsp(refused);
    bt.expect_status(refused, S_RETRY, "READ of the line taken while the slice is disabled");
    if (probe.rsp_seen)
      fail($sformatf("%s: probe answered before the FILL of its line", name));
    fill = bt.ha(OP_FILL, line);
    bt.wait_rsp(fill);
    bt.wait_rsp(probe);
    bt.expect_status(fill, S_FILL_DONE, "FILL sent after the refusal");
    bt.expect_status(probe, S_PRB_CLEAN, "probe that waited for the FILL");
    again = bt.ha(OP_READ, line, "sent again");
    expect_port_closed(name, again, 200);
    enable_slice();
    bt.wait_rsp(again);
    bt.expect_status(again, S_HIT, "refused READ sent again after the enable");
    bt.wait_quiet();
  endtask

  // requests in flight are dropped without a response
  task automatic enter_core_reset();
    @(posedge clk);
    rst_n <= 0;
    #0.01;
    bt.core_in_reset = 1;
    core_reset_at = cycle;
    bt.auto_fill = 0;
    flush_requests = 1;
    bt.drop_all();
    wait_clk(4);
    flush_requests = 0;
    sb.core_reset();
    sb.quiet_after_reset = 1;
    expect_silence = 1;
  endtask

  task automatic leave_core_reset(input int set);
    op_t first;
    op_t probe;
    first = bt.ha(OP_READ, bt.line_at(set, 'hE10));
    probe = bt.prb(OP_INVALIDATE, bt.line_at(set + 1, 'hE11));
    first.not_before = cycle + 1;
    probe.not_before = cycle + 1;
    @(posedge clk);
    rst_n <= 1;
    bt.core_in_reset = 0;
    core_release_at = cycle;
    bt.wait_rsp(first, 6000);
    bt.wait_rsp(probe, 6000);
    bt.expect_status(first, S_MISS, "access in the first cycle after the core reset");
    bt.expect_status(probe, S_PRB_MISS, "probe in the first cycle after the core reset");
    if (first.taken && first.c_taken < core_release_at + 2048)
      fail($sformatf("request taken %0d cycles after the core reset, before the sweep ended",
                     first.c_taken - core_release_at));
    sb.quiet_after_reset = 0;
    bt.apb_expect(A_READ_MISSES, 1, '1, "READ_MISSES cleared by the core reset");
    bt.set_carve(sb.carve_core ^ 26'h2AA_AAAA);
    first = bt.ha(OP_FILL, bt.line_at(set, 'hE10));
    bt.wait_rsp(first);
    first = bt.ha(OP_READ, bt.line_at(set, 'hE10));
    bt.wait_rsp(first);
    bt.expect_status(first, S_HIT, "READ after the core reset");
  endtask

  // With test_mode high the reset pin acts at the next edge without its synchronizer. The pin then
  // stays low while test_mode falls, so the domain stays in reset and leaves it the usual way.
  task automatic test_mode_core_reset();
    case_name("r5_core_reset_test_mode");
    wait_clk(20);
    if (ha_req_ready !== 1'b1 || ll_prb_ready !== 1'b1)
      fail("test-mode core reset: request ports not ready while idle");
    @(posedge clk);
    test_mode <= 1;
    wait_clk(4);
    rst_n <= 0;
    #0.01;
    bt.core_in_reset = 1;
    core_reset_at = cycle;
    bt.auto_fill = 0;
    bt.drop_all();
    sb.core_reset();
    sb.quiet_after_reset = 1;
    expect_silence = 1;
    @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      @(posedge clk);
      if (ha_req_ready !== 1'b0 || ll_prb_ready !== 1'b0 || ha_rsp_valid !== 1'b0 || ll_rsp_valid !== 1'b0)
        fail($sformatf("test-mode core reset: %0d cycles after the first edge with rst_n low, ha_req_ready %b ll_prb_ready %b ha_rsp_valid %b ll_rsp_valid %b",
                       i + 1, ha_req_ready, ll_prb_ready, ha_rsp_valid, ll_rsp_valid));
    end
    test_mode <= 0;
    wait_clk(8);
    leave_core_reset(830);
    bt.wait_quiet();
  endtask

  // core reset alone, with three commands waiting at the DRAM port
  task automatic test_reset_core();
    bit [41:0] lines [$];
    op_t hits [$];
    probe_before_enable();
    test_mode_core_reset();
    for (int k = 0; k < 6; k++)
      lines.push_back(bt.line_at(800 + k, 'hE00));
    fill_lines(lines, 0);
    case_name("r5_core_reset_traffic");
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 60;
    bt.pool_sets = '{900, 901, 902, 903, 904, 905, 906, 907};
    bt.pool_tags = 4;
    bt.mix_read = 70;
    bt.mix_wb = 20;
    bt.mix_bad = 0;
    bt.mix_probe = 0;
    bt.mix_chain = 10;
    cmd_ready_pct = 70;
    repeat (400) begin
      @(posedge clk);
      bt.random_step(60);
    end
    case_name("r5_core_reset_with_three_commands_waiting");
    dram_lat_min = 150;
    dram_lat_max = 250;
    repeat (100) begin
      @(posedge clk);
      bt.random_step(60);
    end
    cmd_ready_low = 1;
    wait_clk(20);
    for (int k = 0; k < 3; k++)
      hits.push_back(bt.ha(OP_READ, lines[k]));

    // A line of the random traffic held after its RETRY waits for answers that
    // the blocked DRAM port withholds, so only the three READs are waited for.
    for (int waited = 0; waited < 300; waited++) begin
      bit queued;
      queued = 0;
      foreach (bt.ha_fifo[i])
        foreach (hits[k])
          if (bt.ha_fifo[i] == hits[k])
            queued = 1;
      if (!queued)
        break;
      @(posedge clk);
    end
    wait_clk(30);
    if (dc_cmd_valid !== 1'b1)
      fail("r5: no command waiting at the DRAM port before the reset");
    enter_core_reset();
    wait_clk(8);
    cmd_ready_low = 0;
    wait_clk(150);
    if (cpl_in_reset == 0)
      fail("r5: no completion of an earlier command arrived during the core reset");
    leave_core_reset(810);
    case_name("r5_core_reset_traffic_after");
    bt.auto_fill = 1;
    repeat (400) begin
      @(posedge clk);
      bt.random_step(60);
    end

    // a second reset while completions stream in
    case_name("r5_core_reset_with_completions_streaming");
    dram_lat_min = 5;
    dram_lat_max = 25;
    repeat (300) begin
      @(posedge clk);
      bt.random_step(80);
    end
    while (!cpl_busy)
      @(posedge dfi_clk);
    cpl_in_reset = 0;
    enter_core_reset();
    wait_clk(60);
    leave_core_reset(820);

    // A reset that lasts one edge, placed a few cycles after a completion transfer, so that the core
    // may be taking that completion at the edge. Response and command ready are held low around the
    // edge to keep every transfer away from it.
    for (int k = 0; k < 4; k++) begin
      case_name($sformatf("r5_core_reset_one_edge_%0d_cycles_after_completion", 2 + k));
      bt.auto_fill = 1;
      dram_lat_min = 5;
      dram_lat_max = 25;
      repeat (200) begin
        @(posedge clk);
        bt.random_step(80);
      end
      do
        @(posedge dfi_clk);
      while (!(dc_cpl_valid === 1'b1 && dc_cpl_ready === 1'b1));
      test_mode <= 1;
      cmd_ready_low = 1;
      ha_rsp_pct = 0;
      ll_rsp_pct = 0;
      flush_requests = 1;
      wait_clk(1 + k);
      rst_n <= 0;
      #0.01;
      bt.core_in_reset = 1;
      core_reset_at = cycle;
      bt.auto_fill = 0;
      bt.drop_all();
      sb.core_reset();
      sb.quiet_after_reset = 1;
      expect_silence = 1;
      @(posedge clk);
      rst_n <= 1;
      wait_clk(12);
      flush_requests = 0;
      cmd_ready_low = 0;
      ha_rsp_pct = 100;
      ll_rsp_pct = 100;
      wait_clk(40);
      test_mode <= 0;
      wait_clk(2);
      enter_core_reset();
      wait_clk(20);
      leave_core_reset(840 + 2 * k);
    end

    core_reset_keeps_configuration(0);
    core_reset_keeps_configuration(1);
    core_reset_keeps_configuration(2);
    enable_cleared_in_traffic();
    enable_write_race();
    core_reset_while_disabled();

    bt.auto_fill = 1;
    repeat (300) begin
      @(posedge clk);
      bt.random_step(60);
    end
    bt.wait_quiet();
    $display("case r5_core_reset: %0d commands sent within %0d dfi_clk cycles after rst_n fell", window_commands,
             CORE_RESET_COMMAND_CYCLES);
    bt.check_counters("core reset");
  endtask

  // rst_n alone after CARVE_BASE was written: the core takes the register again, and its request
  // ports open only once it has, so they stay shut while pclk is stopped (hold 1) or presetn is low
  // (hold 2). An APB reset clears the register and the enable, so after it the home-agent port waits
  // for software to write CARVE_BASE and CTRL again.
  task automatic core_reset_keeps_configuration(input int hold);
    bit [25:0] base;
    bit [41:0] line;
    op_t wb;
    op_t rd;
    string name;
    name = hold == 0 ? "core_reset_keeps_carve_base" : hold == 1 ? "core_reset_ports_wait_for_pclk" :
           "core_reset_ports_wait_for_presetn";
    case_name(name);
    base = 26'h1A5_5A00 + 26'(hold);
    bt.set_carve(base);
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 60;
    repeat (200) begin
      @(posedge clk);
      bt.random_step(60);
    end
    bt.wait_quiet();

    if (hold == 2) begin
      @(posedge pclk);
      presetn <= 0;
      apb_in_reset = 1;
      sb.apb_reset();
      repeat (4)
        @(posedge pclk);
    end
    if (hold == 1) begin
      @(posedge pclk);
      pclk_run = 0;
    end
    enter_core_reset();
    wait_clk(20);
    line = bt.line_at(850 + hold, 'hE20);
    wb = bt.ha(OP_WRITEBACK, line);
    rd = bt.ha(OP_READ, line);
    wb.not_before = cycle + 1;
    @(posedge clk);
    rst_n <= 1;
    bt.core_in_reset = 0;
    core_release_at = cycle;
    if (hold != 0) begin
      for (int i = 0; i < 2600; i++) begin
        @(posedge clk);
        if (ha_req_ready === 1'b1 || ll_prb_ready === 1'b1) begin
          fail($sformatf("%s: request port ready %0d cycles after the core reset while the configuration could not be copied",
                         name, i + 1));
          break;
        end
      end
      if (wb.taken)
        fail($sformatf("%s: WRITEBACK taken before the configuration could be copied", name));
      if (hold == 1) begin
        pclk_run = 1;
      end else begin
        presetn <= 1;
        apb_in_reset = 0;

        // the copy arrives with the enable clear, so only the probe port opens
        for (int i = 0; i < 1000 && ll_prb_ready !== 1'b1; i++)
          @(posedge clk);
        wait_clk(200);
        if (ll_prb_ready !== 1'b1)
          fail($sformatf("%s: probe port not ready after presetn rose", name));
        if (ha_req_ready === 1'b1 || wb.taken)
          fail($sformatf("%s: home-agent port open before CARVE_BASE and CTRL were written again", name));
        bt.set_carve(base);
        enable_slice();
      end
    end
    bt.wait_rsp(wb, 6000);
    bt.wait_rsp(rd, 6000);
    sb.quiet_after_reset = 0;
    bt.expect_status(wb, S_WB_DONE, "WRITEBACK miss, the first access after the core reset");
    bt.expect_status(rd, S_HIT, "READ hit after the WRITEBACK");
    if (wb.m_cmds.size() == 0 || wb.m_cmds[0].address[39:14] != sb.carve_apb)
      fail($sformatf("%s: the WRITEBACK's WRITE did not use CARVE_BASE %h", name, sb.carve_apb));
    if (rd.m_cmds.size() == 0 || rd.m_cmds[0].address[39:14] != sb.carve_apb)
      fail($sformatf("%s: the READ hit's command did not use CARVE_BASE %h", name, sb.carve_apb));
    bt.apb_expect(A_CARVE_BASE, {6'd0, sb.carve_apb}, '1, {name, ": CARVE_BASE after the core reset"});
    bt.wait_quiet();
  endtask

  task automatic test_mode_dram_reset();
    case_name("dram_reset_test_mode");
    repeat (20)
      @(posedge dfi_clk);
    if (dc_cpl_ready !== 1'b1)
      fail("test-mode DRAM reset: dc_cpl_ready low while idle");
    @(posedge dfi_clk);
    test_mode <= 1;
    repeat (4)
      @(posedge dfi_clk);
    dfi_rst_n <= 0;
    dfi_in_reset = 1;
    dfi_reset_at = cycle;
    dfi_reset_dat = dcycle;
    sb.dram_reset();
    @(posedge dfi_clk);
    for (int i = 0; i < 6; i++) begin
      @(posedge dfi_clk);
      if (dc_cpl_ready !== 1'b0 || dc_cmd_valid !== 1'b0)
        fail($sformatf("test-mode DRAM reset: %0d dfi_clk cycles after the first edge with dfi_rst_n low, dc_cpl_ready %b dc_cmd_valid %b",
                       i + 1, dc_cpl_ready, dc_cmd_valid));
    end
    test_mode <= 0;
    repeat (8)
      @(posedge dfi_clk);
    dfi_rst_n <= 1;
    dfi_in_reset = 0;
    wait_ready_after_reset();
  endtask

  // DRAM-side reset alone
  task automatic test_reset_dram();
    bit [41:0] lines [$];
    op_t hit;
    op_t evict;
    op_t clean_miss;
    op_t first;
    op_t a;
    test_mode_dram_reset();
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(1000, 'hF00 + w));
    fill_lines(lines, 1);
    lines.delete();
    lines.push_back(bt.line_at(1001, 'hF10));
    lines.push_back(bt.line_at(1002, 'hF20));
    fill_lines(lines, 0);
    case_name("dram_reset_traffic");
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 60;
    bt.pool_sets = '{1100, 1101, 1102, 1103, 1104, 1105};
    bt.pool_tags = 4;
    bt.mix_read = 80;
    bt.mix_wb = 0;
    bt.mix_bad = 0;
    bt.mix_probe = 0;
    bt.mix_chain = 0;
    repeat (300) begin
      @(posedge clk);
      bt.random_step(50);
    end
    bt.wait_quiet();
    bt.auto_fill = 0;

    case_name("dram_reset_with_reads_in_flight");
    hit = bt.ha(OP_READ, bt.line_at(1001, 'hF10));
    evict = bt.ha(OP_READ, bt.line_at(1000, 'hF80));
    clean_miss = bt.ha(OP_READ, bt.line_at(1003, 'hF30));
    bt.wait_rsp(evict);
    bt.wait_rsp(clean_miss);
    bt.expect_status(evict, S_MISS, "READ that evicts a DIRTY line");
    if (evict.rsp_seen && !evict.rsp[59])
      fail("dram reset case: the victim was not DIRTY");
    wait_clk(20);
    @(posedge dfi_clk);
    dfi_rst_n <= 0;
    dfi_in_reset = 1;
    dfi_reset_at = cycle;
    dfi_reset_dat = dcycle;
    sb.dram_reset();
    begin
      bit [31:0] status;
      repeat (3)
        @(posedge pclk);
      bt.apb_read(A_STATUS, status);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS %h: dram_ready set while the DRAM side is in reset", status));
    end
    repeat (20)
      @(posedge dfi_clk);
    first = bt.ha(OP_READ, bt.line_at(1002, 'hF20));
    first.not_before = cycle + 1;
    @(posedge dfi_clk);
    dfi_rst_n <= 1;
    dfi_in_reset = 0;
    bt.wait_rsp(hit);
    bt.wait_rsp(first);
    if (hit.rsp_seen && !(hit.rsp[3:0] == S_ERROR && hit.rsp[95:94] == 1) && hit.rsp[3:0] != S_HIT)
      fail($sformatf("READ hit in flight at the DRAM reset answered %s", describe_rsp(0, hit.rsp)));
    if (hit.rsp_seen && hit.rsp[3:0] == S_HIT)
      $display("note: the READ hit completed before the DRAM reset took effect");
    bt.expect_status(first, S_HIT, "access in the first cycle after the DRAM reset");
    repeat (30)
      @(posedge pclk);
    bt.apb_expect(A_ERR_STATUS, 32'h4, 32'h4, "ERR_STATUS data_loss after a lost victim read");
    a = bt.ha(OP_FILL, bt.line_at(1000, 'hF80));
    bt.wait_rsp(a);
    bt.expect_status(a, S_FILL_DONE, "FILL after the DRAM reset");
    a = bt.ha(OP_FILL, bt.line_at(1003, 'hF30));
    bt.wait_rsp(a);
    bt.expect_status(a, S_FILL_DONE, "FILL of a clean miss after the DRAM reset");
    a = bt.ha(OP_READ, bt.line_at(1000, 'hF80));
    bt.wait_rsp(a);
    bt.expect_status(a, S_HIT, "READ of the filled line");
    bt.apb_write(A_ERR_STATUS, 32'hF);
    case_name("dram_reset_traffic_after");
    bt.auto_fill = 1;
    repeat (300) begin
      @(posedge clk);
      bt.random_step(50);
    end
    bt.wait_quiet();
    dram_reset_while_disabled();
    bt.check_counters("dram reset");
    one_edge_core_reset_during_repairs(12);
    one_edge_core_reset_during_repairs(24);
    bt.check_counters("one-edge core reset");
  endtask

  // A one-edge core reset while the entries lost with the DRAM side still retire one per cycle, so
  // that the core may take a repair at that edge. Nothing of the dropped requests may leave after it,
  // and the entry count must come back to zero.
  task automatic one_edge_core_reset_during_repairs(input int offset);
    bit [41:0] lines [$];
    int n;
    case_name($sformatf("one_edge_core_reset_%0d_cycles_into_dram_reset", offset));
    for (int i = 0; i < 32; i++)
      lines.push_back(bt.line_at(1500 + i, 'h1C00 + offset));
    fill_lines(lines, 0);
    dram_hold = 1;
    foreach (lines[i])
      void'(bt.ha(OP_READ, lines[i]));
    n = 0;
    while (dram_q.size() < 32 && n < 4000) begin
      @(posedge clk);
      n++;
    end
    if (dram_q.size() < 32)
      fail($sformatf("one-edge core reset case: %0d of 32 READs reached the DRAM controller", dram_q.size()));

    @(posedge dfi_clk);
    dfi_rst_n <= 0;
    dfi_in_reset = 1;
    dfi_reset_at = cycle;
    dfi_reset_dat = dcycle;
    sb.dram_reset();
    dram_hold = 0;
    test_mode <= 1;
    flush_requests = 1;
    wait_clk(offset - 2);
    ha_rsp_pct = 0;
    ll_rsp_pct = 0;
    wait_clk(2);
    rst_n <= 0;
    #0.01;
    bt.core_in_reset = 1;
    core_reset_at = cycle;
    bt.auto_fill = 0;
    bt.drop_all();
    sb.core_reset();
    sb.quiet_after_reset = 1;
    expect_silence = 1;
    @(posedge clk);
    rst_n <= 1;
    wait_clk(12);
    flush_requests = 0;
    ha_rsp_pct = 100;
    ll_rsp_pct = 100;
    wait_clk(40);
    test_mode <= 0;
    repeat (8)
      @(posedge dfi_clk);
    dfi_rst_n <= 1;
    dfi_in_reset = 0;
    wait_clk(2);
    enter_core_reset();
    wait_clk(20);
    leave_core_reset(1540 + offset);
    bt.wait_quiet();
  endtask

  // APB reset alone, register map
  task automatic test_reset_apb();
    bit [31:0] hits0;
    bit [31:0] value;
    bit [31:0] data;
    bit slverr;
    int waits;
    case_name("apb_register_map");
    bt.apb_expect(A_CTRL, CTRL_ENABLE, '1, "CTRL after the power-up writes");
    bt.apb_expect(A_INJECT, 0, '1, "INJECT reset value");
    bt.apb_expect(A_ERR_STATUS, 0, '1, "ERR_STATUS reset value");
    bt.apb_expect(A_ERR_LOG, 0, '1, "ERR_LOG reset value");
    bt.apb_write(A_CTRL, 32'hFFFF_FFFF);
    bt.apb_expect(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE, '1, "CTRL holds irq_enable and enable alone");
    bt.apb_write(A_CTRL, CTRL_ENABLE);
    bt.apb_write(A_INJECT, 32'h7FFF_FF80);
    bt.apb_expect(A_INJECT, 0, '1, "INJECT unused bits");
    bt.apb_write(A_INJECT, 0);
    bt.apb_access(1, A_ID, 0, data, slverr, waits);
    bt.apb_expect(A_ID, ID_VALUE, '1, "ID is read-only");
    bt.apb_unmapped(12'h01C);
    bt.apb_unmapped(12'h044);
    bt.apb_unmapped(12'h800);
    bt.apb_unmapped(12'hFFC);
    bt.apb_write(A_CARVE_BASE, 32'hFC00_0000 | {6'd0, sb.carve_core});
    bt.apb_expect(A_CARVE_BASE, {6'd0, sb.carve_core}, '1, "CARVE_BASE bits 31:26");

    // the access phase of an ID read meets the first pclk edge with presetn low
    case_name("apb_reset_test_mode");
    begin
      apb_req_t r;
      bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
      @(posedge pclk);
      test_mode <= 1;
      repeat (2)
        @(posedge pclk);
      r = new();
      r.addr = A_ID;
      bt.apb_q.push_back(r);
      do begin
        @(posedge pclk);
        #0.1;
      end while (apb_phase != 2);
      presetn <= 0;
      apb_in_reset = 1;
      sb.apb_reset();
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        fail("test-mode APB reset: apb_pready high at the first pclk edge with presetn low");
      repeat (3) begin
        @(posedge pclk);
        if (apb_pready !== 1'b0)
          fail("test-mode APB reset: apb_pready high while presetn is low");
      end
      if (r.done && !r.dropped)
        fail("test-mode APB reset: the ID read completed during the reset");
      test_mode <= 0;
      repeat (4)
        @(posedge pclk);
      presetn <= 1;
      apb_in_reset = 0;
      bt.apb_access(0, A_ID, 0, data, slverr, waits);
      if (data != ID_VALUE || slverr)
        fail($sformatf("APB read after the test-mode APB reset: data %h pslverr %0d", data, slverr));
      bt.apb_expect(A_CTRL, 0, '1, "CTRL after the test-mode APB reset");
      bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE after the test-mode APB reset");
      bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after the test-mode APB reset");
    end

    case_name("apb_reset_during_traffic");
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 60;
    bt.pool_sets = '{1200, 1201, 1202, 1203, 1204, 1205};
    bt.pool_tags = 5;
    bt.mix_read = 70;
    bt.mix_wb = 20;
    bt.mix_bad = 0;
    bt.mix_probe = 10;
    bt.mix_chain = 10;
    bt.set_carve(sb.carve_core);
    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    fork
      repeat (1500) begin
        @(posedge clk);
        bt.random_step(60);
      end
    join_none
    wait_clk(500);
    bt.apb_read(A_READ_HITS, hits0);

    // a core register read is under way when the APB reset arrives
    begin
      apb_req_t r;
      r = new();
      r.addr = A_READ_MISSES;
      bt.apb_q.push_back(r);
      while (apb_phase != 2)
        @(posedge pclk);
      presetn <= 0;
      apb_in_reset = 1;
      sb.apb_reset();
      repeat (4)
        @(posedge pclk);
      presetn <= 1;
      apb_in_reset = 0;
    end

    // an access in the first pclk cycle after the reset
    bt.apb_access(0, A_ID, 0, data, slverr, waits);
    if (data != ID_VALUE || slverr)
      fail($sformatf("APB read in the first cycle after the APB reset: data %h pslverr %0d", data, slverr));
    bt.apb_expect(A_CTRL, 0, '1, "CTRL after the APB reset");
    bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE after the APB reset");
    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after the APB reset");
    bt.apb_expect(A_ERR_STATUS, 0, '1, "ERR_STATUS after the APB reset");
    bt.apb_read(A_READ_HITS, value);
    if (value < hits0)
      fail($sformatf("READ_HITS fell from %0d to %0d over the APB reset", hits0, value));
    wait_clk(1200);
    bt.wait_quiet();
    apb_reset_then_ctrl_first();
    apb_reset_then_core_reset();
    apb_reset_while_disabled();
    bt.check_counters("apb reset");
  endtask

  bit probe_stream;
  int probes_sent;

  task automatic probe_flood();
    while (probe_stream) begin
      @(posedge clk);
      while (bt.prb_fifo.size() < 3) begin
        void'(bt.prb(probes_sent % 2 == 0 ? OP_SHARE : OP_INVALIDATE,
                     bt.line_at(1800 + probes_sent % 40, 'h1300 + probes_sent)));
        probes_sent++;
      end
    end
  endtask

  function automatic real command_latency(op_t a);
    if (a.m_cmds.size() == 0)
      return 0.0;
    return (a.m_cmds[0].t_valid - a.t_taken) / clk_period;
  endfunction

  // A READ hit offered offset cycles after the release of a held FILL or WRITEBACK completion,
  // whose tag write may take the lookup stage ahead of it.
  task automatic hit_behind_tag_write(input bit [41:0] line, input bit [41:0] hit_line, input bit writeback,
                                      input int offset, output real lat);
    op_t a;
    op_t h;
    cmd_t c;
    int set;
    int way;
    lat = 0.0;
    set = line_set(line);
    if (writeback) begin
      way = sb.tail_of(set).hit_way(line_tag(line));
      if (way < 0) begin
        fail($sformatf("hit behind a tag write: %h is not present for its WRITEBACK", line));
        return;
      end
      dram_hold_frame[8 * set + way] = 1;
      a = bt.ha(OP_WRITEBACK, line);
    end else begin
      a = bt.ha(OP_READ, line);
      bt.wait_rsp(a);
      if (!a.rsp_seen || a.rsp[3:0] != S_MISS) begin
        fail($sformatf("hit behind a tag write: READ of %h answered %s, not MISS", line, describe_rsp(0, a.rsp)));
        return;
      end
      way = a.rsp[56:54];
      dram_hold_frame[8 * set + way] = 1;
      a = bt.ha(OP_FILL, line);
    end
    wait_command(set, way, 1, c);
    wait_clk(dram_lat_max + 4);
    @(posedge clk);
    h = bt.ha(OP_READ, hit_line);
    h.not_before = cycle + offset;
    dram_hold_frame.delete(8 * set + way);
    bt.wait_rsp(h);
    bt.wait_rsp(a);
    bt.expect_status(h, S_HIT, "READ hit behind a tag write");
    lat = command_latency(h);
    bt.wait_quiet();
  endtask

  // READ hit to DRAM command latency over dfi_clk phases, for every kind of hit that the bound covers
  localparam real HIT_COMMAND_LIMIT = 8.0;
  localparam int HIT_KINDS = 8;

  string hit_kind_name [HIT_KINDS] = '{"idle", "behind a probe stream", "behind a tag write", "behind an owner replay",
                                      "with miss commands waiting", "corrected in its own way", "corrected in another way",
                                      "behind a command that waited for ready"};
  real hit_kind_worst [HIT_KINDS];
  int hit_kind_count [HIT_KINDS];
  int hit_kind_delayed [HIT_KINDS];
  real hit_worst;
  int hit_worst_ps;
  real phase_idle;

  function automatic void hit_latency(int kind, int ps, op_t a);
    real lat;
    if (!a.rsp_seen || a.rsp[3:0] != S_HIT || a.m_cmds.size() == 0) begin
      fail($sformatf("r6: READ %s at phase %0d ps was not a hit with a DRAM command: %s", hit_kind_name[kind], ps,
                     a.rsp_seen ? describe_rsp(0, a.rsp) : "no answer"));
      return;
    end
    lat = command_latency(a);
    hit_kind_count[kind]++;
    if (lat > hit_kind_worst[kind])
      hit_kind_worst[kind] = lat;
    if (kind != 0 && lat > phase_idle + 0.5)
      hit_kind_delayed[kind]++;
    if (lat > hit_worst) begin
      hit_worst = lat;
      hit_worst_ps = ps;
    end
    if (lat > HIT_COMMAND_LIMIT)
      fail($sformatf("r6: READ hit %s at phase %0d ps raised dc_cmd_valid %0.2f cycles after its handshake, more than %0.1f",
                     hit_kind_name[kind], ps, lat, HIT_COMMAND_LIMIT));
  endfunction

  // A READ hit waits in the deferred queue behind a READ hit whose completion is held, and the
  // measured hit is offered offset cycles after the release, so that the waiter's replay reaches the
  // lookup stage around it.
  task automatic hit_behind_replay(input bit [41:0] line, input bit [41:0] hit_line, input int offset, output op_t h);
    op_t first;
    op_t waiter;
    cmd_t c;
    int set;
    int way;
    set = line_set(line);
    way = sb.tail_of(set).hit_way(line_tag(line));
    h = null;
    if (way < 0) begin
      fail($sformatf("hit behind a replay: %h is not present", line));
      return;
    end
    dram_hold_frame[8 * set + way] = 1;
    first = bt.ha(OP_READ, line);
    waiter = bt.ha(OP_READ, line);
    wait_command(set, way, 0, c);
    bt.wait_taken(waiter);
    wait_clk(dram_lat_max + 4);
    @(posedge clk);
    h = bt.ha(OP_READ, hit_line);
    h.not_before = cycle + offset;
    dram_hold_frame.delete(8 * set + way);
    bt.wait_rsp(h);
    bt.wait_rsp(waiter);
    bt.expect_status(waiter, S_HIT, "replayed READ");
    bt.wait_quiet();
  endtask

  // Two WRITEBACK misses into sets of DIRTY lines, each taken one cycle after the other, then
  // gap - 1 cycles later three READ hits back to back. Each miss sends a victim READ and then a WRITE
  // through the command queue, so miss commands wait for the crossing as the hits' commands arrive.
  task automatic hits_behind_miss_commands(input int ps, input int round, ref bit [41:0] lines [$], ref int k,
                                           inout int dirty_victims, inout int back_to_back);
    op_t m [2];
    op_t h [3];
    op_t prior;
    int n;
    for (int gap = 1; gap <= 4; gap++) begin
      n = 8 * round + 2 * (gap - 1);
      for (int i = 0; i < 2; i++)
        m[i] = bt.ha(OP_WRITEBACK, bt.line_at(1450 + (n + i) % 24, 'h2000 + n + i));
      for (int i = 0; i < 3; i++) begin
        h[i] = bt.ha(OP_READ, lines[k % 30]);
        k++;
      end
      h[0].not_before = cycle + gap + 1;
      bt.wait_quiet();
      foreach (m[i])
        if (m[i].rsp_seen && m[i].rsp[3:0] == S_WB_DONE && m[i].rsp[59])
          dirty_victims++;
      prior = m[1];
      for (int i = 0; i < 3; i++) begin
        hit_latency(4, ps, h[i]);
        if (command_latency(h[i]) > phase_idle + 0.5)
          $display("case r6_hit_with_miss_commands_waiting_phase_%0d_ps: hit %0d of 3, %0d cycles after the second miss, %0.2f cycles",
                   ps, i + 1, gap + i, command_latency(h[i]));
        if (prior.taken && h[i].c_taken == prior.c_taken + (i == 0 ? gap : 1))
          back_to_back++;
        prior = h[i];
      end
    end
  endtask

  // one of each kind of hit at the current phase
  task automatic latency_round(input int ps, input int round, ref bit [41:0] lines [$], ref bit [41:0] replay_lines [$],
                               ref int k, inout int dirty_victims, inout int back_to_back);
    op_t a;
    op_t h;
    bit [41:0] filled [$];
    real lat;
    dfi_phase = ps / 1000.0;
    wait_clk(30);
    a = bt.ha(OP_READ, lines[k % 30]);
    k++;
    bt.wait_rsp(a);
    phase_idle = command_latency(a);
    hit_latency(0, ps, a);

    // Probes that miss need no DRAM access and write no tag, and arrive every cycle.
    case_name($sformatf("r6_hit_behind_probe_stream_phase_%0d_ps", ps));
    probe_stream = 1;
    fork
      probe_flood();
    join_none
    wait_clk(20);
    for (int i = 0; i < 3; i++) begin
      a = bt.ha(OP_READ, lines[k % 30]);
      k++;
      bt.wait_rsp(a);
      hit_latency(1, ps, a);
      wait_clk(1 + i);
    end
    probe_stream = 0;
    bt.wait_quiet();

    // one new line per FILL, the same line again for a WRITEBACK hit while it is CLEAN
    case_name($sformatf("r6_hit_behind_tag_write_phase_%0d_ps", ps));
    for (int i = 0; i < 8; i++)
      filled.push_back(bt.line_at(1900 + round, 'h1400 + i));
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 2; offset < 10; offset++) begin
        hit_behind_tag_write(filled[offset - 2], lines[k % 30], kind == 1, offset, lat);
        k++;
        if (lat > HIT_COMMAND_LIMIT || lat > phase_idle + 0.5)
          $display("case r6_hit_behind_tag_write_phase_%0d_ps: %s completion, READ offered %0d cycles after its release, %0.2f cycles",
                   ps, kind == 1 ? "WRITEBACK" : "FILL", offset, lat);
        if (lat > hit_kind_worst[2])
          hit_kind_worst[2] = lat;
        hit_kind_count[2]++;
        if (lat > phase_idle + 0.5)
          hit_kind_delayed[2]++;
        if (lat > hit_worst) begin
          hit_worst = lat;
          hit_worst_ps = ps;
        end
        if (lat > HIT_COMMAND_LIMIT)
          fail($sformatf("r6: READ hit behind the tag write of a %s at phase %0d ps raised dc_cmd_valid %0.2f cycles after its handshake, more than %0.1f",
                         kind == 1 ? "WRITEBACK" : "FILL", ps, lat, HIT_COMMAND_LIMIT));
      end

    case_name($sformatf("r6_hit_behind_owner_replay_phase_%0d_ps", ps));
    for (int offset = 2; offset < 13; offset++) begin
      hit_behind_replay(replay_lines[offset % replay_lines.size()], lines[k % 30], offset, h);
      k++;
      if (h != null) begin
        hit_latency(3, ps, h);
        if (command_latency(h) > phase_idle + 0.5)
          $display("case r6_hit_behind_owner_replay_phase_%0d_ps: READ offered %0d cycles after the release, %0.2f cycles",
                   ps, offset, command_latency(h));
      end
    end

    case_name($sformatf("r6_hit_with_miss_commands_waiting_phase_%0d_ps", ps));
    hits_behind_miss_commands(ps, round, lines, k, dirty_victims, back_to_back);

    // single-bit errors written by INJECT before the sweep: one in the hit way, one in another way
    case_name($sformatf("r6_corrected_hit_phase_%0d_ps", ps));
    a = bt.ha(OP_READ, bt.line_at(1480 + 2 * round, 'h1600));
    bt.wait_rsp(a);
    hit_latency(5, ps, a);
    wait_clk(10);
    a = bt.ha(OP_READ, bt.line_at(1481 + 2 * round, 'h1600));
    bt.wait_rsp(a);
    hit_latency(6, ps, a);
    bt.wait_quiet();
    $display("case r6_hit_latency phase %0d ps: idle %0.2f cycles", ps, phase_idle);
  endtask

  // A stream of WRITEBACK misses keeps tag writes queued, and INJECT makes every written tag need a
  // correction at its next lookup. A probe to another set, sent alone, has its response room, a free
  // entry and a deferred slot from its first cycle at the head of its queue, so it counts as waiting
  // from then on. Its answer therefore comes later than an idle probe's by exactly the cycles from
  // the first cycle in which it lost the lookup stage to its lookup, which must not exceed
  // AGE_TURN_CYCLES. The stream writes at most eight lines into each of its sets, so no miss takes a
  // second entry for a victim, and at most 24 requests, 8 queued tag writes and the probe hold entries.
  localparam int AGE_TURN_CYCLES = 11;
  localparam int AGE_SETS = 128;

  bit age_stream;
  int age_sent;

  task automatic writeback_stream();
    while (age_stream && age_sent < 8 * AGE_SETS) begin
      if (bt.ha_fifo.size() < 2 && sb.outstanding() < 24) begin
        void'(bt.ha(OP_WRITEBACK, bt.line_at(1700 + age_sent % AGE_SETS, 'h4000 + age_sent / AGE_SETS)));
        age_sent++;
      end
      @(posedge clk);
    end
  endtask

  task automatic probes_behind_tag_writes();
    op_t p;
    real idle;
    real lat;
    real worst;
    int late;
    string name;
    name = "age_turn_probe_bound";
    case_name(name);
    dram_lat_min = 8;
    dram_lat_max = 8;
    sb.retry_free = 1;
    bt.auto_retry = 1;
    p = bt.prb(OP_SHARE, bt.line_at(1900, 'h4100));
    bt.wait_rsp(p);
    idle = (p.t_rsp - p.t_taken) / clk_period;
    bt.set_inject(1, 7'b0000100);
    age_stream = 1;
    age_sent = 0;
    fork
      writeback_stream();
    join_none
    wait_clk(100);
    worst = 0.0;
    late = 0;
    for (int n = 1; n < 120; n++) begin
      p = bt.prb(n % 2 == 0 ? OP_SHARE : OP_INVALIDATE, bt.line_at(1900 + n % 64, 'h4100 + n));
      bt.wait_rsp(p, 400);
      if (!p.rsp_seen)
        break;
      lat = (p.t_rsp - p.t_taken) / clk_period;
      if (lat > worst)
        worst = lat;
      if (lat > idle + 0.5)
        late++;
      if (lat > idle + AGE_TURN_CYCLES + 0.01)
        fail($sformatf("%s: %s answered %0.1f cycles after its handshake, more than %0.1f (idle %0.1f plus %0d)", name,
                       p.text(), lat, idle + AGE_TURN_CYCLES, idle, AGE_TURN_CYCLES));
      wait_clk(3);
    end
    age_stream = 0;
    bt.wait_quiet();
    bt.set_inject(0, 0);
    $display("case %s: idle probe %0.1f cycles, worst %0.1f over 119 probes, %0d of them delayed, %0d WRITEBACKs sent",
             name, idle, worst, late, age_sent);
    if (late == 0)
      fail($sformatf("%s: no probe was delayed by the tag writes, so the age turn was not reached", name));
    sb.retry_free = 0;
    bt.auto_retry = 0;
  endtask

  // A READ hit written behind a command that waits for dc_cmd_ready. With ready high from some
  // cycles before its handshake the hit is covered by the bound. With ready rising only after the
  // handshake it is not, and it stays out of hit_command_cycles.
  task automatic hit_behind_waiting_command(input int ps, ref bit [41:0] lines [$], ref int k);
    op_t first;
    op_t h;
    dfi_phase = ps / 1000.0;
    wait_clk(30);
    for (int gap = -4; gap <= 6; gap++) begin
      if (gap >= -1 && gap <= 0)
        continue;
      cmd_ready_low = 1;
      wait_clk(4);
      first = bt.ha(OP_READ, lines[k % lines.size()]);
      k++;
      for (int n = 0; n < 20 && dc_cmd_valid !== 1'b1; n++)
        @(posedge clk);
      if (dc_cmd_valid !== 1'b1)
        fail("r6: no command waited for dc_cmd_ready");
      wait_clk(4);
      if (gap < 0) begin
        cmd_ready_low = 0;
        wait_clk(-gap - 1);
        h = bt.ha(OP_READ, lines[k % lines.size()]);
        k++;
        bt.wait_rsp(h);
        hit_latency(7, ps, h);
      end else begin
        h = bt.ha(OP_READ, lines[k % lines.size()]);
        k++;
        bt.wait_taken(h);
        wait_clk(gap);
        cmd_ready_low = 0;
        bt.wait_rsp(h);
        bt.expect_status(h, S_HIT, "READ hit behind a command that waited");
        $display("case r6_hit_behind_waiting_command: ready rose %0d cycles after the handshake at %0d ps, command after %0.2f cycles, not bounded",
                 gap, ps, command_latency(h));
      end
      bt.wait_rsp(first);
      bt.wait_quiet();
    end
  endtask

  task automatic test_latency();
    bit [41:0] lines [$];
    bit [41:0] replay_lines [$];
    bit [41:0] setup [$];
    bit [31:0] corrected0;
    bit [31:0] corrected1;
    op_t a;
    op_t m;
    int phases [$];
    int waiting_phases [3];
    int k;
    int round;
    int dirty_victims;
    int back_to_back;
    int coarse_ps;
    for (int i = 0; i < 30; i++)
      lines.push_back(bt.line_at(1300 + i, 'h1100));
    fill_lines(lines, 0);
    for (int i = 0; i < 10; i++)
      replay_lines.push_back(bt.line_at(1340 + i, 'h1500));
    fill_lines(replay_lines, 0);
    for (int s = 0; s < 24; s++) begin
      setup.delete();
      for (int w = 0; w < 8; w++)
        setup.push_back(bt.line_at(1450 + s, 'h1A00 + w));
      fill_lines(setup, 1);
    end

    // Corrected hits read two CLEAN lines per set, after a WRITEBACK hit has written one bit
    // inverted into the read line in even sets and into the other line in odd sets. Batches of 16
    // keep clear of the pending-entry limit.
    for (int b = 0; b < 6; b++) begin
      setup.delete();
      for (int r = 16 * b; r < 16 * b + 16; r++) begin
        setup.push_back(bt.line_at(1480 + r, 'h1600));
        setup.push_back(bt.line_at(1480 + r, 'h1601));
      end
      fill_lines(setup, 0);
    end
    bt.set_inject(1, 7'b0001000);
    for (int b = 0; b < 6; b++) begin
      for (int r = 8 * b; r < 8 * b + 8; r++) begin
        void'(bt.ha(OP_WRITEBACK, bt.line_at(1480 + 2 * r, 'h1600)));
        void'(bt.ha(OP_WRITEBACK, bt.line_at(1481 + 2 * r, 'h1601)));
      end
      bt.wait_quiet();
    end
    bt.set_inject(0, 0);
    bt.apb_read(A_CORRECTED, corrected0);

    dram_lat_min = 8;
    dram_lat_max = 8;
    hit_worst = 0;
    hit_worst_ps = 0;
    for (int i = 0; i < HIT_KINDS; i++) begin
      hit_kind_worst[i] = 0;
      hit_kind_count[i] = 0;
      hit_kind_delayed[i] = 0;
    end
    probes_sent = 0;
    k = 0;
    dirty_victims = 0;
    back_to_back = 0;

    // 50 ps steps over the period, then 5 ps steps within 50 ps of the worst
    for (int ps = 0; ps <= 1250; ps += 50)
      phases.push_back(ps);
    round = 0;
    foreach (phases[i]) begin
      case_name($sformatf("r6_idle_hit_latency_phase_%0d_ps", phases[i]));
      latency_round(phases[i], round, lines, replay_lines, k, dirty_victims, back_to_back);
      round++;
    end
    coarse_ps = hit_worst_ps;
    for (int d = -45; d <= 45; d += 5)
      if (d != 0) begin
        int ps;
        ps = (coarse_ps + d + 1250) % 1250;
        case_name($sformatf("r6_fine_phase_%0d_ps", ps));
        latency_round(ps, round, lines, replay_lines, k, dirty_victims, back_to_back);
        round++;
      end
    bt.apb_read(A_CORRECTED, corrected1);
    for (int i = 0; i < HIT_KINDS; i++)
      $display("case r6_hit_latency: %0d hits %s, worst %0.2f cycles, %0d of them one cycle or more over the idle hit at their phase",
               hit_kind_count[i], hit_kind_name[i], hit_kind_worst[i], hit_kind_delayed[i]);
    $display("case r6_hit_latency: %0d WRITEBACK misses evicted a DIRTY line, %0d hits taken as timed behind them, CORRECTED rose by %0d",
             dirty_victims, back_to_back, corrected1 - corrected0);
    if (probes_sent < 100)
      fail("r6: the probe stream stalled");
    if (dirty_victims == 0 || back_to_back == 0)
      fail("r6: no hit was timed behind WRITEBACK misses with DIRTY victims");
    if (corrected1 - corrected0 < hit_kind_count[5] + hit_kind_count[6])
      fail($sformatf("r6: CORRECTED rose by %0d over %0d hits with a single-bit error", corrected1 - corrected0,
                     hit_kind_count[5] + hit_kind_count[6]));

    case_name($sformatf("r6_miss_ahead_of_hit_phase_%0d_ps", hit_worst_ps));
    dfi_phase = hit_worst_ps / 1000.0;
    wait_clk(30);
    m = bt.ha(OP_READ, bt.line_at(1400, 'h1200));
    a = bt.ha(OP_READ, lines[3]);
    bt.wait_rsp(a);
    bt.wait_rsp(m);
    if (a.m_cmds.size() != 0 && m.taken && a.c_taken == m.c_taken + 1) begin
      $display("case r6_miss_ahead_of_hit: %0.2f cycles", command_latency(a));
      hit_latency(4, hit_worst_ps, a);
    end else begin
      fail("r6: the miss and the hit were not taken in consecutive cycles");
    end
    void'(bt.ha(OP_FILL, bt.line_at(1400, 'h1200)));
    bt.wait_quiet();

    waiting_phases = '{0, 600, hit_worst_ps};
    foreach (waiting_phases[i]) begin
      case_name($sformatf("r6_hit_behind_waiting_command_phase_%0d_ps", waiting_phases[i]));
      hit_behind_waiting_command(waiting_phases[i], lines, k);
    end
    $display("case r6_hit_latency: %0d hits %s, worst %0.2f cycles", hit_kind_count[7], hit_kind_name[7],
             hit_kind_worst[7]);
    probes_behind_tag_writes();

    $display("FIGURE hit_command_cycles %0.2f", hit_worst);
    if (hit_worst > HIT_COMMAND_LIMIT)
      fail($sformatf("r6: hit_command_cycles %0.2f at phase %0d ps, more than %0.1f", hit_worst, hit_worst_ps,
                     HIT_COMMAND_LIMIT));
    bt.check_counters("latency");
  endtask

  // held response ports
  localparam int HOLD_CYCLES = 2000;
  localparam int ANSWER_CYCLES = 40;
  localparam int CPL_LOW_CYCLES = 32;
  localparam int HOLD_DRAM_CYCLES = 20;
  localparam int SHORT_HOLD_CYCLES = 600;

  bit cpl_watch = 0;
  int cpl_low_run = 0;
  int cpl_low_worst = 0;

  always @(posedge dfi_clk)
    if (cpl_watch && !dfi_in_reset) begin
      cpl_low_run = dc_cpl_ready !== 1'b1 ? cpl_low_run + 1 : 0;
      if (cpl_low_run > cpl_low_worst)
        cpl_low_worst = cpl_low_run;
    end

  task automatic watch_completions(input bit on);
    cpl_low_run = 0;
    if (on)
      cpl_low_worst = 0;
    cpl_watch = on;
  endtask

  function automatic void check_completions(string name);
    $display("case %s: dc_cpl_ready low for at most %0d dfi_clk cycles in a row during the hold", name, cpl_low_worst);
    if (cpl_low_worst > CPL_LOW_CYCLES)
      fail($sformatf("%s: dc_cpl_ready low for %0d dfi_clk cycles in a row while the other port's ready was held, more than %0d",
                     name, cpl_low_worst, CPL_LOW_CYCLES));
  endfunction

  // the answer to op must leave during the hold, at most limit cycles after the given time
  function automatic void check_answer(string name, op_t op, realtime from, string what, int limit, realtime hold_end);
    real cycles;
    if (!op.rsp_seen || op.t_rsp > hold_end) begin
      fail($sformatf("%s: %s not answered while the other port's ready was held (%s)", name, op.text(), what));
      return;
    end
    cycles = (op.t_rsp - from) / clk_period;
    if (cycles > limit)
      fail($sformatf("%s: %s answered %0.1f cycles after %s, more than %0d", name, op.text(), cycles, what, limit));
  endfunction

  function automatic realtime completed_at(op_t op, int index);
    if (op.m_cmds.size() <= index || !op.m_cmds[index].done)
      return -1.0;
    return op.m_cmds[index].t_done;
  endfunction

  // home-agent traffic during a hold: READ hits, now and then a READ, WRITEBACK, READ chain on one
  // line and a READ miss
  bit hold_traffic;
  int hold_sent;
  op_t hold_hits [$];

  task automatic hold_stream(input bit [41:0] lines [$], input int miss_set);
    int n;
    bit [41:0] line;
    n = 0;
    while (hold_traffic) begin
      line = lines[n % lines.size()];
      if (n % 5 == 4) begin
        void'(bt.ha(OP_READ, line, "chain"));
        void'(bt.ha(OP_WRITEBACK, line, "chain"));
        void'(bt.ha(OP_READ, line, "chain"));
        hold_sent += 3;
      end else if (n % 7 == 6) begin
        void'(bt.ha(OP_READ, bt.line_at(miss_set + n, 'h3F00)));
        hold_sent++;
      end else begin
        hold_hits.push_back(bt.ha(OP_READ, line));
        hold_sent++;
      end
      n++;
      wait_clk(16);
    end
  endtask

  // ha_rsp_ready low for HOLD_CYCLES: probes behind pending fills and behind DIRTY victim reads are
  // answered on the link layer, and the home agent goes on sending
  task automatic held_home_responses();
    bit [41:0] resident [$];
    bit [41:0] quiet [$];
    bit [41:0] lines [$];
    op_t misses [$];
    op_t victims [$];
    op_t fills [$];
    op_t behind_fill [$];
    op_t behind_victim [$];
    op_t late [$];
    op_t hits [$];
    realtime hold_end;
    longint start;
    int taken;
    string name;
    name = "held_ha_rsp_ready";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    sb.retry_free = 1;
    bt.auto_retry = 1;
    for (int i = 0; i < 24; i++)
      resident.push_back(bt.line_at(1000 + i, 'h3000));
    for (int i = 0; i < 8; i++)
      quiet.push_back(bt.line_at(1030 + i, 'h3000));
    fill_lines(resident, 0);
    fill_lines(quiet, 0);
    for (int k = 0; k < 4; k++) begin
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(1040 + k, 'h3100 + w));
      fill_lines(lines, 1);
    end

    // lines waiting for their fills, and misses whose DIRTY victim reads the DRAM model holds
    for (int k = 0; k < 4; k++)
      misses.push_back(bt.ha(OP_READ, bt.line_at(1050 + k, 'h3200)));
    foreach (misses[k]) begin
      bt.wait_rsp(misses[k]);
      bt.expect_status(misses[k], S_MISS, "READ that leaves its line waiting for a fill");
    end
    for (int k = 0; k < 4; k++) begin
      dram_hold_set[1040 + k] = 1;
      dram_hold_set[1050 + k] = 1;
      victims.push_back(bt.ha(OP_READ, bt.line_at(1040 + k, 'h31F0)));
      bt.wait_rsp(victims[k]);
      if (!victims[k].rsp_seen || victims[k].rsp[3:0] != S_MISS || !victims[k].rsp[59]) begin
        fail($sformatf("%s setup: READ did not evict a DIRTY line: %s", name, describe_rsp(0, victims[k].rsp)));
        dram_hold_set.delete();
        return;
      end
    end

    case_name(name);
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 30;
    ha_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + HOLD_CYCLES * clk_period;
    watch_completions(1);
    for (int k = 0; k < 4; k++) begin
      behind_fill.push_back(bt.prb(k % 2 == 0 ? OP_SHARE : OP_INVALIDATE, misses[k].line, "behind fill"));
      behind_victim.push_back(bt.prb(k % 2 == 0 ? OP_INVALIDATE : OP_SHARE,
                                     bt.line_at(1040 + k, victims[k].rsp[87:60]), "behind victim read"));
    end
    wait_clk(20);
    for (int k = 0; k < 4; k++)
      fills.push_back(bt.ha(OP_FILL, misses[k].line));
    hold_traffic = 1;
    hold_sent = 0;
    hold_hits.delete();
    fork
      hold_stream(resident, 1100);
    join_none

    // the DRAM model completes the held reads and writes once the response queue is full
    wait_clk(200);
    dram_hold_set.delete();
    for (int n = 0; n < 8; n++) begin
      wait_clk(200);
      late.push_back(bt.prb(n % 2 == 0 ? OP_SHARE : OP_INVALIDATE, quiet[n], "late in the hold"));
    end
    while (cycle < start + HOLD_CYCLES)
      @(posedge clk);
    hold_traffic = 0;
    watch_completions(0);
    hits = hold_hits;
    taken = 0;
    foreach (hits[i])
      taken += hits[i].taken;

    foreach (behind_fill[k])
      check_answer(name, behind_fill[k], completed_at(fills[k], 0), "the completion of its line's FILL WRITE",
                   ANSWER_CYCLES, hold_end);
    foreach (behind_victim[k])
      check_answer(name, behind_victim[k], completed_at(victims[k], 0), "the completion of its line's victim READ",
                   ANSWER_CYCLES, hold_end);
    foreach (late[n])
      check_answer(name, late[n], late[n].t_taken, "its handshake", ANSWER_CYCLES, hold_end);
    check_completions(name);
    $display("case %s: %0d home-agent requests sent during the hold, %0d of %0d READ hits taken", name, hold_sent,
             taken, hits.size());

    // every held answer arrives, in line order, once ready rises
    ha_rsp_pct = 100;
    foreach (victims[k])
      void'(bt.ha(OP_FILL, victims[k].line));
    bt.wait_quiet();
    foreach (fills[k])
      bt.expect_status(fills[k], S_FILL_DONE, "FILL whose FILL_DONE was held");
    foreach (behind_fill[k])
      bt.expect_status(behind_fill[k], S_PRB_CLEAN, "probe that waited for a fill");
    foreach (behind_victim[k])
      bt.expect_status(behind_victim[k], S_PRB_MISS, "probe that waited for a victim read");
    bt.auto_fill = 0;
    sb.retry_free = 0;
    bt.auto_retry = 0;
  endtask

  // ll_rsp_ready low for HOLD_CYCLES: READs and WRITEBACKs that wait behind probes of DIRTY lines are
  // answered on the home agent, and so are READ hits sent during the hold
  task automatic held_link_responses();
    bit [41:0] resident [$];
    bit [41:0] dirty [$];
    op_t probes [$];
    op_t behind [$];
    op_t flood [$];
    op_t hits [$];
    realtime hold_end;
    longint start;
    int limit;
    string name;
    name = "held_ll_rsp_ready";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    sb.retry_free = 1;
    bt.auto_retry = 1;
    for (int i = 0; i < 24; i++)
      resident.push_back(bt.line_at(1300 + i, 'h3400));
    fill_lines(resident, 0);
    for (int k = 0; k < 6; k++)
      dirty.push_back(bt.line_at(1330 + k, 'h3500));
    fill_lines(dirty, 1);

    case_name(name);
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 30;
    ll_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + HOLD_CYCLES * clk_period;
    watch_completions(1);

    // probes that read DIRTY lines, held in DRAM, and one request behind each
    for (int k = 0; k < 6; k++)
      dram_hold_set[1330 + k] = 1;
    for (int k = 0; k < 6; k++)
      probes.push_back(bt.prb(k % 2 == 0 ? OP_SHARE : OP_INVALIDATE, dirty[k]));
    wait_clk(20);
    for (int k = 0; k < 6; k++)
      behind.push_back(bt.ha(k < 4 ? OP_READ : OP_WRITEBACK, dirty[k], "behind a probe"));

    // probes that miss fill the link-layer response queue and go on through the hold
    for (int n = 0; n < 12; n++)
      flood.push_back(bt.prb(OP_INVALIDATE, bt.line_at(1400 + n, 'h3600)));
    hold_traffic = 1;
    hold_sent = 0;
    hold_hits.delete();
    fork
      hold_stream(resident, 1500);
      begin
        for (int n = 12; hold_traffic; n++) begin
          wait_clk(24);
          flood.push_back(bt.prb(OP_INVALIDATE, bt.line_at(1400 + n % 80, 'h3600 + n)));
        end
      end
    join_none
    wait_clk(200);
    dram_hold_set.delete();
    while (cycle < start + HOLD_CYCLES)
      @(posedge clk);
    hold_traffic = 0;
    watch_completions(0);
    hits = hold_hits;

    // a READ hit behind a probe: hand-over and lookup, its command, DRAM and the answer
    limit = 2 * ANSWER_CYCLES + 8 + HOLD_DRAM_CYCLES;
    foreach (behind[k])
      check_answer(name, behind[k], completed_at(probes[k], 0), "the completion of the probe's READ", limit, hold_end);
    limit = ANSWER_CYCLES + 8 + HOLD_DRAM_CYCLES;
    foreach (hits[i])
      if (hits[i].taken && hits[i].t_taken < hold_end - limit * clk_period)
        check_answer(name, hits[i], hits[i].t_taken, "its handshake", limit, hold_end);
    check_completions(name);
    $display("case %s: %0d home-agent requests sent during the hold, %0d probes offered", name, hold_sent, flood.size());

    ll_rsp_pct = 100;
    bt.wait_quiet();
    foreach (probes[k])
      bt.expect_status(probes[k], S_PRB_DIRTY, "probe of a DIRTY line whose answer was held");
    for (int k = 0; k < 4; k++)
      bt.expect_status(behind[k], k % 2 == 0 ? S_HIT : S_MISS, "READ behind a probe");
    bt.auto_fill = 0;
    sb.retry_free = 0;
    bt.auto_retry = 0;
  endtask

  // Two probes to one DIRTY line and a READ behind them while ll_rsp_ready is held, which is more
  // than a link layer that waits for that READ may have. Only the other lines' answers are due
  // during the hold, and the three answers of the line follow once ready rises.
  task automatic held_link_second_probe();
    bit [41:0] resident [$];
    bit [41:0] dirty [$];
    op_t first;
    op_t second;
    op_t read;
    op_t flood [$];
    op_t hits [$];
    realtime hold_end;
    longint start;
    int limit;
    string name;
    name = "held_ll_rsp_ready_second_probe";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    for (int i = 0; i < 16; i++)
      resident.push_back(bt.line_at(1340 + i, 'h3700));
    fill_lines(resident, 0);
    dirty.push_back(bt.line_at(1360, 'h3800));
    fill_lines(dirty, 1);

    case_name(name);
    sb.retry_free = 1;
    bt.auto_retry = 1;
    bt.auto_fill = 1;
    bt.fill_delay_min = 10;
    bt.fill_delay_max = 30;
    ll_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + SHORT_HOLD_CYCLES * clk_period;
    dram_hold_set[1360] = 1;
    first = bt.prb(OP_SHARE, dirty[0], "first probe");
    second = bt.prb(OP_INVALIDATE, dirty[0], "second probe");
    wait_clk(10);
    read = bt.ha(OP_READ, dirty[0], "behind two probes");
    for (int n = 0; n < 12; n++)
      flood.push_back(bt.prb(OP_INVALIDATE, bt.line_at(1370 + n, 'h3900)));
    hold_traffic = 1;
    hold_sent = 0;
    hold_hits.delete();
    fork
      hold_stream(resident, 1390);
    join_none
    wait_clk(100);
    dram_hold_set.delete();
    while (cycle < start + SHORT_HOLD_CYCLES)
      @(posedge clk);
    hold_traffic = 0;
    hits = hold_hits;
    limit = ANSWER_CYCLES + 8 + HOLD_DRAM_CYCLES;
    foreach (hits[i])
      if (hits[i].taken && hits[i].t_taken < hold_end - limit * clk_period)
        check_answer(name, hits[i], hits[i].t_taken, "its handshake", limit, hold_end);
    $display("case %s: the READ behind both probes was %0s during the hold", name,
             read.rsp_seen && read.t_rsp <= hold_end ? "answered" : "not answered");

    ll_rsp_pct = 100;
    bt.wait_quiet();
    bt.expect_status(first, S_PRB_DIRTY, "first probe of a DIRTY line");
    bt.expect_status(second, S_PRB_CLEAN, "second probe of the line");
    bt.expect_status(read, S_MISS, "READ behind two probes");
    if (first.rsp_seen && second.rsp_seen && second.t_rsp <= first.t_rsp)
      fail($sformatf("%s: the second probe was answered before the first", name));
    foreach (flood[n])
      bt.expect_status(flood[n], S_PRB_MISS, "probe that misses");
    bt.auto_fill = 0;
    sb.retry_free = 0;
    bt.auto_retry = 0;
  endtask

  // wait up to limit cycles for the first DRAM command of op
  task automatic wait_first_command(input op_t op, input int limit);
    for (int n = 0; n < limit && op.m_cmds.size() == 0; n++)
      @(posedge clk);
  endtask

  // wait up to limit cycles for the first DRAM command of every op to complete
  task automatic wait_completed(input op_t ops [$], input int limit);
    bit done;
    for (int n = 0; n < limit; n++) begin
      done = 1;
      foreach (ops[i])
        if (completed_at(ops[i], 0) < 0)
          done = 0;
      if (done)
        return;
      @(posedge clk);
    end
    fail($sformatf("%0d READ hits sent during a hold did not complete in %0d cycles", ops.size(), limit));
  endtask

  // ha_rsp_ready held after nine READ hits have gone to DRAM, so that eight HITs fill the home-agent
  // response queue and the ninth is kept by its entry. FILL A is looked up all the same and the
  // SHARE behind it is answered. Then two FILLs that find no waiting entry, and a valid FILL B
  // behind them, which must wait until the first ERROR can be queued.
  task automatic held_home_fills();
    bit [41:0] resident [$];
    op_t miss_a;
    op_t miss_b;
    op_t share_a;
    op_t fill_a;
    op_t fill_b;
    op_t hits [$];
    op_t stray [$];
    realtime hold_end;
    longint start;
    string name;
    name = "fill_under_held_ha_rsp_ready";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    for (int i = 0; i < 9; i++)
      resident.push_back(bt.line_at(1600 + i, 'h3A00));
    fill_lines(resident, 0);
    miss_a = bt.ha(OP_READ, bt.line_at(1620, 'h3B00));
    miss_b = bt.ha(OP_READ, bt.line_at(1621, 'h3B00));
    bt.wait_rsp(miss_a);
    bt.wait_rsp(miss_b);
    bt.expect_status(miss_a, S_MISS, "READ A before the hold");
    bt.expect_status(miss_b, S_MISS, "READ B before the hold");
    share_a = bt.prb(OP_SHARE, miss_a.line, "behind fill");
    wait_clk(10);

    case_name(name);
    ha_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + SHORT_HOLD_CYCLES * clk_period;
    foreach (resident[i])
      hits.push_back(bt.ha(OP_READ, resident[i]));
    wait_completed(hits, 300);
    wait_clk(20);
    fill_a = bt.ha(OP_FILL, miss_a.line);
    wait_first_command(fill_a, ANSWER_CYCLES);
    if (fill_a.m_cmds.size() == 0)
      fail($sformatf("%s: FILL A sent no WRITE within %0d cycles while the home-agent response queue was full", name,
                     ANSWER_CYCLES));
    for (int n = 0; n < 2 * ANSWER_CYCLES && !share_a.rsp_seen; n++)
      @(posedge clk);
    check_answer(name, share_a, completed_at(fill_a, 0), "the completion of its line's FILL WRITE", ANSWER_CYCLES,
                 hold_end);
    if (fill_a.rsp_seen)
      fail($sformatf("%s: FILL_DONE left while ha_rsp_ready was low", name));

    case_name("fill_error_register");
    stray.push_back(bt.ha(OP_FILL, bt.line_at(1630, 'h3C00), "no waiting entry"));
    stray.push_back(bt.ha(OP_FILL, bt.line_at(1631, 'h3C00), "no waiting entry"));
    fill_b = bt.ha(OP_FILL, miss_b.line);
    while (cycle < start + SHORT_HOLD_CYCLES)
      @(posedge clk);
    if (fill_b.m_cmds.size() != 0)
      fail("fill_error_register: FILL B was looked up while the first unexpected FILL's ERROR could not be queued");
    if (!stray[1].taken)
      fail("fill_error_register: the second unexpected FILL was not taken at the port during the hold");

    ha_rsp_pct = 100;
    bt.wait_quiet();
    foreach (hits[i])
      bt.expect_status(hits[i], S_HIT, "READ hit whose HIT was held");
    bt.expect_status(fill_a, S_FILL_DONE, "FILL A whose FILL_DONE was held");
    bt.expect_status(share_a, S_PRB_CLEAN, "SHARE behind FILL A");
    bt.expect_status(fill_b, S_FILL_DONE, "FILL B behind the unexpected FILLs");
    foreach (stray[i]) begin
      bt.expect_status(stray[i], S_ERROR, "FILL with no waiting entry");
      if (stray[i].rsp_seen && stray[i].rsp[95:94] != 2'd2)
        fail($sformatf("fill_error_register: ERROR with cause %0d, expected 2", stray[i].rsp[95:94]));
    end
    if (stray[0].rsp_seen && stray[1].rsp_seen && stray[1].t_rsp <= stray[0].t_rsp)
      fail("fill_error_register: the second unexpected FILL was answered before the first");
    if (fill_b.m_cmds.size() != 0 && fill_b.m_cmds[0].t_valid <= hold_end)
      fail("fill_error_register: FILL B's WRITE was offered during the hold");
  endtask

  // An entry passes to a waiter of its own port while that port's response queue is full. R1's HIT
  // takes the last free slot, R2 is looked up without one and its HIT is kept by the entry, which
  // then passes to the SHARE behind it. R3 waits behind the SHARE and, being of the port that the
  // entry owes, is looked up only once R2's HIT is queued after the hold. The mirror case does the
  // same with two probes and a READ.
  task automatic handover_without_room();
    bit [41:0] resident [$];
    bit [41:0] line;
    op_t first;
    op_t second;
    op_t other;
    op_t third;
    op_t ahead [$];
    realtime hold_end;
    longint start;
    int limit;
    string name;
    name = "handover_without_home_room";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    for (int i = 0; i < 7; i++)
      resident.push_back(bt.line_at(1640 + i, 'h3D00));
    line = bt.line_at(1660, 'h3E00);
    resident.push_back(line);
    fill_lines(resident, 0);
    void'(resident.pop_back());

    case_name(name);
    ha_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + SHORT_HOLD_CYCLES * clk_period;
    dram_hold_set[1660] = 1;
    first = bt.ha(OP_READ, line, "first READ");
    second = bt.ha(OP_READ, line, "second READ");
    wait_clk(6);
    other = bt.prb(OP_SHARE, line, "behind two READs");
    wait_clk(6);
    third = bt.ha(OP_READ, line, "third READ");
    foreach (resident[i])
      ahead.push_back(bt.ha(OP_READ, resident[i]));
    wait_completed(ahead, 300);
    wait_clk(20);
    dram_hold_set.delete();
    wait_first_command(second, 2 * ANSWER_CYCLES);
    if (second.m_cmds.size() == 0)
      fail($sformatf("%s: the second READ was not looked up while the home-agent response queue was full", name));
    for (int n = 0; n < 2 * ANSWER_CYCLES + HOLD_DRAM_CYCLES && !other.rsp_seen; n++)
      @(posedge clk);
    check_answer(name, other, completed_at(second, 0), "the completion of the second READ", ANSWER_CYCLES, hold_end);
    while (cycle < start + SHORT_HOLD_CYCLES)
      @(posedge clk);
    if (third.m_cmds.size() != 0)
      fail($sformatf("%s: the third READ was looked up while the entry still owed the second READ's HIT", name));
    ha_rsp_pct = 100;
    bt.wait_quiet();
    bt.expect_status(first, S_HIT, "first READ");
    bt.expect_status(second, S_HIT, "second READ, looked up without a response slot");
    bt.expect_status(other, S_PRB_CLEAN, "SHARE behind the two READs");
    bt.expect_status(third, S_HIT, "third READ, behind the owed HIT");
    foreach (ahead[i])
      bt.expect_status(ahead[i], S_HIT, "READ hit whose HIT was held");

    name = "handover_without_link_room";
    case_name({name, "_setup"});
    resident.delete();
    ahead.delete();
    line = bt.line_at(1670, 'h3E10);
    resident.push_back(line);
    fill_lines(resident, 1);

    case_name(name);
    ll_rsp_pct = 0;
    wait_clk(2);
    start = cycle;
    hold_end = $realtime + SHORT_HOLD_CYCLES * clk_period;
    dram_hold_set[1670] = 1;
    first = bt.prb(OP_SHARE, line, "first probe");
    second = bt.prb(OP_SHARE, line, "second probe");
    wait_clk(10);
    other = bt.ha(OP_READ, line, "behind two probes");
    for (int n = 0; n < 7; n++)
      ahead.push_back(bt.prb(OP_INVALIDATE, bt.line_at(1680 + n, 'h3F10)));
    for (int n = 0; n < 100 && !ahead[6].taken; n++)
      @(posedge clk);
    wait_clk(20);
    dram_hold_set.delete();
    wait_first_command(first, 2 * ANSWER_CYCLES);
    for (int n = 0; n < 3 * ANSWER_CYCLES + HOLD_DRAM_CYCLES && !other.rsp_seen; n++)
      @(posedge clk);
    limit = 2 * ANSWER_CYCLES + 8 + HOLD_DRAM_CYCLES;
    check_answer(name, other, completed_at(first, 0), "the completion of the first probe's READ", limit, hold_end);
    while (cycle < start + SHORT_HOLD_CYCLES)
      @(posedge clk);
    ll_rsp_pct = 100;
    bt.wait_quiet();
    bt.expect_status(first, S_PRB_DIRTY, "first probe of a DIRTY line");
    bt.expect_status(second, S_PRB_CLEAN, "second probe, looked up without a response slot");
    bt.expect_status(other, S_HIT, "READ behind the two probes");
    foreach (ahead[i])
      bt.expect_status(ahead[i], S_PRB_MISS, "probe that misses");
  endtask

  // An owed probe answer in a high entry. Forty READ misses wait for their FILLs in entries 0 to 39,
  // and two SHAREs of DIRTY lines take entries 40 and 41 with their READs held while ll_rsp_ready
  // is low. Seven probes that miss fill seven link-layer slots, the first READ's answer takes the
  // last one, and entry 41 owes the second. It must be sent once ready rises.
  task automatic owed_answer_in_high_entry();
    bit [41:0] dirty_lines [$];
    op_t misses [$];
    op_t shares [$];
    op_t ahead [$];
    string name;
    name = "owed_answer_in_high_entry";
    case_name({name, "_setup"});
    dram_lat_min = HOLD_DRAM_CYCLES;
    dram_lat_max = HOLD_DRAM_CYCLES;
    dirty_lines.push_back(bt.line_at(1690, 'h3E20));
    dirty_lines.push_back(bt.line_at(1691, 'h3E20));
    fill_lines(dirty_lines, 1);
    for (int i = 0; i < 40; i++)
      misses.push_back(bt.ha(OP_READ, bt.line_at(1000 + i, 'h3E30)));
    foreach (misses[i]) begin
      bt.wait_rsp(misses[i]);
      bt.expect_status(misses[i], S_MISS, "READ that holds an entry");
      if (misses[i].rsp_seen && misses[i].rsp[93:88] != 6'(i))
        fail($sformatf("%s: the READ miss %0d named entry %0d", name, i, misses[i].rsp[93:88]));
    end

    case_name(name);
    ll_rsp_pct = 0;
    wait_clk(2);
    dram_hold_set[1690] = 1;
    dram_hold_set[1691] = 1;
    foreach (dirty_lines[i]) begin
      shares.push_back(bt.prb(OP_SHARE, dirty_lines[i], "DIRTY line"));
      wait_clk(6);
    end
    for (int n = 0; n < 7; n++)
      ahead.push_back(bt.prb(OP_INVALIDATE, bt.line_at(1692 + n, 'h3F20)));
    for (int n = 0; n < 100 && !ahead[6].taken; n++)
      @(posedge clk);
    wait_clk(20);
    dram_hold_set.delete(1690);
    wait_clk(2 * HOLD_DRAM_CYCLES);
    dram_hold_set.delete(1691);
    wait_clk(2 * HOLD_DRAM_CYCLES);
    if (shares[1].rsp_seen)
      fail($sformatf("%s: the second SHARE was answered while ll_rsp_ready was low", name));
    ll_rsp_pct = 100;
    bt.wait_rsp(shares[1], 4 * ANSWER_CYCLES);
    if (!shares[1].rsp_seen)
      fail($sformatf("%s: the owed answer of the second SHARE was not sent after ll_rsp_ready rose", name));
    foreach (misses[i])
      void'(bt.ha(OP_FILL, misses[i].line));
    bt.wait_quiet();
    foreach (shares[i])
      bt.expect_status(shares[i], S_PRB_DIRTY, "SHARE of a DIRTY line");
    foreach (ahead[i])
      bt.expect_status(ahead[i], S_PRB_MISS, "probe that misses");
  endtask

  // A READ miss whose victim is DIRTY is admitted with two entries free, and a probe of another set
  // reaches the lookup stage while the READ is in P1 to P3. The probe must not take the entry that
  // the victim read needs: it waits until an entry is freed, here the victim's own.
  task automatic probe_behind_dirty_victim_miss();
    op_t holders [$];
    op_t miss;
    op_t probe;
    bit [41:0] lines [$];
    bit [41:0] probe_line;
    bit [31:0] status;
    realtime victim_done;
    int seen;
    int reached;
    string name;
    case_name("probe_behind_dirty_victim_miss_setup");
    bt.auto_retry = 0;
    for (int k = 0; k < 6; k++) begin
      lines.delete();
      for (int w = 0; w < 8; w++)
        lines.push_back(bt.line_at(1600 + k, 'h2100 + w));
      fill_lines(lines, 1);
    end
    lines.delete();
    for (int k = 0; k < 6; k++)
      lines.push_back(bt.line_at(1610 + k, 'h2180));
    fill_lines(lines, 0);
    hold_entries(1000, 40, 'h2200, holders);
    top_up_entries(46, 1050, 'h2200, holders);
    wait_status_entries(46, seen);
    if (seen != 46)
      fail($sformatf("probe_behind_dirty_victim_miss setup: STATUS shows %0d entries in use, 46 expected", seen));

    reached = 0;
    for (int k = 0; k < 6; k++) begin
      int offset;
      offset = k - 1;
      name = $sformatf("probe_behind_dirty_victim_miss_offset_%0d", offset);
      case_name(name);
      probe_line = bt.line_at(1610 + k, 'h2180);
      dram_hold_set[1600 + k] = 1;
      miss = bt.ha(OP_READ, bt.line_at(1600 + k, 'h21F0));
      probe = bt.prb(OP_SHARE, probe_line);
      if (offset > 0)
        probe.not_before = cycle + offset;
      else
        miss.not_before = cycle - offset;
      bt.wait_rsp(miss);
      wait_clk(100);
      if (miss.rsp_seen && miss.rsp[3:0] == S_MISS && miss.rsp[59]) begin
        bt.apb_read(A_STATUS, status);
        if (probe.taken && probe.c_taken >= miss.c_taken && probe.c_taken <= miss.c_taken + 3)
          reached++;
        if (status[13:8] != ENTRIES)
          fail($sformatf("%s: STATUS shows %0d entries in use with the victim read held, %0d expected", name,
                         status[13:8], ENTRIES));
        if (probe.rsp_seen)
          fail($sformatf("%s: %s answered while the only free entry belonged to the DIRTY victim's read", name,
                         probe.text()));
        dram_hold_set.delete(1600 + k);
        bt.wait_rsp(probe);
        victim_done = completed_at(miss, 0);
        if (victim_done < 0)
          fail($sformatf("%s: the DIRTY victim's READ never completed", name));
        else if (probe.rsp_seen && probe.t_rsp <= victim_done)
          fail($sformatf("%s: %s answered before the victim READ that frees its entry completed", name, probe.text()));
        $display("case %s: MISS with a DIRTY victim, probe taken %0d cycles after the READ and answered %0.1f cycles after the victim READ completed",
                 name, probe.c_taken - miss.c_taken, (probe.t_rsp - victim_done) / clk_period);
      end else begin
        dram_hold_set.delete(1600 + k);
        bt.wait_rsp(probe);
        $display("case %s: READ answered %s, probe taken %0d cycles after it", name,
                 miss.rsp_seen ? status_name(0, miss.rsp[3:0]) : "nothing", probe.c_taken - miss.c_taken);
        if (miss.rsp_seen && miss.rsp[3:0] == S_MISS)
          fail($sformatf("%s setup: READ did not evict a DIRTY line: %s", name, describe_rsp(0, miss.rsp)));
      end
      bt.expect_status(probe, S_PRB_CLEAN, "SHARE of a CLEAN line");
      if (miss.rsp_seen && miss.rsp[3:0] == S_MISS) begin
        void'(bt.ha(OP_FILL, miss.line));
        wait_clk(300);
      end
    end
    $display("case probe_behind_dirty_victim_miss: the probe reached the lookup stage behind the admitted READ at %0d of 6 offsets",
             reached);
    if (reached == 0)
      fail("probe_behind_dirty_victim_miss: the probe never followed the admitted READ into the pipeline");
    release_entries(holders);
    bt.wait_quiet();
  endtask

  // Every way of the set is reserved and READ A is refused at its victim choice. A second request of
  // the set follows gap cycles later, while the FILL that frees a way completes around the first
  // one's lookup. A second READ A sent before the RETRY is taken must be refused, and the two are
  // sent again in order. A READ B of the set is judged by the scoreboard and not sent again.
  task automatic refused_lookup_holds_set(input int set, input int gap, input int offset, input bit other_line,
                                         inout int reached);
    op_t misses [$];
    op_t fill;
    op_t first;
    op_t second;
    cmd_t c;
    int way;
    string name;
    name = $sformatf("refused_at_victim_choice_%s_%0d_cycles_behind_release_%0d", other_line ? "read_b" : "read_a",
                     gap, offset);
    case_name(name);
    bt.auto_fill = 0;
    for (int i = 0; i < 8; i++)
      misses.push_back(bt.ha(OP_READ, bt.line_at(set, 'h2400 + i)));
    foreach (misses[i])
      bt.wait_rsp(misses[i]);
    way = misses[0].rsp[56:54];
    bt.auto_fill = 1;
    bt.fill_delay_min = 20;
    bt.fill_delay_max = 20;
    dram_hold_frame[8 * set + way] = 1;
    fill = bt.ha(OP_FILL, misses[0].line);
    wait_command(set, way, 1, c);
    wait_clk(dram_lat_max + 10);
    @(posedge clk);
    first = bt.ha(OP_READ, bt.line_at(set, 'h24F0));
    second = bt.ha(OP_READ, bt.line_at(set, other_line ? 'h24F1 : 'h24F0));
    first.not_before = cycle + (offset > 0 ? offset : 0);
    second.not_before = first.not_before + gap;
    if (offset < 0)
      wait_clk(-offset);
    dram_hold_frame.delete(8 * set + way);
    bt.wait_rsp(first);
    bt.wait_rsp(second);
    if (first.rsp_seen && second.rsp_seen)
      $display("case %s: first READ %s, second READ %s taken %0d cycles later, FILL completion %0.1f cycles before it",
               name, status_name(0, first.rsp[3:0]), status_name(0, second.rsp[3:0]), second.c_taken - first.c_taken,
               (second.t_taken - c.t_done) / clk_period);
    if (first.rsp_seen && first.rsp[3:0] == S_RETRY && second.taken && c.done && c.t_done < second.t_taken &&
        second.t_offered <= first.t_rsp)
      reached++;
    if (!other_line && first.rsp_seen && first.rsp[3:0] == S_RETRY && second.rsp_seen && second.t_offered <= first.t_rsp &&
        second.rsp[3:0] != S_RETRY)
      fail($sformatf("%s: READ A sent before the RETRY of the first was taken answered %s", name,
                     describe_rsp(0, second.rsp)));

    // The READ A pair goes again before the other fills land, because a victim choice while several
    // fills complete at once can take more than one way, which the scoreboard does not follow.
    wait_clk(300);
    for (int i = 1; i < 8; i++)
      void'(bt.ha(OP_FILL, misses[i].line));
    bt.wait_quiet();
    bt.auto_fill = 0;
  endtask

  task automatic wait_status_deferred(input int slots, output bit [31:0] status);
    int n;
    n = 0;
    do begin
      bt.apb_read(A_STATUS, status);
      n++;
    end while (status[23:16] != slots && n < 40);
  endtask

  // READ A misses, a second READ A waits behind its entry with the deferred queue filled up to its
  // reserve, and a third READ A is refused for that reserve alone. The home agent sends FILL A while
  // it still holds line A for the refused READ, and sends that READ again after the second is answered.
  task automatic fill_ahead_of_refused_read();
    op_t owners [$];
    op_t waiters [$];
    op_t first;
    op_t second;
    op_t third;
    op_t fill;
    op_t resent;
    bit [41:0] line;
    bit [38:0] key;
    bit [31:0] status;
    bit [31:0] retries0;
    bit [31:0] defers0;
    bit [31:0] retries1;
    bit [31:0] defers1;
    int used;
    int waiting;
    int ways_free;
    bit held;
    bit second_waits;
    string name;
    name = "fill_ahead_of_refused_read";
    case_name({name, "_setup"});
    bt.auto_retry = 0;
    bt.auto_fill = 0;
    line = bt.line_at(520, 'h2510);
    key = line_key(line);
    bt.apb_read(A_RETRIES, retries0);
    bt.apb_read(A_DEFERRALS, defers0);

    // fifteen misses whose fills are held, and 119 READs that wait behind them
    for (int k = 0; k < 15; k++)
      owners.push_back(bt.ha(OP_READ, bt.line_at(500 + k, 'h2500)));
    first = bt.ha(OP_READ, line);
    foreach (owners[k])
      bt.wait_rsp(owners[k]);
    bt.wait_rsp(first);
    foreach (owners[k])
      bt.expect_status(owners[k], S_MISS, {name, " setup"});
    bt.expect_status(first, S_MISS, {name, " first READ A"});
    for (int i = 0; i < DEFER_SLOTS - PROBE_LIMIT - 1; i++)
      waiters.push_back(bt.ha(OP_READ, owners[i % 15].line));
    foreach (waiters[i])
      bt.wait_taken(waiters[i]);
    wait_status_deferred(DEFER_SLOTS - PROBE_LIMIT - 1, status);

    case_name(name);
    second = bt.ha(OP_READ, line);
    bt.wait_taken(second);
    wait_status_deferred(DEFER_SLOTS - PROBE_LIMIT, status);
    used = status[13:8];
    waiting = status[23:16];
    ways_free = 0;
    for (int w = 0; w < 8; w++)
      ways_free += !sb.tail_of(520).resv[w];
    bt.auto_retry = 1;
    third = bt.ha(OP_READ, line);
    bt.wait_rsp(third);
    second_waits = !second.rsp_seen;

    // FILL A goes as soon as the RETRY is taken, while line A is still held for the refused READ
    fill = bt.ha(OP_FILL, line);
    bt.wait_taken(fill);
    held = bt.hold.exists(key) || bt.refused.exists(key);
    bt.apb_read(A_RETRIES, retries1);
    bt.apb_read(A_DEFERRALS, defers1);
    $display("case %s: third READ A answered %s with %0d entries and %0d of %0d deferred slots in use, %0d ways of set 520 free, %0d deferrals and %0d RETRY since the setup began",
             name, third.rsp_seen ? status_name(0, third.rsp[3:0]) : "nothing", used, waiting, DEFER_SLOTS, ways_free,
             defers1 - defers0, retries1 - retries0);
    if (waiting != DEFER_SLOTS - PROBE_LIMIT || used > ENTRIES - 2 || ways_free == 0 ||
        defers1 - defers0 != DEFER_SLOTS - PROBE_LIMIT || retries1 - retries0 != 1 || !second_waits)
      fail($sformatf("%s: state not reached: the third READ must meet exactly %0d free deferred slots, with entries and ways to spare and the second READ waiting",
                     name, PROBE_LIMIT));
    bt.expect_status(third, S_RETRY, {name, " third READ A"});
    bt.wait_rsp(fill);
    bt.wait_rsp(second);
    bt.expect_status(fill, S_FILL_DONE, {name, " FILL A"});
    bt.expect_status(second, S_HIT, {name, " second READ A"});
    if (!held)
      fail($sformatf("%s: FILL A was taken after the home agent released line A", name));

    resent = null;
    for (int n = 0; n < 2000 && resent == null; n++) begin
      @(posedge clk);
      if (sb.effective.exists(key))
        foreach (sb.effective[key][i])
          if (sb.effective[key][i].resent && sb.effective[key][i].first_seq == third.first_seq)
            resent = sb.effective[key][i];
    end
    if (resent == null) begin
      fail($sformatf("%s: the refused READ A, sent again, never took effect", name));
    end else begin
      $display("case %s: FILL A taken %0.1f cycles after the RETRY, second READ A answered HIT %0.1f cycles after the FILL_DONE, third READ A taken again %0.1f cycles after that HIT and answered %s",
               name, (fill.t_taken - third.t_rsp) / clk_period, (second.t_rsp - fill.t_rsp) / clk_period,
               (resent.t_taken - second.t_rsp) / clk_period, status_name(0, resent.rsp[3:0]));
      if (resent.rsp[3:0] != S_HIT || resent.t_taken < second.t_rsp || resent.t_taken < fill.t_taken)
        fail($sformatf("%s: the refused READ A, sent again, was answered %s", name, describe_rsp(0, resent.rsp)));
    end

    // the held fills go, and every waiter hits
    foreach (owners[k])
      void'(bt.ha(OP_FILL, owners[k].line));
    bt.wait_quiet();
    foreach (waiters[i])
      bt.expect_status(waiters[i], S_HIT, {name, " waiter"});
    wait_clk(40);
    bt.apb_expect(A_STATUS, 0, 32'h00FF_3F00, {name, ": STATUS entries and deferred slots after the tables drained"});
    bt.auto_retry = 0;
  endtask

  task automatic model_counterexamples();
    int reached;
    int set;
    probe_behind_dirty_victim_miss();
    bt.auto_retry = 1;
    reached = 0;
    set = 1620;
    for (int other = 0; other < 2; other++)
      for (int gap = 2; gap <= 5; gap++)
        for (int offset = -2; offset <= 4; offset++) begin
          bt.auto_retry = other == 0;
          refused_lookup_holds_set(set, gap, offset, other == 1, reached);
          set++;
        end
    $display("case refused_at_victim_choice: %0d of 56 second requests taken after the way was freed and before the first RETRY was taken",
             reached);
    if (reached == 0)
      fail("refused_at_victim_choice: no second request followed a refused READ after its way was freed");
    fill_ahead_of_refused_read();
    bt.auto_retry = 0;
  endtask

  // probes and replays held by lookups of their own set
  localparam int AGE_LOSSES = 8;
  localparam int SET_HAZARD_CYCLES = 4;
  localparam int AGE_WAIT_CYCLES = AGE_LOSSES * (1 + SET_HAZARD_CYCLES) + AGE_TURN_CYCLES;
  localparam int STARVED_CYCLES = 1000;

  bit set_stream;
  op_t set_stream_ops [$];

  task automatic set_read_stream(input bit [41:0] lines [$]);
    while (set_stream) begin
      if (bt.ha_fifo.size() < 2)
        set_stream_ops.push_back(bt.ha(OP_READ, lines[set_stream_ops.size() % lines.size()]));
      @(posedge clk);
    end
  endtask

  function automatic int taken_between(op_t ops [$], realtime from, realtime ended);
    int n;
    n = 0;
    foreach (ops[i])
      if (ops[i].taken && ops[i].t_taken > from && ops[i].t_taken <= ended)
        n++;
    return n;
  endfunction

  // After a mismatch the scoreboard can keep a lookup open for good, so a case that has failed waits
  // for the ports alone.
  task automatic settle(input int errors);
    if (sb.errors == errors) begin
      bt.wait_quiet();
      return;
    end
    for (int n = 0; n < 20000 && (bt.open_work() != 0 || sb.ha_by_id.num() != 0 || sb.prb_by_id.num() != 0 ||
                                  dram_q.size() != 0); n++)
      @(posedge clk);
  endtask

  // A SHARE of a ninth line of a set whose eight CLEAN lines the home agent reads in turn. Each READ
  // that takes the lookup stage holds the set for four cycles, and the probe's age must keep its
  // count through them.
  task automatic probe_behind_set_reads();
    bit [41:0] lines [$];
    op_t p;
    realtime ended;
    real idle;
    real waited;
    int limit;
    int during;
    int errors;
    int set;
    string name;
    name = "probe_behind_set_reads";
    set = 1230;
    case_name({name, "_setup"});
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(set, 'h5000 + w));
    fill_lines(lines, 0);
    p = bt.prb(OP_SHARE, bt.line_at(set, 'h5010));
    bt.wait_rsp(p);
    bt.expect_status(p, S_PRB_MISS, {name, " SHARE alone"});
    idle = (p.t_rsp - p.t_taken) / clk_period;
    limit = $rtoi(idle + 0.999) + AGE_WAIT_CYCLES;

    case_name(name);
    errors = sb.errors;
    set_stream = 1;
    set_stream_ops.delete();
    fork
      set_read_stream(lines);
    join_none
    wait_clk(40);
    p = bt.prb(OP_SHARE, bt.line_at(set, 'h5011));
    bt.wait_taken(p, 100);
    for (int n = 0; n < STARVED_CYCLES && !p.rsp_seen; n++)
      @(posedge clk);
    ended = p.rsp_seen ? p.t_rsp : $realtime;
    during = taken_between(set_stream_ops, p.t_taken, ended);
    waited = (ended - p.t_taken) / clk_period;
    wait_clk(20);
    set_stream = 0;
    bt.wait_rsp(p);
    settle(errors);

    if (!p.rsp_seen || p.t_rsp > ended) begin
      fail($sformatf("%s: SHARE of a ninth line of set %0d not answered in %0d cycles, while %0d READs of the set were taken",
                     name, set, STARVED_CYCLES, during));
      $display("case %s: SHARE not answered in %0d cycles (bound %0d), %0d READs of the set taken meanwhile, answered %s %0.1f cycles after its handshake once they stopped",
               name, STARVED_CYCLES, limit, during, p.rsp_seen ? status_name(1, p.rsp[3:0]) : "nothing",
               (p.t_rsp - p.t_taken) / clk_period);
    end else begin
      $display("case %s: SHARE answered %s %0.1f cycles after its handshake (idle %0.1f, bound %0d), %0d READs of the set taken meanwhile, %0d in all",
               name, status_name(1, p.rsp[3:0]), waited, idle, limit, during, set_stream_ops.size());
    end
    if (p.rsp_seen && p.t_rsp <= ended && waited > limit)
      fail($sformatf("%s: SHARE answered %0.1f cycles after its handshake, more than %0d (idle %0.1f plus %0d)", name,
                     waited, limit, idle, AGE_WAIT_CYCLES));
    if (during == 0 || waited < idle + AGE_LOSSES)
      fail($sformatf("%s: the SHARE waited %0.1f cycles behind %0d READs of set %0d, so the case was not reached", name,
                     waited, during, set));
    bt.expect_status(p, S_PRB_MISS, name);
  endtask

  // RETRY sent again as soon as it is taken
  bit pair_resend;
  op_t pair [2];
  int pair_refusals [2];

  task automatic resend_pair();
    while (pair_resend) begin
      @(negedge clk);
      for (int i = 0; i < 2; i++)
        if (pair_resend && pair[i].rsp_seen && pair[i].rsp[3:0] == S_RETRY) begin
          pair[i] = bt.ha(OP_READ, pair[i].line);
          pair_refusals[i]++;
        end
    end
  endtask

  // Eight READ hits hold every way of the set with their completions held, and a second READ of each
  // line waits behind it. READs X and Y of the set are refused and sent again at once, so one of
  // their lookups holds the set in almost every cycle after the release.
  task automatic replays_behind_refused_reads();
    bit [41:0] lines [$];
    op_t first [8];
    op_t second [8];
    op_t fills [2];
    cmd_t c;
    realtime released;
    realtime last;
    real idle_hit;
    real latency;
    int limit;
    int answered;
    int errors;
    int set;
    string name;
    name = "replays_behind_refused_reads";
    set = 1240;
    case_name({name, "_setup"});
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(set, 'h5100 + w));
    fill_lines(lines, 0);
    idle_hit = 0.0;
    foreach (lines[w]) begin
      first[w] = bt.ha(OP_READ, lines[w]);
      bt.wait_rsp(first[w]);
      bt.expect_status(first[w], S_HIT, {name, " READ hit alone"});
      latency = (first[w].t_rsp - first[w].t_taken) / clk_period;
      if (latency > idle_hit)
        idle_hit = latency;
    end
    bt.wait_quiet();
    limit = AGE_LOSSES * ($rtoi(idle_hit + 0.999) + AGE_WAIT_CYCLES);

    case_name(name);
    errors = sb.errors;
    dram_hold_set[set] = 1;
    foreach (lines[w])
      first[w] = bt.ha(OP_READ, lines[w]);
    foreach (lines[w])
      wait_command(set, w, 0, c);
    foreach (lines[w])
      second[w] = bt.ha(OP_READ, lines[w]);
    foreach (second[w])
      bt.wait_taken(second[w]);
    wait_clk(10);
    pair[0] = bt.ha(OP_READ, bt.line_at(set, 'h5110), "X");
    pair[1] = bt.ha(OP_READ, bt.line_at(set, 'h5111), "Y");
    bt.wait_rsp(pair[0]);
    bt.wait_rsp(pair[1]);
    bt.expect_status(pair[0], S_RETRY, {name, " READ X with every way reserved"});
    bt.expect_status(pair[1], S_RETRY, {name, " READ Y with every way reserved"});
    pair_refusals = '{1, 1};
    pair_resend = 1;
    fork
      resend_pair();
    join_none
    wait_clk(20);

    released = $realtime;
    dram_hold_set.delete(set);
    answered = 0;
    for (int n = 0; n < limit && answered < 8; n++) begin
      @(posedge clk);
      answered = 0;
      foreach (second[w])
        answered += second[w].rsp_seen;
    end
    last = released;
    foreach (second[w])
      if (second[w].rsp_seen && second[w].t_rsp > last)
        last = second[w].t_rsp;
    if (answered < 8) begin
      fail($sformatf("%s: %0d of 8 READs waiting behind the hits of set %0d answered in %0d cycles after the release, while X and Y were refused %0d and %0d times",
                     name, answered, set, limit, pair_refusals[0], pair_refusals[1]));
      $display("case %s: %0d of 8 waiting READs answered in %0d cycles after the release (bound %0d), X and Y refused %0d and %0d times",
               name, answered, limit, limit, pair_refusals[0], pair_refusals[1]);
      pair_resend = 0;
    end

    // X and Y go on until both miss
    for (int n = 0; n < limit && pair_resend && !(pair[0].rsp_seen && pair[0].rsp[3:0] == S_MISS && pair[1].rsp_seen &&
                                                  pair[1].rsp[3:0] == S_MISS); n++)
      @(posedge clk);
    if (pair_resend && !(pair[0].rsp[3:0] == S_MISS && pair[1].rsp[3:0] == S_MISS))
      fail($sformatf("%s: X and Y still refused %0d cycles after the waiting READs were answered", name, limit));
    if (answered == 8 && pair_refusals[0] + pair_refusals[1] - 2 < AGE_LOSSES)
      fail($sformatf("%s: X and Y were refused only %0d times after the release, so the case was not reached", name,
                     pair_refusals[0] + pair_refusals[1] - 2));
    pair_resend = 0;
    foreach (pair[i])
      bt.wait_rsp(pair[i]);
    if (answered == 8)
      $display("case %s: the 8 waiting READs answered in %0.1f cycles after the release (bound %0d, idle hit %0.1f), X and Y refused %0d and %0d times, then %s way %0d and %s way %0d",
               name, (last - released) / clk_period, limit, idle_hit, pair_refusals[0], pair_refusals[1],
               status_name(0, pair[0].rsp[3:0]), pair[0].rsp[56:54], status_name(0, pair[1].rsp[3:0]), pair[1].rsp[56:54]);
    settle(errors);

    // last refusals sent again
    foreach (pair[i])
      if (pair[i].rsp[3:0] == S_RETRY) begin
        pair[i] = bt.ha(OP_READ, pair[i].line);
        bt.wait_rsp(pair[i]);
      end
    foreach (pair[i]) begin
      bt.expect_status(pair[i], S_MISS, {name, " READ sent again after the replays"});
      if (pair[i].rsp[3:0] == S_MISS)
        fills[i] = bt.ha(OP_FILL, pair[i].line);
    end
    settle(errors);
    foreach (first[w])
      bt.expect_status(first[w], S_HIT, {name, " READ hit whose completion was held"});
    foreach (second[w])
      bt.expect_status(second[w], S_HIT, {name, " READ behind the hit"});
    foreach (fills[i])
      if (fills[i] != null)
        bt.expect_status(fills[i], S_FILL_DONE, {name, " FILL"});
  endtask

  task automatic test_set_hazard_age();
    dram_lat_min = 2;
    dram_lat_max = 6;
    probe_behind_set_reads();
    replays_behind_refused_reads();
    bt.check_counters("set hazard age");
  endtask

  // READs of one line every cycle, each deferred behind its entry
  bit defer_stream;
  op_t defer_stream_ops [$];

  task automatic defer_read_stream(input bit [41:0] line, input int count);
    while (defer_stream && defer_stream_ops.size() < count) begin
      if (bt.ha_fifo.size() < 3)
        defer_stream_ops.push_back(bt.ha(OP_READ, line, "behind the fill"));
      @(posedge clk);
    end
  endtask

  localparam int VICTIM_STREAM_READS = 100;

  // READ A evicts DIRTY V from way 0, READ V waits behind V's victim entry, and FILL A writes way 0
  // once the victim read is done. Deferrals of READ B every cycle hold the deferred queue's port, so
  // READ V's replay is late and READ A, sent again after the FILL_DONE, is looked up first.
  task automatic test_victim_frame();
    bit [41:0] lines [$];
    bit [41:0] line_a;
    bit [41:0] line_b;
    bit [41:0] line_v;
    op_t miss_a;
    op_t miss_b;
    op_t read_v;
    op_t fill_a;
    op_t read_a;
    op_t fill_b;
    op_t fill_v;
    cmd_t c;
    set_t st;
    bit early;
    int errors;
    int set;
    int at;
    string name;
    name = "victim_frame";
    set = 797;
    case_name({name, "_setup"});
    dram_lat_min = 2;
    dram_lat_max = 4;
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(set, 'h6000 + w));
    fill_lines(lines, 1);
    st = sb.tail_of(set);
    for (int w = 0; w < 8; w++)
      if (st.tag[w] != 'h6000 + w || st.state[w] != DIRTY)
        fail($sformatf("%s setup: way %0d of set %0d holds %h state %0d, not DIRTY %h", name, w, set, st.tag[w],
                       st.state[w], 'h6000 + w));
    line_a = bt.line_at(set, 'h6014);
    line_v = lines[0];
    line_b = bt.line_at(set + 100, 'h6020);
    miss_b = bt.ha(OP_READ, line_b);
    bt.wait_rsp(miss_b);
    bt.expect_status(miss_b, S_MISS, {name, " READ B"});

    // the victim read of way 0 is held
    case_name(name);
    errors = sb.errors;
    dram_hold_frame[8 * set] = 1;
    miss_a = bt.ha(OP_READ, line_a);
    bt.wait_rsp(miss_a);
    if (!miss_a.rsp_seen || miss_a.rsp[3:0] != S_MISS || miss_a.rsp[56:54] != 0 || !miss_a.rsp[59] ||
        miss_a.rsp[87:60] != 'h6000) begin
      fail($sformatf("%s setup: READ A answered %s, not MISS way 0 with DIRTY victim 6000", name,
                     describe_rsp(0, miss_a.rsp)));
      dram_hold_frame.delete();
      return;
    end
    wait_command(set, 0, 0, c);
    read_v = bt.ha(OP_READ, line_v, "victim line");
    bt.wait_taken(read_v);
    fill_a = bt.ha(OP_FILL, line_a);
    bt.wait_taken(fill_a);
    wait_clk(10);

    defer_stream = 1;
    defer_stream_ops.delete();
    fork
      defer_read_stream(line_b, VICTIM_STREAM_READS);
    join_none
    wait_clk(10);
    dram_hold_frame.delete(8 * set);

    // READ A ahead of B's waiters
    for (int n = 0; n < 400 && !fill_a.rsp_seen; n++)
      @(negedge clk);
    read_a = bt.ha(OP_READ, line_a, "after its FILL_DONE");
    void'(bt.ha_fifo.pop_back());
    at = 0;
    foreach (bt.ha_fifo[i])
      if (bt.ha_fifo[i] == bt.presented)
        at = i + 1;
    bt.ha_fifo.insert(at, read_a);
    bt.wait_rsp(read_a, 400);
    early = read_a.taken && !(read_v.rsp_seen && read_v.t_rsp <= read_a.t_taken);
    if (read_a.m_cmds.size() != 0 && read_v.m_cmds.size() != 0)
      if (read_v.m_cmds[0].t_valid < read_a.m_cmds[0].t_valid)
        early = 0;
    defer_stream = 0;
    bt.expect_status(fill_a, S_FILL_DONE, {name, " FILL A"});
    if (fill_a.rsp_seen && fill_a.rsp[56:54] != 0)
      fail($sformatf("%s: FILL A wrote way %0d, not the victim's way 0", name, fill_a.rsp[56:54]));
    if (!read_a.rsp_seen || read_a.rsp[3:0] != S_HIT || read_a.rsp[56:54] != 0)
      fail($sformatf("%s: READ A after its FILL_DONE answered %s, expected HIT way 0", name,
                     read_a.rsp_seen ? describe_rsp(0, read_a.rsp) : "nothing"));
    else if (!early)
      fail($sformatf("%s: READ V was looked up before READ A, so the case was not reached", name));

    // the rest drains
    fill_b = bt.ha(OP_FILL, line_b);
    bt.wait_rsp(read_v);
    fill_v = null;
    if (read_v.rsp_seen && read_v.rsp[3:0] == S_MISS)
      fill_v = bt.ha(OP_FILL, line_v);
    if (read_a.rsp_seen && read_a.rsp[3:0] == S_MISS)
      void'(bt.ha(OP_FILL, line_a));
    settle(errors);
    $display("case %s: FILL A %s way %0d, READ A taken %0.1f cycles after it and answered %s way %0d%s, READ V answered %s way %0d, %0d READs of B deferred behind its fill",
             name, fill_a.rsp_seen ? status_name(0, fill_a.rsp[3:0]) : "nothing", fill_a.rsp[56:54],
             (read_a.t_taken - fill_a.t_rsp) / clk_period, read_a.rsp_seen ? status_name(0, read_a.rsp[3:0]) : "nothing",
             read_a.rsp[56:54], read_a.rsp[59] ? $sformatf(" with DIRTY victim %h", read_a.rsp[87:60]) : "",
             read_v.rsp_seen ? status_name(0, read_v.rsp[3:0]) : "nothing", read_v.rsp[56:54], defer_stream_ops.size());
    bt.expect_status(read_v, S_MISS, {name, " READ V behind its victim read"});
    if (fill_v != null)
      bt.expect_status(fill_v, S_FILL_DONE, {name, " FILL V"});
    bt.expect_status(fill_b, S_FILL_DONE, {name, " FILL B"});
    foreach (defer_stream_ops[i])
      bt.expect_status(defer_stream_ops[i], S_HIT, {name, " READ B behind the fill"});
    bt.check_counters(name);
  endtask

  // READ misses until every pending entry is in use, the last two taken by a miss whose DIRTY
  // victim read is held in dirty_set
  task automatic fill_table(input string name, input int first_set, input int tag, input int dirty_set,
                            ref op_t holders [$], output int seen);
    op_t miss;
    hold_entries(first_set, 40, tag, holders);
    top_up_entries(ENTRIES - 2, first_set + 40, tag, holders);
    wait_status_entries(ENTRIES - 2, seen);
    if (seen != ENTRIES - 2)
      fail($sformatf("%s setup: STATUS shows %0d entries in use, %0d expected", name, seen, ENTRIES - 2));
    dram_hold_set[dirty_set] = 1;
    miss = bt.ha(OP_READ, bt.line_at(dirty_set, tag));
    bt.wait_rsp(miss);
    holders.push_back(miss);
    if (!miss.rsp_seen || miss.rsp[3:0] != S_MISS || !miss.rsp[59])
      fail($sformatf("%s setup: READ did not evict a DIRTY line: %s", name, describe_rsp(0, miss.rsp)));
    wait_status_entries(ENTRIES, seen);
    if (seen != ENTRIES)
      fail($sformatf("%s setup: STATUS shows %0d entries in use, %0d expected", name, seen, ENTRIES));
  endtask

  // the victim read and every held miss complete
  task automatic drain_table(input int dirty_set, ref op_t holders [$]);
    op_t fills [$];
    dram_hold_set.delete(dirty_set);
    foreach (holders[i])
      if (holders[i].rsp_seen && holders[i].rsp[3:0] == S_MISS)
        fills.push_back(bt.ha(OP_FILL, holders[i].line));
    foreach (fills[i])
      bt.wait_rsp(fills[i]);
    holders.delete();
  endtask

  // READ R1 hits DIRTY A with its read held, and READ R2 and SHARE P of A wait behind it (with
  // later set, READ R3 as well). Misses take every entry, so R2 is refused at its replay and P takes
  // the line with its read held. R2 sent again after the drain waits behind P and must hit, while R3,
  // sent before the RETRY was taken, must be refused.
  task automatic refused_read_behind_probe(input int set, input bit later);
    bit [41:0] line;
    op_t holders [$];
    op_t r1;
    op_t r2;
    op_t p;
    op_t r3;
    op_t again [$];
    bit [31:0] status;
    bit [41:0] lines [$];
    cmd_t c;
    int dirty_set;
    int errors;
    int full;
    int seen;
    string name;
    name = later ? "read_sent_before_retry_behind_probe" : "read_sent_again_behind_probe";
    case_name({name, "_setup"});
    line = bt.line_at(set, 'h7000);
    lines.push_back(line);
    fill_lines(lines, 1);
    dirty_set = set + 10;
    lines.delete();
    for (int w = 0; w < 8; w++)
      lines.push_back(bt.line_at(dirty_set, 'h7010 + w));
    fill_lines(lines, 1);
    if (sb.tail_of(set).hit_way('h7000) != 0 || sb.tail_of(set).state[0] != DIRTY)
      fail($sformatf("%s setup: line A is not DIRTY in way 0 of set %0d", name, set));

    case_name(name);
    errors = sb.errors;
    dram_hold_frame[8 * set] = 1;
    r1 = bt.ha(OP_READ, line, "R1");
    wait_command(set, 0, 0, c);
    r2 = bt.ha(OP_READ, line, "R2");
    bt.wait_taken(r2);
    p = bt.prb(OP_SHARE, line, "P");
    bt.wait_taken(p);
    r3 = null;
    if (later) begin
      r3 = bt.ha(OP_READ, line, "R3");
      bt.wait_taken(r3);
    end
    wait_clk(10);
    fill_table(name, set + 20, later ? 'h7200 : 'h7100, dirty_set, holders, full);

    // R1 completes, P's read is held
    dram_hold_frame.delete(8 * set);
    for (int n = 0; n < 2000 && queued_command(set, 0, 0) != null; n++)
      @(posedge clk);
    dram_hold_frame[8 * set] = 1;
    bt.wait_rsp(r1);
    bt.wait_rsp(r2);
    bt.expect_status(r1, S_HIT, {name, " R1"});
    bt.expect_status(r2, S_RETRY, {name, " R2 looked up again with every entry in use"});
    wait_command(set, 0, 0, c);
    if (p.rsp_seen)
      fail($sformatf("%s: P answered %s while its read was held", name, describe_rsp(1, p.rsp)));
    drain_table(dirty_set, holders);
    wait_clk(40);
    wait_status_entries(1, seen);
    if (seen != 1)
      fail($sformatf("%s: STATUS shows %0d entries in use after the drain, 1 expected (P)", name, seen));

    if (!later) begin
      again.push_back(bt.ha(OP_READ, line, "R2 sent again"));
      bt.wait_taken(again[0]);
      wait_clk(20);
      bt.apb_read(A_STATUS, status);
      if (again[0].rsp_seen)
        fail($sformatf("%s: R2 sent again answered %s before P", name, describe_rsp(0, again[0].rsp)));
      else if (status[23:16] != 1)
        fail($sformatf("%s: %0d deferred slots in use while R2 sent again waited, 1 expected", name, status[23:16]));
    end
    dram_hold_frame.delete(8 * set);
    bt.wait_rsp(p);
    bt.expect_status(p, S_PRB_DIRTY, {name, " P"});

    if (later) begin
      bt.wait_rsp(r3);
      if (!r3.rsp_seen || r3.rsp[3:0] != S_RETRY)
        fail($sformatf("%s: R3, sent before the RETRY of R2 was taken, answered %s, expected RETRY", name,
                       r3.rsp_seen ? describe_rsp(0, r3.rsp) : "nothing"));
      else if (r3.t_rsp < p.t_rsp)
        fail($sformatf("%s: R3 was answered before P, so it did not wait behind P", name));
      settle(errors);
      again.push_back(bt.ha(OP_READ, line, "R2 sent again"));
      again.push_back(bt.ha(OP_READ, line, "R3 sent again"));
    end
    foreach (again[i])
      bt.wait_rsp(again[i]);
    foreach (again[i])
      if (!again[i].rsp_seen || again[i].rsp[3:0] != S_HIT || again[i].rsp[56:54] != 0)
        fail($sformatf("%s: %s answered %s, expected HIT way 0", name, again[i].text(),
                       again[i].rsp_seen ? describe_rsp(0, again[i].rsp) : "nothing"));
    if (later && again[0].rsp_seen && again[1].rsp_seen && again[1].t_rsp < again[0].t_rsp)
      fail($sformatf("%s: R3 sent again was answered before R2 sent again", name));
    if (later)
      $display("case %s: R1 %s, R2 %s, P %s, R3 %s %0.1f cycles after P, then R2 and R3 sent again %s and %s", name,
               status_name(0, r1.rsp[3:0]), status_name(0, r2.rsp[3:0]), status_name(1, p.rsp[3:0]),
               r3.rsp_seen ? status_name(0, r3.rsp[3:0]) : "nothing", (r3.t_rsp - p.t_rsp) / clk_period,
               again[0].rsp_seen ? status_name(0, again[0].rsp[3:0]) : "nothing",
               again[1].rsp_seen ? status_name(0, again[1].rsp[3:0]) : "nothing");
    else
      $display("case %s: R1 %s, R2 %s with %0d entries in use, P %s, R2 sent again waited with %0d entry and %0d deferred slot in use and was answered %s way %0d, %0.1f cycles after P",
               name, status_name(0, r1.rsp[3:0]), status_name(0, r2.rsp[3:0]), full, status_name(1, p.rsp[3:0]),
               status[13:8], status[23:16], again[0].rsp_seen ? status_name(0, again[0].rsp[3:0]) : "nothing",
               again[0].rsp[56:54], (again[0].t_rsp - p.t_rsp) / clk_period);
    settle(errors);
  endtask

  task automatic test_retry_resend();
    bt.auto_retry = 0;
    dram_lat_min = 2;
    dram_lat_max = 6;
    refused_read_behind_probe(1106, 1);
    refused_read_behind_probe(1105, 0);
    bt.check_counters("retry resend");
  endtask

  initial begin
    sb = new();
    cycle = 0;
    dcycle = 0;
    ha_rsp_pct = 100;
    ll_rsp_pct = 100;
    cmd_ready_pct = 100;
    cmd_ready_low = 0;
    dram_lat_min = 60;
    dram_lat_max = 60;
    dram_shuffle = 0;
    dram_hold = 0;
    cpl_gap_pct = 0;
    dram_fail_hits = 0;
    cpl_in_reset = 0;
    expect_silence = 0;
    flush_requests = 0;
    apb_phase = 0;
    apb_background = 0;
    lat_max = 0;
    lat_sum = 0;
    lat_count = 0;
    service_on = 0;
    #0.002;
    rng = new(seed);
    bt = new(sb, rng);
    bt.clk_period = clk_period;
    bt.pclk_period = pclk_period;
    sb.clk_period = clk_period;
    sb.trace_set = trace_set;
    $display("rac_slice_tb test %s seed %0d clk %0.3f ns dfi_clk %0.3f ns phase %0.3f ns pclk %0.1f ns", test, seed,
             clk_period, dfi_period, dfi_phase, pclk_period);
    start_run(test != "reset_core");
    service_on = 1;
    case (test)
      "workload": test_workload();
      "random": test_random();
      "collisions": test_collisions();
      "tables_full": begin
        test_tables_full();
        test_retry_resend();
      end
      "dirty_victim": begin
        test_dirty_victim();
        test_victim_frame();
      end
      "defer_replay": test_defer_replay();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_dram": test_reset_dram();
      "reset_apb": test_reset_apb();
      "latency": begin
        test_latency();
        test_set_hazard_age();
      end
      "plru_parity": test_plru_parity();
      "counter_wrap": test_counter_wrap();
      "set_hazard_age": test_set_hazard_age();
      "victim_frame": test_victim_frame();
      "retry_resend": test_retry_resend();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
