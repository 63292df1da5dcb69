module rac_tag_pipe
  import rac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   inject_enable,
  input  logic [6:0]             inject_mask,
  output logic                   sweep_done,

  // p0 grant
  input  logic                   grant_write,
  input  logic                   grant_lookup,
  input  logic                   grant_replay,
  input  request_t               grant_request,

  // set hazard for the queue heads, and write queue state
  input  logic [SET_WIDTH-1:0]   home_set,
  input  logic [SET_WIDTH-1:0]   probe_set,
  input  logic [SET_WIDTH-1:0]   replay_set,
  output logic [2:0]             set_hazard,
  output logic                   write_queue_pending,
  output logic                   write_queue_credit,
  input  logic [1:0]             completion_inflight_next,

  // p0 decision of the pending table
  input  logic                   p0_hold_entry,
  input  logic                   p0_allocate,
  input  logic                   p0_defer,
  input  logic                   p0_retry,
  input  logic                   p0_protocol_error,
  input  logic                   p0_victim_reserve,
  input  logic [ENTRY_WIDTH-1:0] p0_entry,

  // p1 stage
  output logic                   p1_hold_entry,
  output logic                   p1_allocate,
  output logic                   p1_defer,
  output logic                   p1_replay,
  output logic                   p1_victim_reserve,
  output logic [ENTRY_WIDTH-1:0] p1_entry,
  output request_t               p1_request,
  input  logic [WAYS-1:0]        p1_reserved,
  output logic [2:0]             later_victim_reserve,
  output logic                   victim_refused,
  output logic [ENTRY_WIDTH-1:0] victim_refused_entry,

  // replacement state
  output logic                   plru_read_enable,
  output logic [SET_WIDTH-1:0]   plru_read_set,
  input  logic [6:0]             plru_tree,
  output logic                   plru_write_enable,
  output logic [SET_WIDTH-1:0]   plru_write_set,
  output logic [6:0]             plru_write_tree,

  // p3 hit command
  output logic                   hit_command_valid,
  output logic                   hit_command_op,
  output logic [ENTRY_WIDTH-1:0] hit_command_entry,
  output logic [SET_WIDTH-1:0]   hit_command_set,
  output logic [2:0]             hit_command_way,
  input  logic                   hit_command_taken,

  // p4 outcome
  output logic                   p4_update,
  output logic [ENTRY_WIDTH-1:0] p4_entry,
  output logic [LINE_WIDTH-1:0]  p4_line,
  output logic                   p4_retire,
  output logic                   p4_wait_fill,
  output logic                   p4_command,
  output logic                   p4_command_op,
  output logic                   p4_command_wanted,
  output logic                   p4_frame_valid,
  output logic                   p4_frame_keep,
  output logic [2:0]             p4_way,
  output logic                   p4_writeback_hit,
  output logic                   p4_was_clean,
  output logic                   p4_victim_valid,
  output logic                   p4_victim_dirty,
  output logic [TAG_WIDTH-1:0]   p4_victim_tag,
  output logic                   p4_victim_allocate,

  output logic                   p4_response_valid,
  output logic                   p4_response_port,
  output logic [95:0]            p4_response,
  output logic                   p4_replay,
  output logic                   p4_fill_error,
  output logic                   fill_error_inflight,
  output logic                   home_inflight_first,
  output logic                   link_inflight_first,
  output logic [1:0]             home_inflight_later,
  output logic [1:0]             link_inflight_later,

  // tag writes after DRAM completions
  input  logic                   completion_write_valid,
  input  logic [SET_WIDTH-1:0]   completion_write_set,
  input  logic [2:0]             completion_write_way,
  input  logic [31:0]            completion_write_word,
  input  logic                   completion_write_release,
  input  logic [ENTRY_WIDTH-1:0] completion_write_entry,
  output logic                   release_valid,
  output logic [ENTRY_WIDTH-1:0] release_entry,

  output logic                   event_read_hit,
  output logic                   event_read_miss,
  output logic                   event_retry,
  output logic                   event_defer,
  output logic                   event_corrected,
  output logic                   event_uncorrectable,
  output logic                   event_data_loss,
  output logic [SET_WIDTH-1:0]   error_set,
  output logic [2:0]             error_way,
  output logic                   error_dirty
);

  localparam int WRITE_DEPTH = 8;

  typedef struct packed {
    logic [SET_WIDTH-1:0]   set;
    logic [2:0]             way;
    logic [31:0]            word;
    logic                   release_entry;
    logic [ENTRY_WIDTH-1:0] entry;
  } tag_write_t;

  // stage registers, index 1 to 4 for P1 to P4
  logic                   stage_valid [1:4];
  logic                   stage_hold [1:4];
  logic                   stage_retry [1:4];
  logic                   stage_error [1:4];
  logic                   stage_reserve [1:4];
  logic [4:1]             stage_replay;
  logic [4:1][ENTRY_WIDTH-1:0] stage_entry;
  request_t [4:1]         stage_request;
  logic [3:1]             stage_fill;
  logic                   stage_allocate;
  logic                   stage_defer;
  logic [WAYS-1:0]        p2_reserved;
  logic [WAYS-1:0]        p3_reserved;

  logic [SET_WIDTH-1:0]   head_sets [3];
  logic [WRITE_DEPTH-1:0] write_queued;

  // sweep
  logic [SET_WIDTH:0]     sweep_count;
  logic                   sweeping;
  logic                   sweep_clk;

  // stage data clocks
  logic                   p2_load;
  logic                   p3_load;
  logic                   p4_load;
  logic                   p2_clk;
  logic                   p3_clk;
  logic                   p4_clk;
  logic                   p4_outcome_clk;
  logic                   p4_write_clk;
  logic                   write_wanted;

  // tag write queue
  tag_write_t             write_queue [WRITE_DEPTH];
  tag_write_t             write_head;
  tag_write_t             write_first;
  logic [2:0]             write_read_pointer;
  logic [2:0]             write_write_pointer;
  logic [3:0]             write_count;
  logic                   write_push_lookup;
  logic                   write_push_completion;
  tag_write_t             write_from_lookup;
  tag_write_t             write_from_completion;
  logic                   write_queue_clk;
  logic [4:0]             write_room_next;
  logic [3:2]             write_room_at_least;

  // tag array access
  logic [WAYS-1:0]        way_access;
  logic [WAYS-1:0]        way_write;
  logic [SET_WIDTH-1:0]   access_set;
  logic [31:0]            access_word;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        way_dirty;
  logic [WAYS-1:0]        way_corrected;
  logic [WAYS-1:0]        way_uncorrectable;
  logic [31:0]            way_word [WAYS];
  logic [WAYS-1:0]        checked_corrected;
  logic [WAYS-1:0]        checked_uncorrectable;

  // p3 decision
  logic                   p3_lookup;
  logic                   p3_fill;
  logic                   p3_check;
  logic                   p3_read;
  logic                   p3_writeback;
  logic                   p3_probe;
  logic                   p3_share;
  logic [WAYS-1:0]        hit_vector;
  logic                   hit;
  logic [2:0]             hit_way;
  logic                   hit_dirty;
  logic [WAYS-1:0]        invalid_vector;
  logic [WAYS-1:0]        eligible_vector;
  logic [2:0]             tree_way;
  logic [2:0]             victim_way;
  logic                   no_victim;
  logic                   uncorrectable;
  logic [2:0]             uncorrectable_way;
  logic                   corrected;
  logic [2:0]             corrected_way;
  logic                   retry;
  logic                   invalidate_probe;

  // p4 registers
  /* verilator lint_off UNUSEDSIGNAL */
  request_t               p4_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   p4_command_sent;
  logic                   p4_respond;
  logic [3:0]             p4_status;
  logic [1:0]             p4_cause;
  logic [2:0]             p4_response_way;
  logic                   p4_probe_response;
  logic [3:0]             p4_state_after;
  logic                   p4_write;
  logic [2:0]             p4_write_way;
  logic [31:0]            p4_write_word;
  logic                   p4_touch;
  logic [6:0]             p4_tree;
  logic                   p4_count_hit;
  logic                   p4_count_miss;
  logic                   p4_count_corrected;
  logic                   p4_count_uncorrectable;
  logic                   p4_error_dirty;
  logic                   grant_fill;

  function automatic logic [2:0] lowest(input logic [WAYS-1:0] vector);
    lowest = '0;
    for (int i = WAYS - 1; i >= 0; i--)
      if (vector[i])
        lowest = 3'(i);
  endfunction

  // reset sweep: every tag INVALID and every tree zero
  assign sweeping = ~sweep_count[SET_WIDTH];
  assign sweep_done = sweep_count[SET_WIDTH];

  rac_clock_gate u_sweep_gate (
    .clk        (clk),
    .enable     (rst | sweeping),
    .test_enable(scan_en),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 1'b1;
  end

  // p0: tag array port, write queue first
  assign write_head = write_queue[write_read_pointer];
  assign access_set = sweeping ? sweep_count[SET_WIDTH-1:0]
                    : grant_write ? write_head.set
                    : set_of(grant_request.line);
  assign access_word = sweeping ? 32'd0 : write_head.word;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_write[w] = sweeping | (grant_write & (write_head.way == 3'(w)));
    assign way_access[w] = way_write[w] | (grant_lookup & ~sweeping);

    rac_tag_way u_way (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .access_enable    (way_access[w]),
      .write_enable     (way_write[w]),
      .address          (access_set),
      .write_word       (access_word),
      .inject_enable    (inject_enable & ~sweeping),
      .inject_mask      (inject_mask),
      .compare_tag      (tag_of(stage_request[2].line)),
      .check_enable     (stage_hold[2]),
      .way_hit          (way_hit[w]),
      .way_valid        (way_valid[w]),
      .way_dirty        (way_dirty[w]),
      .way_corrected    (way_corrected[w]),
      .way_uncorrectable(way_uncorrectable[w]),
      .way_word         (way_word[w])
    );
  end

  assign plru_read_enable = grant_lookup & ~sweeping;
  assign plru_read_set = set_of(grant_request.line);

  // set hazard against lookups in P1 to P4 and queued tag writes
  assign head_sets[0] = home_set;
  assign head_sets[1] = probe_set;
  assign head_sets[2] = replay_set;

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++)
      write_queued[i] = write_count[3] | (3'(i - 32'(write_read_pointer)) < write_count[2:0]);
    for (int h = 0; h < 3; h++) begin
      set_hazard[h] = 1'b0;
      // a refused lookup holds its set too, until its RETRY is queued
      for (int k = 1; k <= 4; k++)
        if ((stage_hold[k] || stage_retry[k]) && set_of(stage_request[k].line) == head_sets[h])
          set_hazard[h] = 1'b1;
      for (int i = 0; i < WRITE_DEPTH; i++)
        if (write_queued[i] && write_queue[i].set == head_sets[h])
          set_hazard[h] = 1'b1;
    end
  end

  // Replays and FILLs hold no response slot: a replay's answer is queued or
  // owed at P4, and an unexpected FILL's ERROR goes to the error register.
  assign grant_fill = (grant_request.port == PORT_HOME) & (grant_request.op == OP_FILL);

  // pipeline registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 4; k++) begin
        stage_valid[k] <= 1'b0;
        stage_hold[k] <= 1'b0;
        stage_retry[k] <= 1'b0;
        stage_error[k] <= 1'b0;
        stage_reserve[k] <= 1'b0;
      end
      stage_allocate <= 1'b0;
      stage_defer <= 1'b0;
    end else begin
      stage_valid[1] <= grant_lookup & ~grant_replay & ~grant_fill & (p0_hold_entry | p0_retry | p0_protocol_error);
      stage_hold[1] <= grant_lookup & p0_hold_entry;
      stage_retry[1] <= grant_lookup & p0_retry;
      stage_error[1] <= grant_lookup & p0_protocol_error;
      stage_reserve[1] <= grant_lookup & p0_victim_reserve;
      stage_allocate <= grant_lookup & p0_allocate;
      stage_defer <= grant_lookup & p0_defer;
      for (int k = 2; k <= 4; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_hold[k] <= stage_hold[k-1];
        stage_retry[k] <= stage_retry[k-1];
        stage_error[k] <= stage_error[k-1];
        stage_reserve[k] <= stage_reserve[k-1];
      end
    end
  end

  // P1 loads on every clock because the grant comes too late for a gate.
  always_ff @(posedge clk) begin
    stage_replay[1] <= grant_replay;
    stage_fill[1] <= grant_fill;
    stage_entry[1] <= p0_entry;
    stage_request[1] <= grant_request;
  end

  // P2 to P4 load only behind a lookup that holds an entry, is refused or
  // is an error, because no other lookup is read past P1.
  assign p2_load = stage_hold[1] | stage_retry[1] | stage_error[1];
  assign p3_load = stage_hold[2] | stage_retry[2] | stage_error[2];
  assign p4_load = stage_hold[3] | stage_retry[3] | stage_error[3];

  rac_clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (p2_load),
    .test_enable(scan_en),
    .gated_clk  (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    stage_replay[2] <= stage_replay[1];
    stage_fill[2] <= stage_fill[1];
    stage_entry[2] <= stage_entry[1];
    stage_request[2] <= stage_request[1];
    p2_reserved <= p1_reserved;
  end

  rac_clock_gate u_p3_gate (
    .clk        (clk),
    .enable     (p3_load),
    .test_enable(scan_en),
    .gated_clk  (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    stage_replay[3] <= stage_replay[2];
    stage_fill[3] <= stage_fill[2];
    stage_entry[3] <= stage_entry[2];
    stage_request[3] <= stage_request[2];
    p3_reserved <= p2_reserved;
  end

  assign p1_hold_entry = stage_hold[1];
  assign p1_allocate = stage_allocate;
  assign p1_defer = stage_defer;
  assign p1_replay = stage_replay[1];
  assign p1_victim_reserve = stage_reserve[1];
  assign p1_entry = stage_entry[1];
  assign p1_request = stage_request[1];
  assign later_victim_reserve = {stage_reserve[4], stage_reserve[3], stage_reserve[2]};

  // p3: hit, victim and errors
  assign p3_lookup = stage_hold[3] & ~stage_retry[3];
  assign p3_fill = (stage_request[3].port == PORT_HOME) & (stage_request[3].op == OP_FILL);
  assign p3_check = p3_lookup & ~p3_fill;
  assign p3_read = (stage_request[3].port == PORT_HOME) & (stage_request[3].op == OP_READ);
  assign p3_writeback = (stage_request[3].port == PORT_HOME) & (stage_request[3].op == OP_WRITEBACK);
  assign p3_probe = (stage_request[3].port == PORT_LINK);
  assign p3_share = p3_probe & (stage_request[3].op == OP_SHARE);

  // a reserved frame is neither a hit nor a victim
  assign hit_vector = way_hit & ~p3_reserved;
  assign hit = |hit_vector;
  assign hit_way = lowest(hit_vector);
  assign hit_dirty = way_dirty[hit_way];

  assign eligible_vector = ~p3_reserved;
  assign invalid_vector = ~way_valid & eligible_vector;
  assign tree_way = plru_way(plru_tree);
  assign no_victim = ~|eligible_vector;

  always_comb begin
    if (|invalid_vector)
      victim_way = lowest(invalid_vector);
    else if (eligible_vector[tree_way])
      victim_way = tree_way;
    else
      victim_way = lowest(eligible_vector);
  end

  assign invalidate_probe = p3_probe & hit & ~hit_dirty & ~p3_share;

  // A reserved frame belongs to its entry, whose tag write may already be
  // queued behind this lookup, so its check bits are neither corrected nor
  // reported here and no tag write of this lookup goes to it.
  assign checked_uncorrectable = way_uncorrectable & ~p3_reserved;
  assign checked_corrected = way_corrected & ~p3_reserved;
  assign uncorrectable = |checked_uncorrectable;
  assign uncorrectable_way = lowest(checked_uncorrectable);
  assign corrected = |checked_corrected;
  assign corrected_way = lowest(checked_corrected);
  assign victim_refused = p3_check & ~uncorrectable & ~hit & ~p3_probe & no_victim;
  assign victim_refused_entry = stage_entry[3];
  assign retry = stage_retry[3] | victim_refused;

  // A read hit's command goes to the crossing from here, a cycle ahead of
  // the other commands, to keep the hit within its latency budget.
  assign hit_command_valid = p3_check & ~uncorrectable & hit & (p3_read | p3_writeback | hit_dirty);
  assign hit_command_op = p3_writeback ? CMD_WRITE : CMD_READ;
  assign hit_command_entry = stage_entry[3];
  assign hit_command_set = set_of(stage_request[3].line);
  assign hit_command_way = hit_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_update <= 1'b0;
      p4_respond <= 1'b0;
      p4_write <= 1'b0;
      p4_touch <= 1'b0;
      p4_count_hit <= 1'b0;
      p4_count_miss <= 1'b0;
      p4_count_corrected <= 1'b0;
      p4_count_uncorrectable <= 1'b0;
      p4_victim_allocate <= 1'b0;
      p4_fill_error <= 1'b0;
    end else begin
      p4_update <= stage_hold[3];
      p4_respond <= 1'b0;
      p4_fill_error <= 1'b0;
      p4_write <= 1'b0;
      p4_touch <= 1'b0;
      p4_count_hit <= 1'b0;
      p4_count_miss <= 1'b0;
      p4_count_corrected <= 1'b0;
      p4_count_uncorrectable <= 1'b0;
      p4_victim_allocate <= 1'b0;
      if (stage_error[3]) begin
        p4_respond <= ~p3_fill;
        p4_fill_error <= p3_fill;
      end else if (retry) begin
        p4_respond <= 1'b1;
      end else if (p3_check && uncorrectable) begin
        p4_respond <= 1'b1;
        p4_write <= 1'b1;
        p4_count_uncorrectable <= 1'b1;
      end else if (p3_check) begin
        p4_count_corrected <= corrected;
        if (p3_probe) begin
          p4_respond <= ~(hit & hit_dirty);
          p4_write <= invalidate_probe | corrected;
        end else begin
          p4_write <= corrected;
          p4_touch <= 1'b1;
          p4_count_hit <= p3_read & hit;
          p4_count_miss <= p3_read & ~hit;
          p4_respond <= p3_read & ~hit;
          p4_victim_allocate <= ~hit & way_valid[victim_way] & way_dirty[victim_way];
        end
      end
    end
  end

  // p4 request and response fields, read with a response or the set hazard
  rac_clock_gate u_p4_gate (
    .clk        (clk),
    .enable     (p4_load),
    .test_enable(scan_en),
    .gated_clk  (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    stage_replay[4] <= stage_replay[3];
    stage_entry[4] <= stage_entry[3];
    stage_request[4] <= stage_request[3];
    p4_request <= stage_request[3];

    p4_probe_response <= p3_probe & ~stage_error[3] & ~uncorrectable;
    p4_state_after <= (hit & p3_share) ? STATE_CLEAN : STATE_INVALID;
    if (stage_error[3]) begin
      p4_status <= STATUS_ERROR;
      p4_cause <= CAUSE_PROTOCOL;
      p4_response_way <= 3'd0;
    end else if (retry) begin
      p4_status <= STATUS_RETRY;
      p4_cause <= 2'd0;
      p4_response_way <= 3'd0;
    end else if (uncorrectable) begin
      p4_status <= STATUS_ERROR;
      p4_cause <= CAUSE_TAG;
      p4_response_way <= uncorrectable_way;
    end else if (p3_probe) begin
      p4_status <= hit ? STATUS_PRB_CLEAN : STATUS_PRB_MISS;
      p4_cause <= 2'd0;
      p4_response_way <= hit ? hit_way : 3'd0;
    end else begin
      p4_status <= STATUS_MISS;
      p4_cause <= 2'd0;
      p4_response_way <= victim_way;
    end
  end

  // p4 outcome fields, read by the pending table with p4_update only
  rac_clock_gate u_p4_outcome_gate (
    .clk        (clk),
    .enable     (stage_hold[3]),
    .test_enable(scan_en),
    .gated_clk  (p4_outcome_clk)
  );

  always_ff @(posedge p4_outcome_clk) begin
    p4_entry <= stage_entry[3];
    p4_command_sent <= hit_command_taken;
    p4_retire <= retry | stage_error[3] | (p3_check & uncorrectable)
               | (p3_check & p3_probe & ~(hit & hit_dirty));
    p4_wait_fill <= p3_check & p3_read & ~hit;
    p4_command <= p3_fill | (p3_check & ((p3_read & hit) | p3_writeback | (p3_probe & hit & hit_dirty)));
    p4_command_op <= (p3_fill | p3_writeback) ? CMD_WRITE : CMD_READ;
    p4_frame_valid <= stage_hold[3] & ~p3_fill & ~uncorrectable & hit
                    | p3_check & ~uncorrectable & ~hit & ~p3_probe & ~retry;
    p4_frame_keep <= p3_fill;
    p4_way <= hit ? hit_way : victim_way;
    p4_writeback_hit <= hit;
    p4_was_clean <= ~hit_dirty;
    p4_victim_valid <= ~hit & way_valid[victim_way];
    p4_victim_dirty <= ~hit & way_valid[victim_way] & way_dirty[victim_way];
    p4_victim_tag <= way_word[victim_way][TAG_WIDTH-1:0];
    p4_error_dirty <= way_dirty[uncorrectable_way];
    p4_tree <= plru_touch(plru_tree, hit ? hit_way : victim_way);
  end

  // The tag write fields load only where p4_write can rise. The flags of every
  // way stand in for the reserved-masked ones to keep this enable short.
  assign write_wanted = p3_check & (p3_probe | (|way_corrected) | (|way_uncorrectable));

  rac_clock_gate u_p4_write_gate (
    .clk        (clk),
    .enable     (write_wanted),
    .test_enable(scan_en),
    .gated_clk  (p4_write_clk)
  );

  // tag write: invalidate a failed way, a probed clean line, or write back a correction
  always_ff @(posedge p4_write_clk) begin
    if (uncorrectable) begin
      p4_write_way <= uncorrectable_way;
      p4_write_word <= {STATE_INVALID, 28'd0};
    end else if (invalidate_probe) begin
      p4_write_way <= hit_way;
      p4_write_word <= {STATE_INVALID, 28'd0};
    end else begin
      p4_write_way <= corrected_way;
      p4_write_word <= way_word[corrected_way];
    end
  end

  assign p4_line = p4_request.line;
  assign p4_command_wanted = ~p4_command_sent;

  // p4 response
  assign p4_response_valid = p4_respond;
  assign p4_response_port = p4_request.port;
  assign p4_replay = stage_replay[4];
  assign fill_error_inflight = (stage_error[1] & stage_fill[1]) | (stage_error[2] & stage_fill[2])
                             | (stage_error[3] & stage_fill[3]) | p4_fill_error;

  always_comb begin
    if (p4_probe_response && !stage_retry[4])
      p4_response = probe_word(p4_status, p4_request.id, p4_request.line, p4_response_way, p4_state_after);
    else if (p4_status == STATUS_MISS)
      p4_response = response_word(p4_status, p4_request.id, p4_request.line, p4_response_way, 1'b0,
                                  p4_victim_valid, p4_victim_dirty, p4_victim_valid ? p4_victim_tag : '0,
                                  p4_entry, 2'd0);
    else
      p4_response = response_word(p4_status, p4_request.id, p4_request.line, p4_response_way, 1'b0,
                                  1'b0, 1'b0, '0, '0, p4_cause);
  end

  // p4 replacement update, or the sweep
  assign plru_write_enable = sweeping | p4_touch;
  assign plru_write_set = sweeping ? sweep_count[SET_WIDTH-1:0] : set_of(p4_request.line);
  assign plru_write_tree = sweeping ? 7'd0 : p4_tree;

  // lookups in flight that will answer at P4, per port
  // split into P1 and P1 to P3, which are in P2 to P4 a cycle later
  assign home_inflight_first = stage_valid[1] & (stage_request[1].port == PORT_HOME);
  assign link_inflight_first = stage_valid[1] & (stage_request[1].port == PORT_LINK);

  always_comb begin
    home_inflight_later = '0;
    link_inflight_later = '0;
    for (int k = 1; k <= 3; k++) begin
      if (stage_valid[k] && stage_request[k].port == PORT_HOME)
        home_inflight_later = home_inflight_later + 2'd1;
      if (stage_valid[k] && stage_request[k].port == PORT_LINK)
        link_inflight_later = link_inflight_later + 2'd1;
    end
  end

  // tag write queue
  assign write_push_lookup = p4_write;
  assign write_from_lookup = '{set: set_of(p4_request.line), way: p4_write_way, word: p4_write_word,
                               release_entry: 1'b0, entry: '0};
  assign write_push_completion = completion_write_valid;
  assign write_from_completion = '{set: completion_write_set, way: completion_write_way,
                                   word: completion_write_word, release_entry: completion_write_release,
                                   entry: completion_write_entry};
  assign write_first = write_push_lookup ? write_from_lookup : write_from_completion;

  rac_clock_gate u_write_queue_gate (
    .clk        (clk),
    .enable     (write_push_lookup | write_push_completion),
    .test_enable(scan_en),
    .gated_clk  (write_queue_clk)
  );

  always_ff @(posedge write_queue_clk) begin
    if (write_push_lookup || write_push_completion)
      write_queue[write_write_pointer] <= write_first;
    if (write_push_lookup && write_push_completion)
      write_queue[write_write_pointer + 3'd1] <= write_from_completion;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_read_pointer <= '0;
      write_write_pointer <= '0;
    end else begin
      write_count <= write_count + 4'(write_push_lookup) + 4'(write_push_completion) - 4'(grant_write);
      write_write_pointer <= write_write_pointer + 3'(write_push_lookup) + 3'(write_push_completion);
      if (grant_write)
        write_read_pointer <= write_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      release_valid <= 1'b0;
    else
      release_valid <= grant_write & write_head.release_entry;
  end

  always_ff @(posedge clk) begin
    if (grant_write)
      release_entry <= write_head.entry;
  end

  // Every lookup in P1 to P4 and every completion in flight may still push a
  // write, so a lookup is granted only with room for all of them. The room
  // is compared a cycle ahead, less the lookup that is in P1 by then.
  assign write_room_next = 5'(WRITE_DEPTH) - 5'(write_count) - 5'(write_push_lookup) - 5'(write_push_completion)
                         + 5'(grant_write) - 5'(stage_hold[1]) - 5'(stage_hold[2]) - 5'(stage_hold[3])
                         - 5'(completion_inflight_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_room_at_least <= '1;
    end else begin
      write_room_at_least[2] <= ~write_room_next[4] & (write_room_next >= 5'd2);
      write_room_at_least[3] <= ~write_room_next[4] & (write_room_next >= 5'd3);
    end
  end

  assign write_queue_pending = (write_count != 4'd0);
  assign write_queue_credit = stage_hold[1] ? write_room_at_least[3] : write_room_at_least[2];

  // events
  assign event_read_hit = p4_count_hit;
  assign event_read_miss = p4_count_miss;
  assign event_retry = p4_respond & (p4_status == STATUS_RETRY);
  assign event_defer = stage_defer;
  assign event_corrected = p4_count_corrected;
  assign event_uncorrectable = p4_count_uncorrectable;
  assign event_data_loss = p4_count_uncorrectable & p4_error_dirty;
  assign error_set = set_of(p4_request.line);
  assign error_way = p4_response_way;
  assign error_dirty = p4_error_dirty;

  // access order
  write_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_count <= 4'(WRITE_DEPTH));
  write_only_when_queued: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    grant_write |-> write_count != 4'd0 && !sweeping);
  no_lookup_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sweeping |-> !grant_lookup && !grant_write);
  read_compare_then_command: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hit_command_valid |-> $past(stage_hold[2], 1) && $past(stage_hold[1], 2));
  // disable iff reads the reset's current value, which a one-cycle reset has
  // already dropped at the edge that clears P4, so the sampled reset is checked too
  command_then_update: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hit_command_valid && !rst |=> p4_update && p4_command);
  one_hit_per_set: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p3_check && !uncorrectable |-> $onehot0(hit_vector));
  victim_not_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p3_check && !uncorrectable && !hit && !p3_probe && !no_victim |-> !p3_reserved[victim_way]);
  no_write_to_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p3_check && (uncorrectable || corrected || invalidate_probe)
    |-> !p3_reserved[uncorrectable ? uncorrectable_way : invalidate_probe ? hit_way : corrected_way]);
  set_exclusive: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage_hold[1] |-> !(stage_hold[2] && set_of(stage_request[2].line) == set_of(stage_request[1].line))
                   && !(stage_hold[3] && set_of(stage_request[3].line) == set_of(stage_request[1].line))
                   && !(stage_hold[4] && set_of(stage_request[4].line) == set_of(stage_request[1].line)));

endmodule
