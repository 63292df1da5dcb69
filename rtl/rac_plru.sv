module rac_plru
  import rac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 read_enable,
  input  logic [SET_WIDTH-1:0] read_set,
  output logic [6:0]           tree,

  input  logic                 write_enable,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [6:0]           write_tree
);

  // bank is set[0], row is set[10:4], byte is set[3:1]
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] bank_data [2];
  logic        bank_read [2];
  logic        bank_write [2];
  logic        read_pending;
  logic        read_bank;
  logic [2:0]  read_byte;
  logic [7:0]  captured;

  assign write_data = {8{^write_tree, write_tree}};
  assign write_mask = 64'hff << {write_set[3:1], 3'd0};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = read_enable & (read_set[0] == bank[0]);
    assign bank_write[bank] = write_enable & (write_set[0] == bank[0]);
  end

  rac_rf_plru u_bank0 (
    .clk         (clk),
    .write_enable(bank_write[0]),
    .write_addr  (write_set[10:4]),
    .write_data  (write_data),
    .write_mask  (write_mask),
    .read_enable (bank_read[0]),
    .read_addr   (read_set[10:4]),
    .read_data   (bank_data[0])
  );

  rac_rf_plru u_bank1 (
    .clk         (clk),
    .write_enable(bank_write[1]),
    .write_addr  (write_set[10:4]),
    .write_data  (write_data),
    .write_mask  (write_mask),
    .read_enable (bank_read[1]),
    .read_addr   (read_set[10:4]),
    .read_data   (bank_data[1])
  );

  // p1: pick the set's byte from the row that was read
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_set[0];
      read_byte <= read_set[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      captured <= bank_data[read_bank][read_byte*8 +: 8];
  end

  // p2: a tree whose parity fails reads as zero
  always_ff @(posedge clk) begin
    tree <= (^captured) ? 7'd0 : captured[6:0];
  end

endmodule
