module rac_intake
  import rac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   accept_enable,
  input  logic                   home_enable,
  input  logic                   fill_owed,

  input  logic                   ha_req_valid,
  output logic                   ha_req_ready,
  // bits 95:54 of a request are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]            ha_req_data,
  input  logic                   ll_prb_valid,
  output logic                   ll_prb_ready,
  input  logic [95:0]            ll_prb_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   replay_valid,
  input  request_t               replay_request,
  input  logic [ENTRY_WIDTH-1:0] replay_entry,
  output logic [2:0]             replay_count,

  output logic [LINE_WIDTH-1:3]  home_line,
  output logic                   home_refused,
  input  logic                   retry_delivered,
  input  logic [LINE_WIDTH-1:3]  retry_line,
  output logic [SET_WIDTH-1:0]   home_set,
  output logic [SET_WIDTH-1:0]   probe_set,
  output logic [SET_WIDTH-1:0]   replay_set,
  input  logic [2:0]             set_hazard,
  input  logic                   write_queue_pending,
  input  logic                   write_queue_credit,
  input  logic                   home_credit,
  input  logic                   link_credit,
  input  logic                   probe_resources,
  input  logic                   fill_room,
  input  logic                   command_starved,

  output logic                   grant_write,
  output logic                   grant_lookup,
  output logic                   grant_replay,
  output logic [ENTRY_WIDTH-1:0] grant_owner,
  output request_t               grant_request
);

  localparam int DEPTH = 4;
  localparam int HOME = 0;
  localparam int PROBE = 1;
  localparam int REPLAY = 2;
  localparam int AGE_LIMIT = 8;

  logic                   push [3];
  logic                   pop [3];
  logic                   head_valid [3];
  logic [2:0]             count [3];
  logic [2:0]             tail [3];
  request_t               incoming [3];
  request_t               head [3];
  logic [ENTRY_WIDTH-1:0] owner [DEPTH];
  logic [2:0]             eligible;
  logic [2:1]             waiting;
  logic [2:1]             held;
  logic                   home_fill;
  logic                   others_lost;
  logic                   others_waiting;
  logic                   others_held;
  logic                   others_eligible;
  logic                   others_granted;
  logic [3:0]             others_age;
  logic                   age_turn;
  logic                   turn_start;
  logic [2:0]             turn_countdown;
  logic                   turn;
  logic                   storage_clk [3];
  logic                   home_ready;
  logic                   probe_ready;
  request_t               home_slot [DEPTH];
  logic [DEPTH-1:0]       home_slot_refused;
  logic [DEPTH-1:0]       retry_line_match;
  logic                   retry_line_incoming;
  logic                   offered_refused;

  // port handshakes, none before the sweep ends and the DRAM side is ready
  assign ha_req_ready = home_ready;
  assign ll_prb_ready = probe_ready;
  assign push[HOME] = ha_req_valid & ha_req_ready;
  assign push[PROBE] = ll_prb_valid & ll_prb_ready;
  assign push[REPLAY] = replay_valid;

  assign incoming[HOME] = '{port: PORT_HOME, op: ha_req_data[3:0], id: ha_req_data[11:4], line: ha_req_data[53:12]};
  assign incoming[PROBE] = '{port: PORT_LINK, op: ll_prb_data[3:0], id: ll_prb_data[11:4], line: ll_prb_data[53:12]};
  assign incoming[REPLAY] = replay_request;
  assign replay_count = count[REPLAY];

  // Ready comes from a register, so it follows the enable a cycle late. A
  // request taken in that cycle waits in its queue. Home-agent ready also
  // falls after another source lost P0, so that the home queue drains, and
  // before a command-queue turn, so that the turn never delays a fresh head.
  always_ff @(posedge clk) begin
    if (rst) begin
      home_ready <= 1'b0;
      probe_ready <= 1'b0;
    end else begin
      home_ready <= accept_enable & (count[HOME] + 3'(push[HOME]) - 3'(pop[HOME]) != 3'(DEPTH))
                  & ~others_lost & ~turn_start & (home_enable | fill_owed);
      probe_ready <= accept_enable & (count[PROBE] + 3'(push[PROBE]) - 3'(pop[PROBE]) != 3'(DEPTH));
    end
  end

  // queues shift towards slot 0, which feeds the arbiter straight from flops
  for (genvar q = 0; q < 3; q++) begin : g_queue
    request_t slot [DEPTH];

    assign head_valid[q] = (count[q] != 3'd0);
    assign head[q] = slot[0];
    assign tail[q] = count[q] - 3'(pop[q]);

    always_ff @(posedge clk) begin
      if (rst)
        count[q] <= '0;
      else
        count[q] <= count[q] + 3'(push[q]) - 3'(pop[q]);
    end

    rac_clock_gate u_storage_gate (
      .clk        (clk),
      .enable     (push[q] | pop[q]),
      .test_enable(scan_en),
      .gated_clk  (storage_clk[q])
    );

    always_ff @(posedge storage_clk[q]) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push[q] && tail[q] == 3'(i))
          slot[i] <= incoming[q];
        else if (pop[q] && i < DEPTH - 1)
          slot[i] <= slot[i+1];
      end
    end

    queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      count[q] <= 3'(DEPTH));

    if (q == HOME) begin : g_home_slots
      assign home_slot = slot;
    end
  end

  // A request already queued when the home agent takes a RETRY for its line
  // was sent before the home agent knew of the refusal, so it is refused as
  // well. The mark moves with the request. A request taken while the slice is
  // disabled is marked too, so that a READ or WRITEBACK gets RETRY and no DRAM
  // command; P0 ignores the mark on a FILL.
  for (genvar i = 0; i < DEPTH; i++) begin : g_retry_match
    assign retry_line_match[i] = retry_delivered & (home_slot[i].line[LINE_WIDTH-1:3] == retry_line);
  end

  assign retry_line_incoming = retry_delivered & (incoming[HOME].line[LINE_WIDTH-1:3] == retry_line);

  // one offered on the port but not yet taken counts as sent, since its valid
  // cannot be withdrawn
  always_ff @(posedge clk) begin
    if (rst || push[HOME])
      offered_refused <= 1'b0;
    else if (ha_req_valid && retry_line_incoming)
      offered_refused <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      home_slot_refused <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push[HOME] && tail[HOME] == 3'(i))
          home_slot_refused[i] <= retry_line_incoming | offered_refused | ~home_enable;
        else if (pop[HOME] && i < DEPTH - 1)
          home_slot_refused[i] <= home_slot_refused[i+1] | retry_line_match[i+1];
        else
          home_slot_refused[i] <= home_slot_refused[i] | retry_line_match[i];
      end
    end
  end

  assign home_refused = home_slot_refused[0];
  assign home_line = head[HOME].line[LINE_WIDTH-1:3];

  always_ff @(posedge storage_clk[REPLAY]) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push[REPLAY] && tail[REPLAY] == 3'(i))
        owner[i] <= replay_entry;
      else if (pop[REPLAY] && i < DEPTH - 1)
        owner[i] <= owner[i+1];
    end
  end

  replay_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    replay_valid |-> count[REPLAY] != 3'(DEPTH));

  // lookup arbiter
  assign home_set = set_of(head[HOME].line);
  assign probe_set = set_of(head[PROBE].line);
  assign replay_set = set_of(head[REPLAY].line);

  // A FILL takes no response slot. Its FILL_DONE can be owed like any
  // completion's answer, and an unexpected FILL's ERROR waits in a register of
  // its own, so a held ha_rsp_ready never keeps a FILL from its entry.
  assign home_fill = head[HOME].op == OP_FILL;
  assign eligible[HOME] = head_valid[HOME] & ~set_hazard[HOME] & write_queue_credit
                        & (home_fill ? fill_room : home_credit);
  // A replay needs no response slot. Its answer is queued or owed at P4, so a
  // held port cannot stop the replays of the other port behind it.
  assign waiting[PROBE] = head_valid[PROBE] & ~set_hazard[PROBE] & link_credit & probe_resources;
  assign waiting[REPLAY] = head_valid[REPLAY] & ~set_hazard[REPLAY];
  assign held[PROBE] = head_valid[PROBE] & set_hazard[PROBE] & link_credit & probe_resources;
  assign held[REPLAY] = head_valid[REPLAY] & set_hazard[REPLAY];
  assign eligible[PROBE] = waiting[PROBE] & write_queue_credit;
  assign eligible[REPLAY] = waiting[REPLAY] & write_queue_credit;

  // An eligible home-agent head wins outside an age turn, so a hit is held
  // off by tag writes, replays or probes only then. The command-queue turn
  // leaves P0 without a lookup, so that P3 has no hit command three cycles later.
  always_comb begin
    pop[HOME] = 1'b0;
    pop[PROBE] = 1'b0;
    pop[REPLAY] = 1'b0;
    grant_write = 1'b0;
    if (eligible[HOME] && !turn && !age_turn)
      pop[HOME] = 1'b1;
    else if (write_queue_pending && !(age_turn && others_eligible && !turn))
      grant_write = 1'b1;
    else if (eligible[REPLAY] && !turn)
      pop[REPLAY] = 1'b1;
    else if (eligible[PROBE] && !turn)
      pop[PROBE] = 1'b1;
  end

  // Only a source that could have taken P0 counts as having lost it.
  assign others_lost = pop[HOME] & (write_queue_pending | others_waiting);

  // age turn
  // A replay or probe counts as waiting without tag-write room, so a write
  // queue that is full every other cycle cannot restart its age. After eight
  // lost cycles home-agent heads wait, since each would take the room, and the
  // write queue drains only until the replay or probe has room.
  // The age holds while only the set hazard stops the replay or probe. Each
  // home-agent request of its set that wins the stage raises that hazard, and a
  // restart there would let a stream of such requests keep it out for good.
  assign others_waiting = waiting[REPLAY] | waiting[PROBE];
  assign others_held = held[REPLAY] | held[PROBE];
  assign others_eligible = eligible[REPLAY] | eligible[PROBE];
  assign others_granted = pop[REPLAY] | pop[PROBE];
  assign age_turn = (others_age >= 4'(AGE_LIMIT)) & others_waiting;

  always_ff @(posedge clk) begin
    if (rst || others_granted || !(others_waiting || others_held))
      others_age <= '0;
    else if (others_waiting && others_age != 4'd15)
      others_age <= others_age + 4'd1;
  end

  // command-queue turn
  // Ready is low in the cycle after the start and P0 is empty in the one after
  // that. The countdown keeps the next start until the freed P3 slot has passed.
  assign turn_start = command_starved & (turn_countdown == 3'd0);
  assign turn = (turn_countdown == 3'd4);

  always_ff @(posedge clk) begin
    if (rst)
      turn_countdown <= '0;
    else if (turn_start)
      turn_countdown <= 3'd5;
    else if (turn_countdown != 3'd0)
      turn_countdown <= turn_countdown - 3'd1;
  end

  assign grant_lookup = pop[HOME] | pop[PROBE] | pop[REPLAY];
  assign grant_replay = pop[REPLAY];
  assign grant_owner = owner[0];

  always_comb begin
    if (pop[REPLAY])
      grant_request = head[REPLAY];
    else if (pop[PROBE])
      grant_request = head[PROBE];
    else
      grant_request = head[HOME];
  end

  one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({grant_write, pop[HOME], pop[PROBE], pop[REPLAY]}));
  home_head_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    eligible[HOME] && !turn && !age_turn |-> pop[HOME]);
  fresh_home_head_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push[HOME] && tail[HOME] == 3'd0 |=> !eligible[HOME] || age_turn || pop[HOME]);
  no_lookup_in_turn: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    turn |-> !grant_lookup);
  fill_granted_without_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    head_valid[HOME] && home_fill && !set_hazard[HOME] && write_queue_credit && fill_room && !turn && !age_turn
    |-> pop[HOME]);
  age_turn_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    age_turn && others_eligible && !turn |-> others_granted);
  age_turn_drains: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    age_turn && !others_eligible && write_queue_pending |-> grant_write);
  // eight lost cycles, then at most two tag writes to make room and a command-queue turn
  others_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    others_age <= 4'(AGE_LIMIT + 3));

endmodule
