module rac_pending
  import rac_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // p0: check and allocation
  input  logic                   p0_lookup,
  input  logic                   p0_replay,
  input  logic [ENTRY_WIDTH-1:0] p0_owner,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t               p0_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   p0_hold_entry,
  output logic                   p0_allocate,
  output logic                   p0_defer,
  output logic                   p0_retry,
  output logic                   p0_protocol_error,
  output logic                   p0_victim_reserve,
  output logic [ENTRY_WIDTH-1:0] p0_entry,
  output logic                   probe_resources,
  input  logic                   home_line_refused,
  input  logic                   home_refused,
  input  logic                   victim_refused,
  input  logic [ENTRY_WIDTH-1:0] victim_refused_entry,

  // p1: entry write, deferral, reserved frames of the set
  input  logic                   p1_hold_entry,
  input  logic                   p1_allocate,
  input  logic                   p1_defer,
  input  logic                   p1_replay,
  input  logic                   p1_victim_reserve,
  input  logic [ENTRY_WIDTH-1:0] p1_entry,
  input  request_t               p1_request,
  output logic [WAYS-1:0]        p1_reserved,
  input  logic [2:0]             later_victim_reserve,

  // p3: read hit command sent straight to the crossing
  input  logic                   hit_command_sent,
  input  logic [ENTRY_WIDTH-1:0] hit_command_entry,

  // p4: outcome of the lookup
  input  logic                   p4_update,
  input  logic [ENTRY_WIDTH-1:0] p4_entry,
  input  logic [LINE_WIDTH-1:0]  p4_line,
  input  logic                   p4_retire,
  input  logic                   p4_wait_fill,
  input  logic                   p4_command,
  input  logic                   p4_command_op,
  input  logic                   p4_command_wanted,
  input  logic                   p4_frame_valid,
  input  logic                   p4_frame_keep,
  input  logic [2:0]             p4_way,
  input  logic                   p4_writeback_hit,
  input  logic                   p4_was_clean,
  input  logic                   p4_victim_valid,
  input  logic                   p4_victim_dirty,
  input  logic [TAG_WIDTH-1:0]   p4_victim_tag,
  input  logic                   p4_victim_allocate,

  // tag write done for an entry
  input  logic                   release_valid,
  input  logic [ENTRY_WIDTH-1:0] release_entry,

  // DRAM commands from the table
  output logic                   issue_valid,
  input  logic                   issue_ready,
  output logic                   issue_op,
  output logic [ENTRY_WIDTH-1:0] issue_entry,
  output logic [SET_WIDTH-1:0]   issue_set,
  output logic [2:0]             issue_way,

  // DRAM completions
  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   completion_space,
  output logic [1:0]             completion_inflight_next,
  input  logic                   dram_lost,

  output logic                   completion_response_valid,
  output logic                   completion_response_port,
  output logic                   completion_response_barrier,
  output logic [95:0]            completion_response,

  output logic                   completion_write_valid,
  output logic [SET_WIDTH-1:0]   completion_write_set,
  output logic [2:0]             completion_write_way,
  output logic [31:0]            completion_write_word,
  output logic                   completion_write_release,
  output logic [ENTRY_WIDTH-1:0] completion_write_entry,

  // deferred lists
  input  logic [ENTRIES-1:0]     list_nonempty,
  input  logic [7:0]             defer_free_slots,
  output logic                   pop_valid,
  output logic [ENTRY_WIDTH-1:0] pop_entry,
  input  logic                   pop_ready,

  output logic                   event_writeback,
  output logic                   event_fill,
  output logic                   event_data_loss,
  output logic                   event_dram_error,
  output logic [5:0]             entries_used
);

  localparam int COUNT_WIDTH = 7;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  typedef logic [INDEX_WIDTH-1:0] index_t;

  // reads with an index from outside the table
  function automatic index_t bounded(input logic [ENTRY_WIDTH-1:0] index);
    bounded = (32'(index) < ENTRIES) ? index_t'(index) : '0;
  endfunction

  // entry state
  logic [ENTRIES-1:0]     valid;
  logic [2:0]             phase [ENTRIES];
  logic [ENTRIES-1:0]     frame_valid;
  logic [ENTRIES-1:0]     command_wanted;
  logic [ENTRIES-1:0]     outstanding;
  logic [ENTRIES-1:0]     victim_busy;
  logic [ENTRIES-1:0]     handover_wanted;
  logic [ENTRIES-1:0]     lost;
  logic [ENTRIES-1:0]     scrub;
  logic [ENTRIES-1:0]     refuse_waiters;

  // entry request fields
  logic [LINE_WIDTH-1:0]  line [ENTRIES];
  logic [7:0]             id [ENTRIES];
  logic [2:0]             kind [ENTRIES];
  logic [ENTRIES-1:0]     replayed;

  // entry outcome fields
  logic [2:0]             way [ENTRIES];
  logic [ENTRIES-1:0]     command_op;
  logic [ENTRIES-1:0]     writeback_hit;
  logic [ENTRIES-1:0]     was_clean;
  logic [ENTRIES-1:0]     victim_valid;
  logic [ENTRIES-1:0]     victim_dirty;
  logic [TAG_WIDTH-1:0]   victim_tag [ENTRIES];
  logic [ENTRY_WIDTH-1:0] partner [ENTRIES];

  logic [ENTRIES-1:0]     waiting_fill;
  logic [ENTRIES-1:0]     reserved;

  // decoded events
  logic [ENTRIES-1:0]     p1_write_vector;
  logic [ENTRIES-1:0]     p1_allocate_vector;
  logic [ENTRIES-1:0]     p1_append_vector;
  logic [ENTRIES-1:0]     p4_update_vector;
  logic [ENTRIES-1:0]     p4_any_vector;
  logic [ENTRIES-1:0]     victim_vector;
  logic [ENTRIES-1:0]     hit_sent_vector;
  logic [ENTRIES-1:0]     issue_vector;
  logic [ENTRIES-1:0]     pop_load_vector;
  logic [ENTRIES-1:0]     completion_vector;
  logic [ENTRIES-1:0]     repair_vector;
  logic [ENTRIES-1:0]     c1_vector;
  logic [ENTRIES-1:0]     partner_vector;
  logic [ENTRIES-1:0]     retire_vector;
  logic [ENTRIES-1:0]     keep_vector;
  logic [ENTRIES-1:0]     free_now;
  logic [ENTRIES-1:0]     handover_now;
  logic [ENTRIES-1:0]     visible;

  // p0 signals
  logic [ENTRIES-1:0]     line_match;
  logic                   previous_match;
  logic                   any_match;
  logic [ENTRY_WIDTH-1:0] match_entry;
  logic                   fill_match;
  logic [ENTRIES-1:0]     free_vector;
  logic [ENTRY_WIDTH-1:0] lowest_free;
  logic [ENTRY_WIDTH-1:0] highest_free;
  logic [COUNT_WIDTH-1:0] free_count;
  logic [1:0]             freed;
  logic [1:0]             freed_late;
  logic [COUNT_WIDTH-1:0] reservations;
  logic [COUNT_WIDTH-1:0] free_count_next;
  logic [COUNT_WIDTH-1:0] spare_next;
  logic [4:1]             spare_at_least;
  logic [1:0]             p1_claims;
  logic [7:0]             slots_next;
  logic [2:1]             slots_at_least;
  logic                   defer_available;
  logic                   new_request_room;
  logic                   replay_room;
  logic                   is_home;
  logic                   is_read_or_writeback;
  logic                   is_fill;
  logic                   is_probe;
  logic                   line_refused;
  logic [ENTRIES-1:0]     owner_refused_vector;

  // issue and pop picks
  logic [ENTRIES-1:0]     issue_candidates;
  logic [ENTRY_WIDTH-1:0] issue_pick;
  logic                   issue_load;
  logic [ENTRY_WIDTH-1:0] handover_pick;
  logic                   pop_load;

  // completion stages
  logic                   take_completion;
  logic                   take_repair;
  logic [ENTRY_WIDTH-1:0] repair_pick;
  logic                   c0_valid;
  logic [ENTRY_WIDTH-1:0] c0_entry;
  logic                   c0_error;
  logic                   c0_scrub;
  logic                   c1_valid;
  logic [ENTRY_WIDTH-1:0] c1_entry;
  logic                   c1_error;
  logic                   c1_scrub;
  logic [2:0]             c1_phase;
  logic [2:0]             c1_kind;
  logic [LINE_WIDTH-1:0]  c1_line;
  logic [7:0]             c1_id;
  logic [2:0]             c1_way;
  logic                   c1_writeback_hit;
  logic                   c1_was_clean;
  logic                   c1_victim_valid;
  logic                   c1_victim_dirty;
  logic [TAG_WIDTH-1:0]   c1_victim_tag;
  logic [ENTRY_WIDTH-1:0] c1_partner;
  logic                   c1_replayed;
  logic                   c1_retire;
  logic                   c1_partner_done;
  logic [3:0]             c1_write_state;

  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [ENTRY_WIDTH-1:0] index);
    decode = '0;
    for (int i = 0; i < ENTRIES; i++)
      decode[i] = enable & (index == ENTRY_WIDTH'(i));
  endfunction

  // The vector holds at most one bit, so the index is an OR of masks.
  function automatic logic [ENTRY_WIDTH-1:0] encode(input logic [ENTRIES-1:0] vector);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++)
      encode = encode | (vector[i] ? ENTRY_WIDTH'(i) : '0);
  endfunction

  function automatic logic [2:0] kind_of(input logic port, input logic [3:0] op);
    if (port == PORT_LINK)
      kind_of = (op == OP_SHARE) ? KIND_SHARE : KIND_INVALIDATE;
    else if (op == OP_WRITEBACK)
      kind_of = KIND_WRITEBACK;
    else if (op == OP_FILL)
      kind_of = KIND_FILL;
    else
      kind_of = KIND_READ;
  endfunction

  for (genvar e = 0; e < ENTRIES; e++) begin : g_flags
    assign waiting_fill[e] = valid[e] & (phase[e] == PHASE_WAIT_FILL);
    assign reserved[e] = valid[e] & frame_valid[e];
  end

  // retirement: an entry with waiters passes to the head waiter
  assign retire_vector = decode(p4_update & p4_retire, p4_entry)
                       | decode(c1_retire, c1_entry)
                       | decode(release_valid, release_entry);
  assign p1_append_vector = decode(p1_defer, p1_entry);
  assign keep_vector = list_nonempty | p1_append_vector;
  assign free_now = retire_vector & ~keep_vector;
  assign handover_now = retire_vector & keep_vector;

  // An entry freed this cycle is hidden from the check, so a request to its
  // line allocates afresh instead of joining a list that nobody will replay.
  assign visible = valid & ~free_now;

  // p0: line check against the table and the entry allocated last cycle
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign line_match[e] = visible[e] & (line[e][LINE_WIDTH-1:3] == p0_request.line[LINE_WIDTH-1:3]);
  end

  assign previous_match = p1_allocate & (p1_request.line[LINE_WIDTH-1:3] == p0_request.line[LINE_WIDTH-1:3]);
  assign any_match = previous_match | (|line_match);
  assign match_entry = previous_match ? p1_entry : encode(line_match);
  assign fill_match = |(line_match & waiting_fill);

  // free entries, lowest for requests, highest for dirty victims
  assign p1_allocate_vector = decode(p1_allocate, p1_entry);
  assign free_vector = ~valid & ~p1_allocate_vector;

  always_comb begin
    lowest_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (free_vector[i])
        lowest_free = ENTRY_WIDTH'(i);
  end

  always_comb begin
    highest_free = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (free_vector[i])
        highest_free = ENTRY_WIDTH'(i);
  end

  // Every READ or WRITEBACK in P1 to P4 holds one free entry for a dirty
  // victim, so the victim allocation at P4 always finds one. The counts are
  // compared a cycle ahead and only the claims of P1 are taken off here,
  // because these flags feed the arbiter in front of the line check.
  assign reservations = COUNT_WIDTH'(p1_allocate) + COUNT_WIDTH'(p1_victim_reserve)
                      + COUNT_WIDTH'(later_victim_reserve[0]) + COUNT_WIDTH'(later_victim_reserve[1])
                      + COUNT_WIDTH'(later_victim_reserve[2]);
  assign p1_claims = 2'(p1_allocate) + 2'(p1_victim_reserve);
  assign spare_next = free_count_next - COUNT_WIDTH'(p1_victim_reserve)
                    - COUNT_WIDTH'(later_victim_reserve[0]) - COUNT_WIDTH'(later_victim_reserve[1]);
  assign slots_next = defer_free_slots - 8'(p1_defer) + 8'(pop_valid & pop_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_at_least <= '1;
      slots_at_least <= '1;
    end else begin
      for (int k = 1; k <= 4; k++)
        spare_at_least[k] <= (spare_next >= COUNT_WIDTH'(k));
      for (int k = 1; k <= 2; k++)
        slots_at_least[k] <= (slots_next >= 8'(k));
    end
  end

  assign new_request_room = spare_at_least[2 + 32'(p1_claims)];
  assign replay_room = spare_at_least[1 + 32'(p1_claims)];
  assign defer_available = p1_defer ? slots_at_least[2] : slots_at_least[1];
  assign probe_resources = replay_room & defer_available;

  // p0 decision
  assign is_home = (p0_request.port == PORT_HOME);
  assign is_read_or_writeback = is_home & ((p0_request.op == OP_READ) | (p0_request.op == OP_WRITEBACK));
  assign is_fill = is_home & (p0_request.op == OP_FILL);
  assign is_probe = ~is_home & ((p0_request.op == OP_INVALIDATE) | (p0_request.op == OP_SHARE));

  // A READ or WRITEBACK to a line whose earlier request was refused, and that
  // the home agent sent before it took that RETRY, is refused as well, so that
  // requests to one line keep their order across a RETRY.
  assign line_refused = home_line_refused | home_refused;

  always_comb begin
    p0_hold_entry = 1'b0;
    p0_allocate = 1'b0;
    p0_defer = 1'b0;
    p0_retry = 1'b0;
    p0_protocol_error = 1'b0;
    p0_entry = lowest_free;
    if (p0_lookup) begin
      if (p0_replay) begin
        p0_hold_entry = 1'b1;
        p0_entry = p0_owner;
        p0_retry = is_read_or_writeback & (~replay_room | refuse_waiters[bounded(p0_owner)]);
      end else if (is_fill) begin
        p0_hold_entry = fill_match;
        p0_protocol_error = ~fill_match;
        p0_entry = match_entry;
      end else if (is_read_or_writeback) begin
        if (line_refused || !new_request_room || (any_match && !defer_available)) begin
          p0_retry = 1'b1;
        end else if (any_match) begin
          p0_defer = 1'b1;
          p0_entry = match_entry;
        end else begin
          p0_hold_entry = 1'b1;
          p0_allocate = 1'b1;
        end
      end else if (is_probe) begin
        if (any_match) begin
          p0_defer = 1'b1;
          p0_entry = match_entry;
        end else begin
          p0_hold_entry = 1'b1;
          p0_allocate = 1'b1;
        end
      end else begin
        p0_protocol_error = 1'b1;
      end
    end
  end

  assign p0_victim_reserve = p0_hold_entry & ~p0_retry & is_read_or_writeback;

  // The waiters behind a refused owner came after it, so they are refused in
  // turn until the list is empty.
  assign owner_refused_vector = decode(p0_lookup & p0_replay & p0_retry & is_read_or_writeback, p0_owner)
                              | decode(victim_refused, victim_refused_entry);

  always_ff @(posedge clk) begin
    if (rst)
      refuse_waiters <= '0;
    else
      refuse_waiters <= (refuse_waiters | owner_refused_vector) & ~free_now;
  end

  // p1: reserved frames of the set being read
  always_comb begin
    p1_reserved = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (reserved[i] && set_of(line[i]) == set_of(p1_request.line) && !(p1_hold_entry && p1_entry == ENTRY_WIDTH'(i)))
        p1_reserved[way[i]] = 1'b1;
  end

  // decoded updates
  assign p1_write_vector = decode(p1_hold_entry, p1_entry);
  assign p4_update_vector = decode(p4_update & ~p4_retire, p4_entry);
  assign p4_any_vector = decode(p4_update, p4_entry);
  assign victim_vector = decode(p4_victim_allocate, highest_free);
  assign hit_sent_vector = decode(hit_command_sent, hit_command_entry);
  assign issue_vector = decode(issue_load, issue_pick);
  assign pop_load_vector = decode(pop_load, handover_pick);
  assign completion_vector = decode(take_completion, cpl_data[ENTRY_WIDTH-1:0]);
  assign repair_vector = decode(take_repair, repair_pick);
  assign c1_vector = decode(c1_valid & ~c1_scrub & ~c1_retire, c1_entry);
  assign partner_vector = decode(c1_partner_done, c1_partner);

  // entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic request_clk;
    logic outcome_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[e] <= 1'b0;
        phase[e] <= PHASE_LOOKUP;
        frame_valid[e] <= 1'b0;
        command_wanted[e] <= 1'b0;
        victim_busy[e] <= 1'b0;
        handover_wanted[e] <= 1'b0;
      end else begin
        if (p1_write_vector[e]) begin
          valid[e] <= 1'b1;
          phase[e] <= PHASE_LOOKUP;
          if (p1_allocate)
            frame_valid[e] <= 1'b0;
          if (p1_replay || p1_allocate)
            victim_busy[e] <= 1'b0;
        end

        // An entry keeps the frame of its line while its line is in the
        // array, through hand-over too, so that no miss can pick that frame as
        // a victim and open a second entry for the line.
        if (p4_any_vector[e] && !p4_frame_keep)
          frame_valid[e] <= p4_frame_valid;

        if (p4_update_vector[e]) begin
          phase[e] <= p4_wait_fill ? PHASE_WAIT_FILL : PHASE_COMMAND;
          command_wanted[e] <= p4_command & p4_command_wanted;
          if (p4_victim_allocate)
            victim_busy[e] <= 1'b1;
        end

        if (victim_vector[e]) begin
          valid[e] <= 1'b1;
          phase[e] <= PHASE_COMMAND;
          frame_valid[e] <= 1'b1;
          command_wanted[e] <= 1'b1;
          victim_busy[e] <= 1'b0;
        end

        if (issue_vector[e])
          command_wanted[e] <= 1'b0;

        if (c1_vector[e])
          phase[e] <= PHASE_TAG_WRITE;

        if (partner_vector[e])
          victim_busy[e] <= 1'b0;

        if (pop_load_vector[e])
          handover_wanted[e] <= 1'b0;

        if (free_now[e]) begin
          valid[e] <= 1'b0;
          frame_valid[e] <= 1'b0;
        end

        if (handover_now[e]) begin
          phase[e] <= PHASE_HANDOVER;
          handover_wanted[e] <= 1'b1;
        end
      end
    end

    // command in flight, and commands lost with the DRAM side
    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[e] <= 1'b0;
        lost[e] <= 1'b0;
        scrub[e] <= 1'b0;
      end else if (dram_lost) begin
        outstanding[e] <= 1'b0;
        lost[e] <= lost[e] | outstanding[e] | hit_sent_vector[e] | issue_vector[e];
        scrub[e] <= scrub[e] | waiting_fill[e];
      end else begin
        if (hit_sent_vector[e] || issue_vector[e])
          outstanding[e] <= 1'b1;
        else if (completion_vector[e])
          outstanding[e] <= 1'b0;
        if (repair_vector[e]) begin
          if (lost[e])
            lost[e] <= 1'b0;
          else
            scrub[e] <= 1'b0;
        end
      end
    end

    // request fields
    logic [LINE_WIDTH-1:0]  line_field;
    logic [7:0]             id_field;
    logic [2:0]             kind_field;
    logic                   replayed_field;

    rac_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (p1_write_vector[e] | victim_vector[e]),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (victim_vector[e]) begin
        line_field <= {p4_victim_tag, set_of(p4_line), p4_line[2:0]};
        kind_field <= KIND_VICTIM;
        replayed_field <= 1'b0;
      end else begin
        line_field <= p1_request.line;
        id_field <= p1_request.id;
        kind_field <= kind_of(p1_request.port, p1_request.op);
        replayed_field <= p1_replay;
      end
    end

    assign line[e] = line_field;
    assign id[e] = id_field;
    assign kind[e] = kind_field;
    assign replayed[e] = replayed_field;

    // outcome fields
    logic [2:0]             way_field;
    logic                   command_op_field;
    logic                   writeback_hit_field;
    logic                   was_clean_field;
    logic                   victim_valid_field;
    logic                   victim_dirty_field;
    logic [TAG_WIDTH-1:0]   victim_tag_field;
    logic [ENTRY_WIDTH-1:0] partner_field;

    rac_clock_gate u_outcome_gate (
      .clk        (clk),
      .enable     (p4_any_vector[e] | victim_vector[e]),
      .test_enable(scan_en),
      .gated_clk  (outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
      if (victim_vector[e]) begin
        way_field <= p4_way;
        command_op_field <= CMD_READ;
        partner_field <= p4_entry;
      end else begin
        if (p4_frame_valid)
          way_field <= p4_way;
        command_op_field <= p4_command_op;
        writeback_hit_field <= p4_writeback_hit;
        was_clean_field <= p4_was_clean;
        victim_valid_field <= p4_victim_valid;
        victim_dirty_field <= p4_victim_dirty;
        victim_tag_field <= p4_victim_tag;
      end
    end

    assign way[e] = way_field;
    assign command_op[e] = command_op_field;
    assign writeback_hit[e] = writeback_hit_field;
    assign was_clean[e] = was_clean_field;
    assign victim_valid[e] = victim_valid_field;
    assign victim_dirty[e] = victim_dirty_field;
    assign victim_tag[e] = victim_tag_field;
    assign partner[e] = partner_field;
  end

  // free count, from registered events only
  always_comb begin
    freed = '0;
    for (int i = 0; i < ENTRIES; i++)
      freed = freed + 2'(free_now[i]);
  end

  // Freed entries are counted a cycle late, which only makes the admission
  // checks more cautious, to keep the count off the retirement path.
  assign free_count_next = free_count - COUNT_WIDTH'(p1_allocate) - COUNT_WIDTH'(p4_victim_allocate)
                         + COUNT_WIDTH'(freed_late);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_WIDTH'(ENTRIES);
      freed_late <= '0;
    end else begin
      free_count <= free_count_next;
      freed_late <= freed;
    end
  end

  assign entries_used = (ENTRIES - 32'(free_count) > 63) ? 6'd63 : 6'(ENTRIES - 32'(free_count));

  // DRAM commands: lowest entry that wants one, a write only after its
  // frame's dirty victim has been read
  assign issue_candidates = command_wanted & ~victim_busy;

  always_comb begin
    issue_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (issue_candidates[i])
        issue_pick = ENTRY_WIDTH'(i);
  end

  assign issue_valid = |issue_candidates;
  assign issue_load = issue_valid & issue_ready & ~dram_lost;
  assign issue_entry = issue_pick;
  assign issue_op = command_op[index_t'(issue_pick)];
  assign issue_set = set_of(line[index_t'(issue_pick)]);
  assign issue_way = way[index_t'(issue_pick)];

  // hand-over: one list head read per cycle
  always_comb begin
    handover_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (handover_wanted[i])
        handover_pick = ENTRY_WIDTH'(i);
  end

  assign pop_load = (|handover_wanted) & (~pop_valid | pop_ready);

  always_ff @(posedge clk) begin
    if (rst)
      pop_valid <= 1'b0;
    else if (!pop_valid || pop_ready)
      pop_valid <= |handover_wanted;
  end

  always_ff @(posedge clk) begin
    if (pop_load)
      pop_entry <= handover_pick;
  end

  // c0: completions first, then the entries left over from a DRAM-side reset
  always_comb begin
    repair_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (lost[i] || scrub[i])
        repair_pick = ENTRY_WIDTH'(i);
  end

  assign cpl_ready = completion_space & ~dram_lost;
  assign take_completion = cpl_valid & cpl_ready;
  assign take_repair = ~take_completion & completion_space & ~dram_lost & (|(lost | scrub));
  assign completion_inflight_next = 2'(take_completion | take_repair) + 2'(c0_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
    end else begin
      c0_valid <= (take_completion & (32'(cpl_data[ENTRY_WIDTH-1:0]) < ENTRIES)) | take_repair;
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_completion) begin
      c0_entry <= cpl_data[ENTRY_WIDTH-1:0];
      c0_error <= cpl_data[6];
      c0_scrub <= 1'b0;
    end else if (take_repair) begin
      c0_entry <= repair_pick;
      c0_error <= 1'b1;
      c0_scrub <= ~lost[index_t'(repair_pick)];
    end
  end

  // c1: entry fields of the completed command
  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_entry <= c0_entry;
      c1_error <= c0_error;
      c1_scrub <= c0_scrub;
      c1_phase <= phase[bounded(c0_entry)];
      c1_kind <= kind[bounded(c0_entry)];
      c1_line <= line[bounded(c0_entry)];
      c1_id <= id[bounded(c0_entry)];
      c1_way <= way[bounded(c0_entry)];
      c1_writeback_hit <= writeback_hit[bounded(c0_entry)];
      c1_was_clean <= was_clean[bounded(c0_entry)];
      c1_victim_valid <= victim_valid[bounded(c0_entry)];
      c1_victim_dirty <= victim_dirty[bounded(c0_entry)];
      c1_victim_tag <= victim_tag[bounded(c0_entry)];
      c1_partner <= partner[bounded(c0_entry)];
      c1_replayed <= replayed[bounded(c0_entry)];
    end
  end

  // c1: response, tag write and retirement
  always_comb begin
    completion_response_valid = 1'b0;
    completion_response_port = PORT_HOME;
    completion_response = '0;
    completion_write_valid = 1'b0;
    c1_write_state = STATE_INVALID;
    c1_partner_done = 1'b0;
    event_writeback = 1'b0;
    event_fill = 1'b0;
    event_data_loss = 1'b0;
    event_dram_error = 1'b0;
    if (c1_valid && c1_scrub) begin
      completion_write_valid = (c1_phase == PHASE_WAIT_FILL);
    end else if (c1_valid) begin
      event_dram_error = c1_error;
      case (c1_kind)
        KIND_READ: begin
          completion_response_valid = 1'b1;
          completion_response = c1_error
            ? response_word(STATUS_ERROR, c1_id, c1_line, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_DRAM)
            : response_word(STATUS_HIT, c1_id, c1_line, c1_way, 1'b0, 1'b0, 1'b0, '0, '0, 2'd0);
        end
        KIND_WRITEBACK: begin
          completion_response_valid = 1'b1;
          completion_response = c1_error
            ? response_word(STATUS_ERROR, c1_id, c1_line, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_DRAM)
            : response_word(STATUS_WB_DONE, c1_id, c1_line, c1_way, c1_writeback_hit,
                            c1_victim_valid & ~c1_writeback_hit, c1_victim_dirty & ~c1_writeback_hit,
                            c1_writeback_hit ? '0 : c1_victim_tag, '0, 2'd0);
          completion_write_valid = c1_error | ~c1_writeback_hit | c1_was_clean;
          c1_write_state = c1_error ? STATE_INVALID : STATE_DIRTY;
          event_writeback = ~c1_error;
        end
        KIND_FILL: begin
          completion_response_valid = 1'b1;
          completion_response = c1_error
            ? response_word(STATUS_ERROR, c1_id, c1_line, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_DRAM)
            : response_word(STATUS_FILL_DONE, c1_id, c1_line, c1_way, 1'b0, 1'b0, 1'b0, '0, '0, 2'd0);
          completion_write_valid = 1'b1;
          c1_write_state = c1_error ? STATE_INVALID : STATE_CLEAN;
          event_fill = ~c1_error;
        end
        KIND_INVALIDATE, KIND_SHARE: begin
          completion_response_valid = 1'b1;
          completion_response_port = PORT_LINK;
          completion_response = c1_error
            ? response_word(STATUS_ERROR, c1_id, c1_line, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_DRAM)
            : probe_word(STATUS_PRB_DIRTY, c1_id, c1_line, c1_way,
                         (c1_kind == KIND_SHARE) ? STATE_CLEAN : STATE_INVALID);
          completion_write_valid = ~c1_error;
          c1_write_state = (c1_kind == KIND_SHARE) ? STATE_CLEAN : STATE_INVALID;
        end
        default: begin
          c1_partner_done = 1'b1;
          event_data_loss = c1_error;
        end
      endcase
    end
  end

  assign completion_response_barrier = c1_replayed;
  assign c1_retire = c1_valid & ~c1_scrub & ~completion_write_valid;
  assign completion_write_set = set_of(c1_line);
  assign completion_write_way = c1_way;
  assign completion_write_word = {c1_write_state, (c1_write_state == STATE_INVALID) ? '0 : tag_of(c1_line)};
  assign completion_write_release = ~c1_scrub;
  assign completion_write_entry = c1_entry;

  // checks
  one_line_one_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p1_allocate |-> (valid & entry_line_match(p1_request.line[LINE_WIDTH-1:3])) == '0);
  reservations_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_count >= reservations);
  room_flags_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    new_request_room == (free_count - reservations >= COUNT_WIDTH'(2))
    && replay_room == (free_count - reservations >= COUNT_WIDTH'(1))
    && $countones(~valid) >= 32'(free_count) + 32'(freed_late)
    && defer_available == (defer_free_slots > 8'(p1_defer)));
  allocated_entry_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p0_allocate |-> !valid[index_t'(p0_entry)]);
  victim_entry_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p4_victim_allocate |-> free_vector[index_t'(highest_free)] && !(p0_allocate && p0_entry == highest_free));
  victim_line_has_no_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p4_victim_allocate |-> (valid & entry_line_match({p4_victim_tag, set_of(p4_line)})) == '0);
  one_command_per_hit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hit_command_sent |-> !outstanding[index_t'(hit_command_entry)] && !command_wanted[index_t'(hit_command_entry)]);
  one_command_per_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_load |-> !outstanding[index_t'(issue_pick)]);
  victim_read_before_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_load && issue_op == CMD_WRITE |-> !victim_busy[index_t'(issue_pick)]);
  completion_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take_completion |-> outstanding[index_t'(cpl_data[ENTRY_WIDTH-1:0])]);
  fill_owns_waiting_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p0_lookup && is_fill && p0_hold_entry |-> waiting_fill[index_t'(p0_entry)]);
  one_lookup_per_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(p1_hold_entry && p4_update && p1_entry == p4_entry));
  refused_line_stays_refused: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p0_lookup && !p0_replay && is_read_or_writeback && line_refused |-> p0_retry);

  function automatic logic [ENTRIES-1:0] entry_line_match(input logic [LINE_WIDTH-4:0] address);
    for (int i = 0; i < ENTRIES; i++)
      entry_line_match[i] = (line[i][LINE_WIDTH-1:3] == address);
  endfunction

endmodule
