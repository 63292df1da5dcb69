// Every flop behind a gate in rac_intake and rac_merge loads only under that
// gate's enable or holds its value by its own logic, and prepare.py
// --gate-enables moves the enable onto the flops of the other modules, so for
// the proofs the gate passes the clock unchanged.
module rac_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
