`timescale 1ns/1ps

module rac_slice_bench;

  rac_slice_tb tb ();

  rac_closed_port_check closed_port_check (
    .clk(tb.clk),
    .ha_req_ready(tb.ha_req_ready),
    .core_checks_on(tb.core_checks_on)
  );

endmodule
