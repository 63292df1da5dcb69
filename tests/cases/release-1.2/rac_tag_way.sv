module rac_tag_way
  import rac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 access_enable,
  input  logic                 write_enable,
  input  logic [SET_WIDTH-1:0] address,
  input  logic [31:0]          write_word,
  input  logic                 inject_enable,
  input  logic [6:0]           inject_mask,

  input  logic [TAG_WIDTH-1:0] compare_tag,

  output logic                 way_hit,
  output logic                 way_valid,
  output logic                 way_dirty,
  output logic                 way_corrected,
  output logic                 way_uncorrectable,
  output logic [31:0]          way_word
);

  logic [38:0] write_code;
  logic [38:0] read_code;
  logic        read_issued;
  logic [38:0] captured;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic [31:0] corrected_word;
  logic        check_bit_error;
  logic        data_bit_error;
  logic        syndrome_zero;
  logic [3:0]  state;

  // encode, with the error-injection mask on the check bits
  assign write_code[31:0] = write_word;
  assign write_code[38:32] = check_bits(write_word) ^ (inject_enable ? inject_mask : 7'd0);

  rac_sram_tag u_sram (
    .clk  (clk),
    .ce   (access_enable),
    .we   (write_enable),
    .addr (address),
    .wdata(write_code),
    .rdata(read_code)
  );

  // p1: read data is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst)
      read_issued <= 1'b0;
    else
      read_issued <= access_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      captured <= read_code;
  end

  // p2: check, correct, compare
  assign syndrome = captured[38:32] ^ check_bits(captured[31:0]);
  assign syndrome_zero = (syndrome == 7'd0);

  always_comb begin
    for (int i = 0; i < 32; i++)
      flip[i] = (syndrome == check_column(5'(i)));
  end

  assign data_bit_error = |flip;
  assign check_bit_error = ~syndrome_zero & ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign corrected_word = captured[31:0] ^ flip;
  assign state = corrected_word[31:28];

  always_ff @(posedge clk) begin
    way_word <= corrected_word;
    way_valid <= (state == STATE_CLEAN) | (state == STATE_DIRTY);
    way_dirty <= (state == STATE_DIRTY);
    way_hit <= (corrected_word[27:0] == compare_tag) & ((state == STATE_CLEAN) | (state == STATE_DIRTY));
    way_corrected <= data_bit_error | check_bit_error;
    way_uncorrectable <= ~syndrome_zero & ~data_bit_error & ~check_bit_error;
  end

endmodule
