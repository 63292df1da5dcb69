// Both copies of the tag pipeline read the same stand-in, one word with the
// address folded into its read data, so that the address logic stays in the
// proof. The proof then holds for any RAM that both copies share.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] word;

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        word <= wd_in;
      rd_out <= word ^ {28'd0, addr_in};
    end

endmodule
