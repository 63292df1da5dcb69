module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] memory [0:2047];
  integer word;

  // a write cycle and an idle cycle both leave the read data unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 2048; word = word + 1)
            memory[word] <= {39{1'bx}};
        end else begin
          memory[addr_in] <= {39{1'bx}};
        end
      end
    end
  end

endmodule
