`timescale 1ns/1ps

// the bench with its closed-port check connected to a scope input stuck low, so that it never checks a cycle
module closed_port_check_stuck;

  rac_slice_tb tb ();

  rac_closed_port_check closed_port_check (
    .clk(tb.clk),
    .ha_req_ready(tb.ha_req_ready),
    .core_checks_on(1'b0)
  );

endmodule
