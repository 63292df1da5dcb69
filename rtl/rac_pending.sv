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
  input  logic                   p4_response_valid,
  input  logic                   p4_response_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]            p4_response,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   p4_replay,
  output logic                   p4_response_queued,
  input  logic                   p4_fill_error,
  input  logic                   fill_error_inflight,
  output logic                   fill_room,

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
  input  logic                   write_queue_credit,
  output logic [1:0]             completion_inflight_next,
  input  logic                   dram_lost,

  // completion responses, and owed ones queued later
  output logic                   completion_response_valid,
  output logic                   completion_response_port,
  output logic [95:0]            completion_response,
  input  logic                   home_room,
  input  logic                   link_room,
  output logic [3:0]             home_held_next,
  output logic [3:0]             link_held_next,

  output logic                   completion_write_valid,
  output logic [SET_WIDTH-1:0]   completion_write_set,
  output logic [2:0]             completion_write_way,
  output logic [31:0]            completion_write_word,
  output logic                   completion_write_release,
  output logic [ENTRY_WIDTH-1:0] completion_write_entry,

  // deferred lists
  input  logic [ENTRIES-1:0]     list_nonempty,
  input  logic [ENTRIES-1:0]     list_head_port,
  input  logic [7:0]             defer_free_slots,
  output logic                   pop_valid,
  output logic [ENTRY_WIDTH-1:0] pop_entry,
  input  logic                   pop_ready,

  output logic                   event_writeback,
  output logic                   event_fill,
  output logic                   event_data_loss,
  output logic                   event_dram_error,
  output logic [5:0]             entries_used,
  output logic                   fill_owed
);

  localparam int COUNT_WIDTH = 7;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int PROBE_LIMIT = 8;
  localparam int RECORDS = PROBE_LIMIT;
  localparam int RECORD_WIDTH = $clog2(RECORDS);

  // status code of an owed ERROR with cause 0; code 5 is ERROR with cause 1
  localparam logic [2:0] CODE_TAG_ERROR = 3'd6;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  // what an owed response needs that a later owner of the entry may overwrite
  typedef struct packed {
    logic [2:0] status;
    logic       clean_after;
    logic [7:0] id;
    logic [2:0] way;
    logic [2:0] slice;
  } owed_t;

  // A MISS or WB_DONE takes its victim fields from the entry, which passes
  // only to a probe while it owes them, and probes never write those fields.
  typedef struct packed {
    logic [2:0] status;
    logic [7:0] id;
    logic [2:0] way;
    logic [2:0] slice;
  } home_owed_t;

  typedef owed_t link_owed_t;

  // reads with an index from outside the table
  function automatic index_t bounded(input logic [ENTRY_WIDTH-1:0] index);
    bounded = (32'(index) < ENTRIES) ? index_t'(index) : '0;
  endfunction

  // entry state
  logic [ENTRIES-1:0]     valid;
  logic [ENTRIES-1:0][2:0] phase;
  logic [ENTRIES-1:0]     frame_valid;
  logic [ENTRIES-1:0]     command_wanted;
  logic [ENTRIES-1:0]     outstanding;
  logic [ENTRIES-1:0]     victim_busy;
  logic [ENTRIES-1:0]     handover_wanted;
  logic [ENTRIES-1:0]     lost;
  logic [ENTRIES-1:0]     scrub;
  logic [ENTRIES-1:0]     refuse_waiters;
  logic [ENTRIES-1:0]     retry_queued;

  // entry request fields
  logic [LINE_WIDTH-1:0]  line [ENTRIES];
  logic [7:0]             id [ENTRIES];
  logic [2:0]             kind [ENTRIES];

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

  // responses owed to a port that had no room at the completion
  logic [ENTRIES-1:0]     owed_home;
  logic [ENTRIES-1:0]     owed_link;
  logic [ENTRIES-1:0]     owes;
  home_owed_t             owed_home_record [ENTRIES];
  logic [ENTRIES-1:0]     owe_home_vector;
  logic [ENTRIES-1:0]     owe_link_vector;
  logic [ENTRIES-1:0]     queued_home_vector;
  logic [ENTRIES-1:0]     queued_link_vector;

  // link-layer records, one per probe that can be in the slice
  logic [RECORDS-1:0]     record_used;
  logic [ENTRY_WIDTH-1:0] record_entry [RECORDS];
  link_owed_t             record_fields [RECORDS];
  logic [RECORDS-1:0]     record_allocate;
  logic [RECORDS-1:0]     record_release;
  logic                   record_used_clk;
  logic [RECORD_WIDTH-1:0] record_free;
  logic [RECORD_WIDTH-1:0] record_free_high;
  logic [RECORDS-1:0]     c0_record_match;
  link_owed_t             c0_link_fields;
  logic [RECORD_WIDTH-1:0] c1_record_index;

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
  logic [ENTRIES-1:0]     victim_retire_vector;
  logic [ENTRIES-1:0]     keep_vector;
  logic [ENTRIES-1:0]     free_now;
  logic [ENTRIES-1:0]     handover_now;
  logic [ENTRIES-1:0]     visible;
  logic [ENTRIES-1:0]     flag_load;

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
  logic [2:0]             freed;
  logic [2:0]             freed_late;
  logic [COUNT_WIDTH-1:0] reservations;
  logic [COUNT_WIDTH-1:0] free_count_next;
  logic [COUNT_WIDTH-1:0] spare_next;
  logic [4:1]             spare_at_least;
  logic [1:0]             p1_claims;
  logic [7:0]             slots_next;
  logic [PROBE_LIMIT+2:1] slots_at_least;
  logic                   defer_available;
  logic                   home_defer_available;
  logic [3:0]             probes_in_flight;
  logic [3:0]             probes_next;
  logic                   probe_granted;
  logic [1:0]             probe_answered;
  logic                   probe_room;
  logic                   new_request_room;
  logic                   replay_room;
  logic                   is_home;
  logic                   is_read_or_writeback;
  logic                   is_fill;
  logic                   is_probe;
  logic                   line_refused;
  logic [ENTRIES-1:0]     owner_refused_vector;
  logic [ENTRIES-1:0]     retry_queued_vector;
  logic [ENTRIES-1:0]     fresh_join_vector;
  logic                   p1_line_answered;
  logic                   p1_fresh_join;

  // issue and pop picks
  logic [ENTRIES-1:0]     issue_candidates;
  logic [ENTRY_WIDTH-1:0] issue_pick;
  logic                   issue_load;
  logic [ENTRIES-1:0]     handover_candidates;
  logic [ENTRY_WIDTH-1:0] handover_pick;
  logic                   pop_load;

  // replay answers at P4
  owed_t                  p4_answer;
  logic                   p4_owe;
  logic                   p4_owe_home;
  logic                   p4_owe_link;
  logic                   p4_claim_home;
  logic                   p4_claim_link;
  logic [ENTRIES-1:0]     p4_owe_home_vector;
  logic                   c1_owe_link;

  // ERROR of an unexpected FILL
  logic                   fill_error_valid;
  logic [7:0]             fill_error_id;
  logic [LINE_WIDTH-1:0]  fill_error_line;
  logic                   fill_error_waiting;
  logic                   c0_fill_error;
  logic                   c1_fill_error;

  // owed responses taken again through the completion stages
  logic                   c1_claim_home;
  logic                   c1_claim_link;
  logic [ENTRIES-1:0]     reissue_home_candidates;
  logic [ENTRIES-1:0]     reissue_link_candidates;
  logic                   reissue_home_ready;
  logic                   reissue_link_ready;
  logic                   reissue_port;
  logic                   reissue_prefer_link;
  logic [ENTRY_WIDTH-1:0] reissue_pick;
  logic                   take_reissue;
  logic [1:0]             reissue_home_next;
  logic [1:0]             reissue_link_next;

  // completion stages
  logic                   take_completion;
  logic                   take_repair;
  logic [ENTRY_WIDTH-1:0] repair_pick;
  logic                   c0_clk;
  logic                   c0_valid;
  logic [ENTRY_WIDTH-1:0] c0_entry;
  logic                   c0_error;
  logic                   c0_scrub;
  logic                   c0_reissue;
  logic                   c0_port;
  logic                   c1_valid;
  logic                   c1_reissue;
  logic                   c1_port;
  owed_t                  c1_record;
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
  logic                   c1_retire;
  logic                   c1_partner_done;
  logic [3:0]             c1_write_state;
  logic                   c1_answer_valid;
  logic                   c1_answer_port;
  logic [2:0]             c1_answer_status;
  logic                   c1_answer_room;
  logic                   c1_owe;
  owed_t                  c1_answer;
  owed_t                  answer_fields;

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

  function automatic logic [RECORD_WIDTH-1:0] encode_record(input logic [RECORDS-1:0] vector);
    encode_record = '0;
    for (int r = 0; r < RECORDS; r++)
      encode_record = encode_record | (vector[r] ? RECORD_WIDTH'(r) : '0);
  endfunction

  function automatic owed_t home_answer(input home_owed_t record);
    home_answer = '{status: record.status, clean_after: 1'b0, id: record.id, way: record.way, slice: record.slice};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic home_owed_t home_record(input owed_t answer);
    home_record = '{status: answer.status, id: answer.id, way: answer.way, slice: answer.slice};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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

  function automatic logic [95:0] answer_word(
    input logic                  port,
    input owed_t                 fields,
    input logic [LINE_WIDTH-1:3] line_key,
    input logic                  hit,
    input logic                  old_valid,
    input logic                  old_dirty,
    input logic [TAG_WIDTH-1:0]  old_tag,
    input logic [5:0]            entry
  );
    logic [LINE_WIDTH-1:0] address;
    address = {line_key, fields.slice};
    if (fields.status == CODE_TAG_ERROR)
      answer_word = response_word(STATUS_ERROR, fields.id, address, fields.way, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_TAG);
    else if (fields.status == STATUS_ERROR[2:0])
      answer_word = response_word(STATUS_ERROR, fields.id, address, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0, CAUSE_DRAM);
    else if (port == PORT_LINK)
      answer_word = probe_word({1'b0, fields.status}, fields.id, address, fields.way,
                               fields.clean_after ? STATE_CLEAN : STATE_INVALID);
    else if (fields.status == STATUS_WB_DONE[2:0])
      answer_word = response_word(STATUS_WB_DONE, fields.id, address, fields.way, hit, old_valid & ~hit,
                                  old_dirty & ~hit, hit ? '0 : old_tag, '0, 2'd0);
    else if (fields.status == STATUS_MISS[2:0])
      answer_word = response_word(STATUS_MISS, fields.id, address, fields.way, 1'b0, old_valid, old_dirty,
                                  old_valid ? old_tag : '0, entry, 2'd0);
    else
      answer_word = response_word({1'b0, fields.status}, fields.id, address, fields.way, 1'b0, 1'b0, 1'b0,
                                  '0, '0, 2'd0);
  endfunction

  for (genvar e = 0; e < ENTRIES; e++) begin : g_flags
    assign waiting_fill[e] = valid[e] & (phase[e] == PHASE_WAIT_FILL);
    assign reserved[e] = valid[e] & frame_valid[e];

    victim_frame_released: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(valid[e] && frame_valid[e] && kind[e] == KIND_VICTIM && phase[e] == PHASE_HANDOVER));
  end

  // retirement: an entry with waiters passes to the head waiter, and one
  // that owes a response stays until the response is queued
  assign retire_vector = decode(p4_update & p4_retire, p4_entry)
                       | decode(c1_retire, c1_entry)
                       | decode(release_valid, release_entry);
  assign victim_retire_vector = decode(c1_retire & (c1_kind == KIND_VICTIM), c1_entry);
  assign p1_append_vector = decode(p1_defer, p1_entry);
  assign keep_vector = list_nonempty | p1_append_vector;
  assign owes = owed_home | owed_link;
  assign free_now = (retire_vector | handover_wanted) & ~keep_vector & ~owes & ~owe_home_vector & ~owe_link_vector;
  assign handover_now = retire_vector & ~free_now;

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
  assign fill_owed = |waiting_fill;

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
      for (int k = 1; k <= PROBE_LIMIT + 2; k++)
        slots_at_least[k] <= (slots_next >= 8'(k));
    end
  end

  // A new READ or WRITEBACK leaves PROBE_LIMIT deferred slots for probes, and
  // at most PROBE_LIMIT probes are in the table, so neither port can take all
  // that the other needs while its own responses are held.
  assign new_request_room = spare_at_least[2 + 32'(p1_claims)];
  assign replay_room = spare_at_least[1 + 32'(p1_claims)];
  assign defer_available = p1_defer ? slots_at_least[2] : slots_at_least[1];
  assign home_defer_available = p1_defer ? slots_at_least[PROBE_LIMIT + 2] : slots_at_least[PROBE_LIMIT + 1];
  assign probe_resources = replay_room & defer_available & probe_room;

  // probes from their lookup to their response in the queue
  assign probe_granted = p0_lookup & ~p0_replay & (p0_request.port == PORT_LINK);
  assign probe_answered = 2'(p4_response_queued & (p4_response_port == PORT_LINK))
                        + 2'(completion_response_valid & (completion_response_port == PORT_LINK));
  assign probes_next = probes_in_flight + 4'(probe_granted) - 4'(probe_answered);

  always_ff @(posedge clk) begin
    if (rst) begin
      probes_in_flight <= '0;
      probe_room <= 1'b1;
    end else begin
      probes_in_flight <= probes_next;
      probe_room <= (probes_next < 4'(PROBE_LIMIT));
    end
  end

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
        if (line_refused || !new_request_room || (any_match && !home_defer_available)) begin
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
  // turn.
  assign owner_refused_vector = decode(p0_lookup & p0_replay & p0_retry & is_read_or_writeback, p0_owner)
                              | decode(victim_refused, victim_refused_entry);

  // Once the refused owner's RETRY is queued, P0 refuses the line's new READs
  // and WRITEBACKs until the home agent takes it, and the home agent sends no
  // more until every earlier one is answered. A READ or WRITEBACK that joins the
  // list after that was therefore sent after the RETRY was taken, and ends the
  // refusal of its list.
  assign retry_queued_vector = decode(p4_update & p4_response_queued & (p4_response_port == PORT_HOME)
                                      & (p4_response[3:0] == STATUS_RETRY), p4_entry)
                             | (queued_home_vector & {ENTRIES{c1_record.status == STATUS_RETRY[2:0]}});
  assign p1_fresh_join = p1_defer & p1_line_answered & (p1_request.port == PORT_HOME);
  assign fresh_join_vector = decode(p1_fresh_join, p1_entry);

  // These flags stay on the free clock, because a refusal is known only late
  // in P0 and at the victim choice of P3, too late for a gate enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      refuse_waiters <= '0;
      retry_queued <= '0;
      p1_line_answered <= 1'b0;
    end else begin
      refuse_waiters <= (refuse_waiters & ~fresh_join_vector | owner_refused_vector) & ~free_now;
      retry_queued <= (retry_queued & ~fresh_join_vector & ~owner_refused_vector | retry_queued_vector) & ~free_now;
      p1_line_answered <= |(line_match & retry_queued);
    end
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

  // Each term is an event that writes one of the flags of the entry, so the
  // gate closes only in cycles in which every flag keeps its value.
  assign flag_load = {ENTRIES{rst | dram_lost}}
                   | p1_write_vector | p4_any_vector | victim_vector | c1_vector | partner_vector
                   | issue_vector | hit_sent_vector | completion_vector | repair_vector | pop_load_vector
                   | retire_vector | free_now
                   | owe_home_vector | queued_home_vector | owe_link_vector | queued_link_vector;

  // entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic flag_clk;
    logic request_clk;
    logic outcome_clk;

    rac_clock_gate u_flag_gate (
      .clk        (clk),
      .enable     (flag_load[e]),
      .test_enable(scan_en),
      .gated_clk  (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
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

        // A DIRTY victim's frame already belongs to the miss that chose it,
        // whose own entry reserves it until the FILL or WRITEBACK is written.
        // The victim's entry gives it up when its read completes, because a
        // waiter that takes the entry may replay long after that write.
        if (victim_retire_vector[e])
          frame_valid[e] <= 1'b0;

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
          handover_wanted[e] <= 1'b0;
        end

        if (handover_now[e]) begin
          phase[e] <= PHASE_HANDOVER;
          handover_wanted[e] <= 1'b1;
        end
      end
    end

    // command in flight, and commands lost with the DRAM side
    always_ff @(posedge flag_clk) begin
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

    // responses owed by the entry
    always_ff @(posedge flag_clk) begin
      if (rst) begin
        owed_home[e] <= 1'b0;
        owed_link[e] <= 1'b0;
      end else begin
        owed_home[e] <= (owed_home[e] | owe_home_vector[e]) & ~queued_home_vector[e];
        owed_link[e] <= (owed_link[e] | owe_link_vector[e]) & ~queued_link_vector[e];
      end
    end

    // request fields
    logic [LINE_WIDTH-1:0]  line_field;
    logic [7:0]             id_field;
    logic [2:0]             kind_field;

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
      end else begin
        line_field <= p1_request.line;
        id_field <= p1_request.id;
        kind_field <= kind_of(p1_request.port, p1_request.op);
      end
    end

    assign line[e] = line_field;
    assign id[e] = id_field;
    assign kind[e] = kind_field;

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
        was_clean_field <= p4_was_clean;
        // a probe that owns the entry meanwhile keeps the fields of an owed WB_DONE
        if (!owed_home[e]) begin
          writeback_hit_field <= p4_writeback_hit;
          victim_valid_field <= p4_victim_valid;
          victim_dirty_field <= p4_victim_dirty;
          victim_tag_field <= p4_victim_tag;
        end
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

    // owed home-agent response
    logic       owed_home_clk;
    home_owed_t owed_home_field;

    rac_clock_gate u_owed_home_gate (
      .clk        (clk),
      .enable     (owe_home_vector[e]),
      .test_enable(scan_en),
      .gated_clk  (owed_home_clk)
    );

    always_ff @(posedge owed_home_clk) begin
      owed_home_field <= p4_owe_home_vector[e] ? home_record(p4_answer) : home_record(c1_answer);
    end

    assign owed_home_record[e] = owed_home_field;
  end

  // Owed probe answers take a record from a pool. Every probe counts against
  // PROBE_LIMIT until its answer is queued, so a probe that owes its answer
  // always finds one of the RECORDS records free.
  always_comb begin
    record_free = '0;
    for (int r = RECORDS - 1; r >= 0; r--)
      if (!record_used[r])
        record_free = RECORD_WIDTH'(r);
  end

  // a replay's answer at P4 and a completion's in c1 can be owed in one cycle
  always_comb begin
    record_free_high = '0;
    for (int r = 0; r < RECORDS; r++)
      if (!record_used[r])
        record_free_high = RECORD_WIDTH'(r);
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic                   record_clk;
    logic [ENTRY_WIDTH-1:0] entry_field;
    link_owed_t             answer_field;

    logic p4_allocate;

    assign p4_allocate = p4_owe_link && record_free_high == RECORD_WIDTH'(r);
    assign record_allocate[r] = (c1_owe_link && record_free == RECORD_WIDTH'(r)) || p4_allocate;
    assign record_release[r] = c1_reissue && c1_port == PORT_LINK && c1_record_index == RECORD_WIDTH'(r);
    assign c0_record_match[r] = record_used[r] & (record_entry[r] == c0_entry);

    rac_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_allocate[r]),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk) begin
      entry_field <= p4_allocate ? p4_entry : c1_entry;
      answer_field <= p4_allocate ? p4_answer : c1_answer;
    end

    assign record_entry[r] = entry_field;
    assign record_fields[r] = answer_field;

    record_owner_owes: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      record_used[r] |-> owed_link[bounded(record_entry[r])]);

    for (genvar other = r + 1; other < RECORDS; other++) begin : g_other
      record_unshared: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(record_used[r] && record_used[other] && record_entry[r] == record_entry[other]));
    end
  end

  rac_clock_gate u_record_used_gate (
    .clk        (clk),
    .enable     (rst | (|record_allocate) | (|record_release)),
    .test_enable(scan_en),
    .gated_clk  (record_used_clk)
  );

  always_ff @(posedge record_used_clk) begin
    if (rst)
      record_used <= '0;
    else
      record_used <= (record_used | record_allocate) & ~record_release;
  end

  always_comb begin
    c0_link_fields = '0;
    for (int r = 0; r < RECORDS; r++)
      if (c0_record_match[r])
        c0_link_fields = c0_link_fields | record_fields[r];
  end

  // free count, from registered events only
  always_comb begin
    freed = '0;
    for (int i = 0; i < ENTRIES; i++)
      freed = freed + 3'(free_now[i]);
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

  // hand-over: one list head read per cycle. A head waiter of a port that the
  // entry still owes a response waits, so one port's responses to a line stay
  // in order, while a waiter of the other port goes ahead. No response credit
  // is asked for, because the replay's answer can be owed at P4.
  assign handover_candidates = handover_wanted & list_nonempty
                             & ((list_head_port & ~owed_link) | (~list_head_port & ~owed_home));

  always_comb begin
    handover_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (handover_candidates[i])
        handover_pick = ENTRY_WIDTH'(i);
  end

  assign pop_load = (|handover_candidates) & (~pop_valid | pop_ready);

  always_ff @(posedge clk) begin
    if (rst)
      pop_valid <= 1'b0;
    else if (!pop_valid || pop_ready)
      pop_valid <= |handover_candidates;
  end

  assign home_held_next = 4'(reissue_home_next);
  assign link_held_next = 4'(reissue_link_next);

  // A replay holds no response slot. Its answer at P4 is queued when its port
  // has room that the completion in c1 does not claim, and is owed in the
  // entry otherwise, which owes nothing on that port by the hand-over rule.
  assign p4_answer = '{status: (p4_response[3:0] != STATUS_ERROR) ? p4_response[2:0]
                             : (p4_response[95:94] == CAUSE_TAG) ? CODE_TAG_ERROR : STATUS_ERROR[2:0],
                       clean_after: (p4_response[60:57] == STATE_CLEAN), id: p4_response[11:4],
                       way: p4_response[56:54], slice: p4_response[14:12]};
  assign p4_claim_home = p4_response_valid & p4_replay & (p4_response_port == PORT_HOME);
  assign p4_claim_link = p4_response_valid & p4_replay & (p4_response_port == PORT_LINK);
  assign p4_owe_home = p4_claim_home & (~home_room | c1_claim_home);
  assign p4_owe_link = p4_claim_link & (~link_room | c1_claim_link);
  assign p4_owe = p4_owe_home | p4_owe_link;
  assign p4_response_queued = p4_response_valid & ~p4_owe;
  assign p4_owe_home_vector = decode(p4_owe_home, p4_entry);

  // ERROR of an unexpected FILL, queued through the completion stages
  assign fill_room = ~fill_error_valid & ~fill_error_inflight;
  assign fill_error_waiting = fill_error_valid & ~c0_fill_error & ~c1_fill_error;

  always_ff @(posedge clk) begin
    if (rst)
      fill_error_valid <= 1'b0;
    else if (p4_fill_error)
      fill_error_valid <= 1'b1;
    else if (c1_fill_error)
      fill_error_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (p4_fill_error) begin
      fill_error_id <= p4_response[11:4];
      fill_error_line <= p4_line;
    end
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

  // Completions are taken whenever the tag write queue has room, whatever the
  // response queues hold, so a held port never stops the completion crossing.
  assign cpl_ready = write_queue_credit & ~dram_lost;
  assign take_completion = cpl_valid & cpl_ready;
  assign take_repair = ~take_completion & write_queue_credit & ~dram_lost & (|(lost | scrub));
  assign completion_inflight_next = 2'(take_completion | take_repair) + 2'(c0_valid);

  // owed responses: the FILL error first, then lowest entry first, the ports
  // in turn, only with room and never in a cycle in which the completion in
  // c1 or a replay at P4 claims the same port
  assign reissue_home_candidates = owed_home & ~decode(c0_reissue & ~c0_fill_error & (c0_port == PORT_HOME), c0_entry)
                                 & ~queued_home_vector;
  assign reissue_link_candidates = owed_link & ~decode(c0_reissue & (c0_port == PORT_LINK), c0_entry)
                                 & ~queued_link_vector;
  assign reissue_home_ready = home_room & ~c1_claim_home & ~p4_claim_home
                            & ((|reissue_home_candidates) | fill_error_waiting);
  assign reissue_link_ready = link_room & ~c1_claim_link & ~p4_claim_link & (|reissue_link_candidates);
  assign reissue_port = reissue_link_ready & (~reissue_home_ready | reissue_prefer_link);
  assign take_reissue = (reissue_home_ready | reissue_link_ready) & ~take_completion & ~take_repair;

  always_comb begin
    reissue_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (reissue_port ? reissue_link_candidates[i] : reissue_home_candidates[i])
        reissue_pick = ENTRY_WIDTH'(i);
  end

  assign reissue_home_next = 2'(take_reissue & (reissue_port == PORT_HOME)) + 2'(c0_reissue & (c0_port == PORT_HOME));
  assign reissue_link_next = 2'(take_reissue & (reissue_port == PORT_LINK)) + 2'(c0_reissue & (c0_port == PORT_LINK));

  always_ff @(posedge clk) begin
    if (rst)
      reissue_prefer_link <= 1'b0;
    else if (take_reissue)
      reissue_prefer_link <= (reissue_port == PORT_HOME);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c0_reissue <= 1'b0;
      c1_reissue <= 1'b0;
      c0_fill_error <= 1'b0;
      c1_fill_error <= 1'b0;
    end else begin
      c0_valid <= (take_completion & (32'(cpl_data[ENTRY_WIDTH-1:0]) < ENTRIES)) | take_repair;
      c1_valid <= c0_valid;
      c0_reissue <= take_reissue;
      c1_reissue <= c0_reissue;
      c0_fill_error <= take_reissue & (reissue_port == PORT_HOME) & fill_error_waiting;
      c1_fill_error <= c0_fill_error;
    end
  end

  rac_clock_gate u_c0_gate (
    .clk        (clk),
    .enable     (take_completion | take_repair | take_reissue),
    .test_enable(scan_en),
    .gated_clk  (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    if (take_completion) begin
      c0_entry <= cpl_data[ENTRY_WIDTH-1:0];
      c0_error <= cpl_data[6];
      c0_scrub <= 1'b0;
    end else if (take_repair) begin
      c0_entry <= repair_pick;
      c0_error <= 1'b1;
      c0_scrub <= ~lost[index_t'(repair_pick)];
    end else if (take_reissue) begin
      c0_entry <= reissue_pick;
      c0_port <= reissue_port;
    end
  end

  // c1: entry fields of the completed command
  always_ff @(posedge clk) begin
    if (c0_valid || c0_reissue) begin
      c1_entry <= c0_entry;
      c1_error <= c0_error;
      c1_scrub <= c0_scrub;
      c1_port <= c0_port;
      c1_record <= (c0_port == PORT_LINK) ? c0_link_fields : home_answer(owed_home_record[bounded(c0_entry)]);
      c1_record_index <= encode_record(c0_record_match);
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
    end
  end

  // c1: response, tag write and retirement
  always_comb begin
    c1_answer_valid = 1'b0;
    c1_answer_port = PORT_HOME;
    c1_answer_status = STATUS_ERROR[2:0];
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
          c1_answer_valid = 1'b1;
          c1_answer_status = c1_error ? STATUS_ERROR[2:0] : STATUS_HIT[2:0];
        end
        KIND_WRITEBACK: begin
          c1_answer_valid = 1'b1;
          c1_answer_status = c1_error ? STATUS_ERROR[2:0] : STATUS_WB_DONE[2:0];
          completion_write_valid = c1_error | ~c1_writeback_hit | c1_was_clean;
          c1_write_state = c1_error ? STATE_INVALID : STATE_DIRTY;
          event_writeback = ~c1_error;
        end
        KIND_FILL: begin
          c1_answer_valid = 1'b1;
          c1_answer_status = c1_error ? STATUS_ERROR[2:0] : STATUS_FILL_DONE[2:0];
          completion_write_valid = 1'b1;
          c1_write_state = c1_error ? STATE_INVALID : STATE_CLEAN;
          event_fill = ~c1_error;
        end
        KIND_INVALIDATE, KIND_SHARE: begin
          c1_answer_valid = 1'b1;
          c1_answer_port = PORT_LINK;
          c1_answer_status = c1_error ? STATUS_ERROR[2:0] : STATUS_PRB_DIRTY[2:0];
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

  // The response goes to its queue when the port has room. Otherwise the
  // entry owes it and the completion's other work goes on.
  assign c1_answer = '{status: c1_answer_status, clean_after: (c1_kind == KIND_SHARE), id: c1_id,
                       way: c1_way, slice: c1_line[2:0]};
  assign c1_answer_room = (c1_answer_port == PORT_LINK) ? link_room : home_room;
  assign c1_owe = c1_answer_valid & ~c1_answer_room;
  assign c1_claim_home = c1_answer_valid & (c1_answer_port == PORT_HOME);
  assign c1_claim_link = c1_answer_valid & (c1_answer_port == PORT_LINK);
  assign c1_owe_link = c1_owe & (c1_answer_port == PORT_LINK);
  assign owe_home_vector = decode(c1_owe & (c1_answer_port == PORT_HOME), c1_entry) | p4_owe_home_vector;
  assign owe_link_vector = decode(c1_owe_link, c1_entry) | decode(p4_owe_link, p4_entry);
  assign queued_home_vector = decode(c1_reissue & ~c1_fill_error & (c1_port == PORT_HOME), c1_entry);
  assign queued_link_vector = decode(c1_reissue & (c1_port == PORT_LINK), c1_entry);

  assign answer_fields = c1_reissue ? c1_record : c1_answer;
  assign completion_response_valid = c1_reissue | (c1_answer_valid & c1_answer_room);
  assign completion_response_port = c1_reissue ? c1_port : c1_answer_port;
  assign completion_response = c1_fill_error
                             ? response_word(STATUS_ERROR, fill_error_id, fill_error_line, 3'd0, 1'b0, 1'b0, 1'b0, '0, '0,
                                             CAUSE_PROTOCOL)
                             : answer_word(completion_response_port, answer_fields, c1_line[LINE_WIDTH-1:3],
                                           c1_writeback_hit, c1_victim_valid, c1_victim_dirty, c1_victim_tag, c1_entry);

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
    && defer_available == (defer_free_slots > 8'(p1_defer))
    && home_defer_available == (defer_free_slots > 8'(PROBE_LIMIT) + 8'(p1_defer))
    && probe_room == (probes_in_flight < 4'(PROBE_LIMIT)));
  probes_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    probes_in_flight <= 4'(PROBE_LIMIT));
  completion_taken_without_response_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_queue_credit && !dram_lost |-> cpl_ready);
  owing_entry_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (free_now & (owes | owe_home_vector | owe_link_vector)) == '0
    && !(p1_allocate && owes[index_t'(p1_entry)])
    && !(p4_victim_allocate && owes[index_t'(highest_free)]));
  owed_port_waiter_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p0_lookup && p0_replay |-> !((p0_request.port == PORT_LINK) ? owed_link[bounded(p0_owner)]
                                                                   : owed_home[bounded(p0_owner)]));
  handover_without_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|(handover_wanted & list_nonempty & ((list_head_port & ~owed_link) | (~list_head_port & ~owed_home))))
    && (!pop_valid || pop_ready) |-> pop_load);
  replay_answer_owed_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p4_owe |-> !(p4_owe_home ? owed_home[bounded(p4_entry)] : owed_link[bounded(p4_entry)]) && p4_update);
  fill_error_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p4_fill_error |-> !fill_error_valid);
  one_owed_answer_per_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((owed_home & owe_home_vector) == '0) && ((owed_link & owe_link_vector) == '0));
  record_pool_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!(c1_owe_link || p4_owe_link) || record_used != '1)
    && (!(c1_owe_link && p4_owe_link) || record_free != record_free_high)
    && $countones(record_used) <= 32'(probes_in_flight));
  record_per_owed_answer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $countones(record_used) == $countones(owed_link)
    && (!(c0_reissue && c0_port == PORT_LINK) || $onehot(c0_record_match)));
  owed_home_passes_to_probe: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p0_lookup && p0_replay && owed_home[bounded(p0_owner)] |-> p0_request.port == PORT_LINK);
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
