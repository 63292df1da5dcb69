module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  wmask_in,
  waddr_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             wclk;

  reg [63:0] memory [0:127];
  integer word;

  // write port, a mask bit of one writes that bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < 128; word = word + 1)
          memory[word] <= {64{1'bx}};
      end else begin
        memory[waddr_in] <= memory[waddr_in] ^ ({64{1'bx}} & wmask_in);
      end
    end
  end

  // read port
  // A read of the row being written returns the written bits unknown. The
  // check compares the write pins at the read edge, so it holds only while
  // both clock pins carry the same clock.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0)
        rdata_out <= memory[raddr_in] ^ ({64{1'bx}} & wmask_in);
      else
        rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
