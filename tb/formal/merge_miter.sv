module merge_miter
  import rac_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [25:0] carve_base,
  input logic dram_ready,
  input logic dram_lost,
  input logic hit_command_valid,
  input logic hit_command_op,
  input logic [ENTRY_WIDTH-1:0] hit_command_entry,
  input logic [SET_WIDTH-1:0] hit_command_set,
  input logic [2:0] hit_command_way,
  input logic issue_valid,
  input logic issue_op,
  input logic [ENTRY_WIDTH-1:0] issue_entry,
  input logic [SET_WIDTH-1:0] issue_set,
  input logic [2:0] issue_way,
  input logic cmd_ready,
  input logic p4_response_valid,
  input logic p4_response_port,
  input logic p4_response_bit,
  input logic completion_response_valid,
  input logic completion_response_port,
  input logic completion_response_bit,
  input logic home_inflight_first,
  input logic link_inflight_first,
  input logic [1:0] home_inflight_later,
  input logic [1:0] link_inflight_later,
  input logic [3:0] home_held_next,
  input logic [3:0] link_held_next,
  input logic ha_rsp_ready,
  input logic ll_rsp_ready,
  input logic [LINE_WIDTH-1:3] home_line
);

  // The queues move whole words under control that reads no bit of a link
  // answer, so each bit of ll_rsp_data follows its own bit of the two answer
  // words. One free bit stands for all of them, which keeps the prover's
  // state small, and the other bits are held at 0.
  logic [95:0] p4_response;
  logic [95:0] completion_response;

  assign p4_response = {95'd0, p4_response_bit};
  assign completion_response = {95'd0, completion_response_bit};

  logic hit_command_taken_gold;
  logic hit_command_taken_mutant;
  logic issue_ready_gold;
  logic issue_ready_mutant;
  logic cmd_valid_gold;
  logic cmd_valid_mutant;
  logic [71:0] cmd_data_gold;
  logic [71:0] cmd_data_mutant;
  logic command_starved_gold;
  logic command_starved_mutant;
  logic home_credit_gold;
  logic home_credit_mutant;
  logic link_credit_gold;
  logic link_credit_mutant;
  logic home_room_gold;
  logic home_room_mutant;
  logic link_room_gold;
  logic link_room_mutant;
  logic ha_rsp_valid_gold;
  logic ha_rsp_valid_mutant;
  logic [95:0] ha_rsp_data_gold;
  logic [95:0] ha_rsp_data_mutant;
  logic ll_rsp_valid_gold;
  logic ll_rsp_valid_mutant;
  logic [95:0] ll_rsp_data_gold;
  logic [95:0] ll_rsp_data_mutant;
  logic home_line_refused_gold;
  logic home_line_refused_mutant;
  logic retry_delivered_gold;
  logic retry_delivered_mutant;
  logic [LINE_WIDTH-1:3] retry_line_gold;
  logic [LINE_WIDTH-1:3] retry_line_mutant;
  logic event_probe_gold;
  logic event_probe_mutant;

  rac_merge gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .carve_base(carve_base),
    .dram_ready(dram_ready),
    .dram_lost(dram_lost),
    .hit_command_valid(hit_command_valid),
    .hit_command_op(hit_command_op),
    .hit_command_entry(hit_command_entry),
    .hit_command_set(hit_command_set),
    .hit_command_way(hit_command_way),
    .hit_command_taken(hit_command_taken_gold),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready_gold),
    .issue_op(issue_op),
    .issue_entry(issue_entry),
    .issue_set(issue_set),
    .issue_way(issue_way),
    .cmd_valid(cmd_valid_gold),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data_gold),
    .command_starved(command_starved_gold),
    .p4_response_valid(p4_response_valid),
    .p4_response_port(p4_response_port),
    .p4_response(p4_response),
    .completion_response_valid(completion_response_valid),
    .completion_response_port(completion_response_port),
    .completion_response(completion_response),
    .home_inflight_first(home_inflight_first),
    .link_inflight_first(link_inflight_first),
    .home_inflight_later(home_inflight_later),
    .link_inflight_later(link_inflight_later),
    .home_held_next(home_held_next),
    .link_held_next(link_held_next),
    .home_credit(home_credit_gold),
    .link_credit(link_credit_gold),
    .home_room(home_room_gold),
    .link_room(link_room_gold),
    .ha_rsp_valid(ha_rsp_valid_gold),
    .ha_rsp_ready(ha_rsp_ready),
    .ha_rsp_data(ha_rsp_data_gold),
    .ll_rsp_valid(ll_rsp_valid_gold),
    .ll_rsp_ready(ll_rsp_ready),
    .ll_rsp_data(ll_rsp_data_gold),
    .home_line(home_line),
    .home_line_refused(home_line_refused_gold),
    .retry_delivered(retry_delivered_gold),
    .retry_line(retry_line_gold),
    .event_probe(event_probe_gold)
  );

  rac_merge_mutant mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .carve_base(carve_base),
    .dram_ready(dram_ready),
    .dram_lost(dram_lost),
    .hit_command_valid(hit_command_valid),
    .hit_command_op(hit_command_op),
    .hit_command_entry(hit_command_entry),
    .hit_command_set(hit_command_set),
    .hit_command_way(hit_command_way),
    .hit_command_taken(hit_command_taken_mutant),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready_mutant),
    .issue_op(issue_op),
    .issue_entry(issue_entry),
    .issue_set(issue_set),
    .issue_way(issue_way),
    .cmd_valid(cmd_valid_mutant),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data_mutant),
    .command_starved(command_starved_mutant),
    .p4_response_valid(p4_response_valid),
    .p4_response_port(p4_response_port),
    .p4_response(p4_response),
    .completion_response_valid(completion_response_valid),
    .completion_response_port(completion_response_port),
    .completion_response(completion_response),
    .home_inflight_first(home_inflight_first),
    .link_inflight_first(link_inflight_first),
    .home_inflight_later(home_inflight_later),
    .link_inflight_later(link_inflight_later),
    .home_held_next(home_held_next),
    .link_held_next(link_held_next),
    .home_credit(home_credit_mutant),
    .link_credit(link_credit_mutant),
    .home_room(home_room_mutant),
    .link_room(link_room_mutant),
    .ha_rsp_valid(ha_rsp_valid_mutant),
    .ha_rsp_ready(ha_rsp_ready),
    .ha_rsp_data(ha_rsp_data_mutant),
    .ll_rsp_valid(ll_rsp_valid_mutant),
    .ll_rsp_ready(ll_rsp_ready),
    .ll_rsp_data(ll_rsp_data_mutant),
    .home_line(home_line),
    .home_line_refused(home_line_refused_mutant),
    .retry_delivered(retry_delivered_mutant),
    .retry_line(retry_line_mutant),
    .event_probe(event_probe_mutant)
  );

  // Both copies agree at every output in every cycle, but for ll_rsp_data,
  // which is compared only while ll_rsp_valid offers it.
  always_comb begin
    assert (hit_command_taken_gold == hit_command_taken_mutant);
    assert (issue_ready_gold == issue_ready_mutant);
    assert (cmd_valid_gold == cmd_valid_mutant);
    assert (cmd_data_gold == cmd_data_mutant);
    assert (command_starved_gold == command_starved_mutant);
    assert (home_credit_gold == home_credit_mutant);
    assert (link_credit_gold == link_credit_mutant);
    assert (home_room_gold == home_room_mutant);
    assert (link_room_gold == link_room_mutant);
    assert (ha_rsp_valid_gold == ha_rsp_valid_mutant);
    assert (ha_rsp_data_gold == ha_rsp_data_mutant);
    assert (ll_rsp_valid_gold == ll_rsp_valid_mutant);
    assert (!ll_rsp_valid_gold || ll_rsp_data_gold == ll_rsp_data_mutant);
    assert (home_line_refused_gold == home_line_refused_mutant);
    assert (retry_delivered_gold == retry_delivered_mutant);
    assert (retry_line_gold == retry_line_mutant);
    assert (event_probe_gold == event_probe_mutant);
  end

endmodule
