module rac_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_first;
  logic rst_n_second;
  logic pin_reset;
  logic synced_reset;
  logic functional;

  always_ff @(posedge clk) begin
    rst_n_first <= rst_n_in;
    rst_n_second <= rst_n_first;
  end

  assign pin_reset = ~rst_n_in;
  assign synced_reset = ~rst_n_second;
  assign functional = ~test_mode;

  // the tester drives the reset directly in test mode; the bypass is one
  // and-or cell, so that test_mode low blocks the pin in every netlist
  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(pin_reset),
    .B1(functional),
    .B2(synced_reset),
    .Y (rst)
  );

endmodule
