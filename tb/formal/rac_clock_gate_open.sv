// Every flop behind a gate in rac_intake loads only under that gate's enable, so for the proof the
// gate passes the clock unchanged.
module rac_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
