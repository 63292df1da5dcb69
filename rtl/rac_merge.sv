module rac_merge
  import rac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [25:0]            carve_base,
  input  logic                   dram_ready,
  input  logic                   dram_lost,

  // read hit commands from P3
  input  logic                   hit_command_valid,
  input  logic                   hit_command_op,
  input  logic [ENTRY_WIDTH-1:0] hit_command_entry,
  input  logic [SET_WIDTH-1:0]   hit_command_set,
  input  logic [2:0]             hit_command_way,
  output logic                   hit_command_taken,

  // commands from the pending table
  input  logic                   issue_valid,
  output logic                   issue_ready,
  input  logic                   issue_op,
  input  logic [ENTRY_WIDTH-1:0] issue_entry,
  input  logic [SET_WIDTH-1:0]   issue_set,
  input  logic [2:0]             issue_way,

  // command crossing
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [71:0]            cmd_data,
  output logic                   command_starved,

  // responses
  input  logic                   p4_response_valid,
  input  logic                   p4_response_port,
  input  logic [95:0]            p4_response,
  input  logic                   completion_response_valid,
  input  logic                   completion_response_port,
  input  logic [95:0]            completion_response,

  // response slots
  input  logic                   home_inflight_first,
  input  logic                   link_inflight_first,
  input  logic [1:0]             home_inflight_later,
  input  logic [1:0]             link_inflight_later,
  input  logic [3:0]             home_held_next,
  input  logic [3:0]             link_held_next,
  output logic                   home_credit,
  output logic                   link_credit,
  output logic                   home_room,
  output logic                   link_room,

  output logic                   ha_rsp_valid,
  input  logic                   ha_rsp_ready,
  output logic [95:0]            ha_rsp_data,
  output logic                   ll_rsp_valid,
  input  logic                   ll_rsp_ready,
  output logic [95:0]            ll_rsp_data,

  // RETRY answers not yet taken by the home agent
  input  logic [LINE_WIDTH-1:3]  home_line,
  output logic                   home_line_refused,
  output logic                   retry_delivered,
  output logic [LINE_WIDTH-1:3]  retry_line,

  output logic                   event_probe
);

  localparam int COMMAND_PATIENCE = 4;
  localparam int COMMAND_DEPTH = 2;
  localparam int RESPONSE_DEPTH = 8;
  localparam int HOME = 0;
  localparam int LINK = 1;

  typedef struct packed {
    logic                   op;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [SET_WIDTH-1:0]   set;
    logic [2:0]             way;
  } command_t;

  // command queue
  command_t   command_queue [COMMAND_DEPTH];
  command_t   command_head;
  command_t   command_selected;
  logic       command_read_pointer;
  logic       command_write_pointer;
  logic [1:0] command_count;
  logic       command_push;
  logic       command_pop;
  logic       command_overtaken;
  logic [2:0] command_wait;
  logic       command_open;
  logic       select_queue;
  logic       command_queue_clk;

  // response queues
  logic [3:0]  response_count [2];
  logic [3:0]  response_sum [2];
  logic [3:0]  response_sum_less [2];
  logic [3:0]  response_count_next [2];
  logic        push_first [2];
  logic        push_second [2];
  logic [95:0] first_word [2];
  logic [1:0]  push_count [2];
  logic        response_pop [2];
  logic [4:0]  occupied_next [2];
  logic [5:0]  space_next [2];
  logic [5:0]  space_now [2];
  logic [3:1]  space_at_least [2];
  logic        response_clk [2];
  logic [95:0] head_word [2];
  logic [RESPONSE_DEPTH-1:0] retry_match;
  logic        home_valid;
  logic        link_valid;

  // DRAM commands: a P3 hit command always goes first
  assign command_open = dram_ready & ~dram_lost;
  assign command_head = command_queue[command_read_pointer];
  assign select_queue = (command_count != 2'd0) & ~hit_command_valid;
  assign command_selected = select_queue ? command_head
                          : '{op: hit_command_op, entry: hit_command_entry, set: hit_command_set, way: hit_command_way};

  assign cmd_valid = command_open & (hit_command_valid | (command_count != 2'd0));
  assign cmd_data = {24'd0, carve_base, command_selected.set, command_selected.way,
                     command_selected.entry, 1'b0, command_selected.op};
  assign hit_command_taken = hit_command_valid & ~select_queue & command_open & cmd_ready;
  assign command_pop = select_queue & command_open & cmd_ready;
  assign issue_ready = command_open & (command_count != 2'(COMMAND_DEPTH));
  assign command_push = issue_valid & issue_ready;

  rac_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_push),
    .test_enable(scan_en),
    .gated_clk  (command_queue_clk)
  );

  always_ff @(posedge command_queue_clk) begin
    if (command_push)
      command_queue[command_write_pointer] <= '{op: issue_op, entry: issue_entry, set: issue_set, way: issue_way};
  end

  // commands not yet in the crossing are lost with the DRAM side
  always_ff @(posedge clk) begin
    if (rst || dram_lost) begin
      command_count <= '0;
      command_read_pointer <= 1'b0;
      command_write_pointer <= 1'b0;
    end else begin
      command_count <= command_count + 2'(command_push) - 2'(command_pop);
      if (command_push)
        command_write_pointer <= ~command_write_pointer;
      if (command_pop)
        command_read_pointer <= ~command_read_pointer;
    end
  end

  // A head that has lost the crossing to hit commands in four cycles asks the
  // arbiter for a turn, a P0 cycle without a lookup. The count saturates, so
  // a turn whose slot finds the crossing full is asked for again.
  assign command_overtaken = (command_count != 2'd0) & hit_command_valid & command_open & cmd_ready;
  assign command_starved = (command_wait == 3'(COMMAND_PATIENCE));

  always_ff @(posedge clk) begin
    if (rst || dram_lost || command_pop)
      command_wait <= '0;
    else if (command_overtaken && !command_starved)
      command_wait <= command_wait + 3'd1;
  end

  hit_command_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hit_command_valid && command_open && cmd_ready |-> hit_command_taken);

  // response queues, P4 first and the completion second in one cycle
  assign push_first[HOME] = (p4_response_valid & (p4_response_port == PORT_HOME))
                          | (completion_response_valid & (completion_response_port == PORT_HOME));
  assign push_second[HOME] = p4_response_valid & (p4_response_port == PORT_HOME)
                           & completion_response_valid & (completion_response_port == PORT_HOME);
  assign push_first[LINK] = (p4_response_valid & (p4_response_port == PORT_LINK))
                          | (completion_response_valid & (completion_response_port == PORT_LINK));
  assign push_second[LINK] = p4_response_valid & (p4_response_port == PORT_LINK)
                           & completion_response_valid & (completion_response_port == PORT_LINK);
  assign first_word[HOME] = (p4_response_valid & (p4_response_port == PORT_HOME)) ? p4_response : completion_response;
  assign first_word[LINK] = (p4_response_valid & (p4_response_port == PORT_LINK)) ? p4_response : completion_response;

  assign response_pop[HOME] = ha_rsp_valid & ha_rsp_ready;
  assign response_pop[LINK] = ll_rsp_valid & ll_rsp_ready;

  // queues shift towards slot 0, so the port outputs come straight from flops
  for (genvar q = 0; q < 2; q++) begin : g_response
    logic [95:0] slot [RESPONSE_DEPTH];

    assign push_count[q] = 2'(push_first[q]) + 2'(push_second[q]);
    assign response_sum[q] = response_count[q] + 4'(push_count[q]);
    assign response_sum_less[q] = response_sum[q] - 4'd1;
    assign response_count_next[q] = response_pop[q] ? response_sum_less[q] : response_sum[q];
    assign head_word[q] = slot[0];

    rac_clock_gate u_response_gate (
      .clk        (clk),
      .enable     (push_first[q] | response_pop[q]),
      .test_enable(scan_en),
      .gated_clk  (response_clk[q])
    );

    // The port's ready comes late in the cycle, so each slot's next word is
    // chosen for a cycle with and without a pop, and the pop picks last.
    logic [95:0] slot_kept [RESPONSE_DEPTH];
    logic [95:0] slot_popped [RESPONSE_DEPTH];

    always_comb begin
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        slot_kept[i] = slot[i];
        if (push_first[q] && response_count[q] == 4'(i))
          slot_kept[i] = first_word[q];
        else if (push_second[q] && response_count[q] + 4'd1 == 4'(i))
          slot_kept[i] = completion_response;

        slot_popped[i] = (i < RESPONSE_DEPTH - 1) ? slot[(i + 1) % RESPONSE_DEPTH] : slot[i];
        if (push_first[q] && response_count[q] - 4'd1 == 4'(i))
          slot_popped[i] = first_word[q];
        else if (push_second[q] && response_count[q] == 4'(i))
          slot_popped[i] = completion_response;
      end
    end

    always_ff @(posedge response_clk[q]) begin
      for (int i = 0; i < RESPONSE_DEPTH; i++)
        slot[i] <= response_pop[q] ? slot_popped[i] : slot_kept[i];
    end

    always_ff @(posedge clk) begin
      if (rst)
        response_count[q] <= '0;
      else
        response_count[q] <= response_count_next[q];
    end

    response_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      response_count[q] <= 4'(RESPONSE_DEPTH));

    if (q == HOME) begin : g_retry
      for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_slot
        assign retry_match[i] = (4'(i) < response_count[q]) & (slot[i][3:0] == STATUS_RETRY)
                              & (slot[i][53:15] == home_line);
      end
    end
  end

  // A RETRY that the home agent has not yet taken refuses later requests to
  // its line, which the home agent sent before it knew of the refusal.
  assign home_line_refused = |retry_match;
  assign retry_delivered = response_pop[HOME] & (head_word[HOME][3:0] == STATUS_RETRY);
  assign retry_line = head_word[HOME][53:15];

  // Each lookup in P1 to P4 and each owed response on its way holds a slot.
  // A lookup is granted with two free slots that nothing holds, because a
  // completion's response, a replay's answer or an owed response taken again
  // may claim the last one in the same cycle without holding it first. Those
  // need one such slot (room), and at most one of them claims it per cycle.
  // The space is compared a cycle ahead, less the lookup that is in P1 by then.
  // The space is compared without this cycle's pop, and the pop only chooses
  // between two compares, so that the port's ready stays off the subtraction.
  for (genvar q = 0; q < 2; q++) begin : g_occupied
    assign occupied_next[q] = 5'(response_count[q]) + 5'(push_count[q]);
  end

  assign space_next[HOME] = 6'(RESPONSE_DEPTH) - 6'(occupied_next[HOME]) - 6'(home_inflight_later)
                          - 6'(home_held_next);
  assign space_next[LINK] = 6'(RESPONSE_DEPTH) - 6'(occupied_next[LINK]) - 6'(link_inflight_later)
                          - 6'(link_held_next);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (rst) begin
        space_at_least[q] <= '1;
      end else begin
        space_at_least[q][1] <= ~space_next[q][5] & (response_pop[q] | (space_next[q] >= 6'd1));
        space_at_least[q][2] <= ~space_next[q][5] & (response_pop[q] ? (space_next[q] >= 6'd1) : (space_next[q] >= 6'd2));
        space_at_least[q][3] <= ~space_next[q][5] & (response_pop[q] ? (space_next[q] >= 6'd2) : (space_next[q] >= 6'd3));
      end
    end
  end

  assign home_credit = home_inflight_first ? space_at_least[HOME][3] : space_at_least[HOME][2];
  assign link_credit = link_inflight_first ? space_at_least[LINK][3] : space_at_least[LINK][2];
  assign home_room = home_inflight_first ? space_at_least[HOME][2] : space_at_least[HOME][1];
  assign link_room = link_inflight_first ? space_at_least[LINK][2] : space_at_least[LINK][1];

  always_ff @(posedge clk) begin
    if (rst) begin
      home_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      home_valid <= response_pop[HOME] ? (response_sum[HOME] != 4'd1) : (response_sum[HOME] != 4'd0);
      link_valid <= response_pop[LINK] ? (response_sum[LINK] != 4'd1) : (response_sum[LINK] != 4'd0);
    end
  end

  // ports
  assign ha_rsp_valid = home_valid;
  assign ha_rsp_data = head_word[HOME];
  assign ll_rsp_valid = link_valid;
  assign ll_rsp_data = head_word[LINK];
  assign event_probe = response_pop[LINK];

  // the held slots never exceed the free space
  for (genvar q = 0; q < 2; q++) begin : g_space_now
    assign space_now[q] = space_next[q] + 6'(response_pop[q]);

    slots_held_within_space: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !space_now[q][5]);
  end

  valid_with_data: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!home_valid || response_count[HOME] != 4'd0) && (!link_valid || response_count[LINK] != 4'd0));
  command_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    command_count <= 2'(COMMAND_DEPTH));

endmodule
