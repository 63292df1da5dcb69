module intake_miter
  import rac_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic accept_enable,
  input logic home_enable,
  input logic fill_owed,
  input logic ha_req_valid,
  input logic [95:0] ha_req_data,
  input logic ll_prb_valid,
  input logic [95:0] ll_prb_data,
  input logic replay_valid,
  input request_t replay_request,
  input logic [ENTRY_WIDTH-1:0] replay_entry,
  input logic retry_delivered,
  input logic [LINE_WIDTH-1:3] retry_line,
  input logic [2:0] set_hazard,
  input logic write_queue_pending,
  input logic write_queue_credit,
  input logic home_credit,
  input logic link_credit,
  input logic probe_resources,
  input logic fill_room,
  input logic command_starved
);

  logic ha_req_ready_gold;
  logic ha_req_ready_mutant;
  logic ll_prb_ready_gold;
  logic ll_prb_ready_mutant;
  logic [2:0] replay_count_gold;
  logic [2:0] replay_count_mutant;
  logic [LINE_WIDTH-1:3] home_line_gold;
  logic [LINE_WIDTH-1:3] home_line_mutant;
  logic home_refused_gold;
  logic home_refused_mutant;
  logic [SET_WIDTH-1:0] home_set_gold;
  logic [SET_WIDTH-1:0] home_set_mutant;
  logic [SET_WIDTH-1:0] probe_set_gold;
  logic [SET_WIDTH-1:0] probe_set_mutant;
  logic [SET_WIDTH-1:0] replay_set_gold;
  logic [SET_WIDTH-1:0] replay_set_mutant;
  logic grant_write_gold;
  logic grant_write_mutant;
  logic grant_lookup_gold;
  logic grant_lookup_mutant;
  logic grant_replay_gold;
  logic grant_replay_mutant;
  logic [ENTRY_WIDTH-1:0] grant_owner_gold;
  logic [ENTRY_WIDTH-1:0] grant_owner_mutant;
  request_t grant_request_gold;
  request_t grant_request_mutant;

  rac_intake gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .home_enable(home_enable),
    .fill_owed(fill_owed),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready_gold),
    .ha_req_data(ha_req_data),
    .ll_prb_valid(ll_prb_valid),
    .ll_prb_ready(ll_prb_ready_gold),
    .ll_prb_data(ll_prb_data),
    .replay_valid(replay_valid),
    .replay_request(replay_request),
    .replay_entry(replay_entry),
    .replay_count(replay_count_gold),
    .home_line(home_line_gold),
    .home_refused(home_refused_gold),
    .retry_delivered(retry_delivered),
    .retry_line(retry_line),
    .home_set(home_set_gold),
    .probe_set(probe_set_gold),
    .replay_set(replay_set_gold),
    .set_hazard(set_hazard),
    .write_queue_pending(write_queue_pending),
    .write_queue_credit(write_queue_credit),
    .home_credit(home_credit),
    .link_credit(link_credit),
    .probe_resources(probe_resources),
    .fill_room(fill_room),
    .command_starved(command_starved),
    .grant_write(grant_write_gold),
    .grant_lookup(grant_lookup_gold),
    .grant_replay(grant_replay_gold),
    .grant_owner(grant_owner_gold),
    .grant_request(grant_request_gold)
  );

  rac_intake_mutant mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .home_enable(home_enable),
    .fill_owed(fill_owed),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready_mutant),
    .ha_req_data(ha_req_data),
    .ll_prb_valid(ll_prb_valid),
    .ll_prb_ready(ll_prb_ready_mutant),
    .ll_prb_data(ll_prb_data),
    .replay_valid(replay_valid),
    .replay_request(replay_request),
    .replay_entry(replay_entry),
    .replay_count(replay_count_mutant),
    .home_line(home_line_mutant),
    .home_refused(home_refused_mutant),
    .retry_delivered(retry_delivered),
    .retry_line(retry_line),
    .home_set(home_set_mutant),
    .probe_set(probe_set_mutant),
    .replay_set(replay_set_mutant),
    .set_hazard(set_hazard),
    .write_queue_pending(write_queue_pending),
    .write_queue_credit(write_queue_credit),
    .home_credit(home_credit),
    .link_credit(link_credit),
    .probe_resources(probe_resources),
    .fill_room(fill_room),
    .command_starved(command_starved),
    .grant_write(grant_write_mutant),
    .grant_lookup(grant_lookup_mutant),
    .grant_replay(grant_replay_mutant),
    .grant_owner(grant_owner_mutant),
    .grant_request(grant_request_mutant)
  );

  // both copies answer alike in every cycle
  always_comb begin
    assert (ha_req_ready_gold == ha_req_ready_mutant);
    assert (ll_prb_ready_gold == ll_prb_ready_mutant);
    assert (replay_count_gold == replay_count_mutant);
    assert (home_line_gold == home_line_mutant);
    assert (home_refused_gold == home_refused_mutant);
    assert (home_set_gold == home_set_mutant);
    assert (probe_set_gold == probe_set_mutant);
    assert (replay_set_gold == replay_set_mutant);
    assert (grant_write_gold == grant_write_mutant);
    assert (grant_lookup_gold == grant_lookup_mutant);
    assert (grant_replay_gold == grant_replay_mutant);
    assert (grant_owner_gold == grant_owner_mutant);
    assert (grant_request_gold == grant_request_mutant);
  end

endmodule
