module rac_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_first;
  logic rst_n_second;

  always_ff @(posedge clk) begin
    rst_n_first <= rst_n_in;
    rst_n_second <= rst_n_first;
  end

  // the tester drives the reset directly in test mode
  assign rst = test_mode ? ~rst_n_in : ~rst_n_second;

endmodule
