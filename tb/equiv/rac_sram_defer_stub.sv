// The deferred queue's SRAMs become a function of their pins, so that both copies of rac_defer
// read the same word for the same access and the proof needs no memory.
module rac_sram_defer (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  assign rdata = {ce, we, addr, wdata[54:0]};

endmodule
