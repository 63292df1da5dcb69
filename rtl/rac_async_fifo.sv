module rac_async_fifo #(
  parameter int WIDTH                  = 8,
  parameter int DEPTH_LOG2             = 3,
  parameter int WRITE_POINTER_DELAY_PS = 0
) (
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_hold,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] read_data_next,

  input  logic             scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;
  localparam logic [POINTER_WIDTH-1:0] WRAP_BITS = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_arrived;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     write_push;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     read_pop;

  // write side
  // A held side keeps its pointer, so the other side never samples a reset in
  // progress. The clear returns it to zero in one edge and must come only while
  // the other side is held too and stays held until its synchronizer has settled.
  assign write_ready = ~write_hold & (write_gray != (read_gray_synced ^ WRAP_BITS));
  assign write_push = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, a clock gate for each word
  // The read side takes words across the crossing with no register of its own,
  // so each gate opens exactly at a push into its word.
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_load;
    logic word_clk;

    assign word_load = write_push & (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(w));

    rac_clock_gate u_word_gate (
      .clk        (write_clk),
      .enable     (word_load),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[w] <= write_data;
    end
  end

  rac_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  // read side
  assign read_valid = ~read_hold & (read_gray != write_gray_synced);
  assign read_pop = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];
  assign read_data_next = read_pop ? storage[read_binary_next[DEPTH_LOG2-1:0]] : read_data;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Simulation delays the write pointer into the first stage by its flight
  // time and the stage's setup, which it would otherwise leave out. Synthesis
  // ignores the delay.
  if (WRITE_POINTER_DELAY_PS > 0) begin : g_pointer_flight
    assign #(WRITE_POINTER_DELAY_PS * 1ps) write_gray_arrived = write_gray;
  end else begin : g_pointer_direct
    assign write_gray_arrived = write_gray;
  end

  rac_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray_arrived),
    .q  (write_gray_synced)
  );

  // pointer checks
  // Every edge is checked, the clear included. A pointer moves by one Gray step
  // at most, or returns to zero while the side that samples it is held.
  write_gray_step: assert property (@(posedge write_clk)
    !$isunknown($past(write_gray)) |->
      $onehot0(write_gray ^ $past(write_gray)) || (write_gray == '0 && $past(read_hold) === 1'b1));
  read_gray_step: assert property (@(posedge read_clk)
    !$isunknown($past(read_gray)) |->
      $onehot0(read_gray ^ $past(read_gray)) || (read_gray == '0 && $past(write_hold) === 1'b1));
  write_clear_held: assert property (@(posedge write_clk) write_clear === 1'b1 |-> write_hold === 1'b1);
  read_clear_held: assert property (@(posedge read_clk) read_clear === 1'b1 |-> read_hold === 1'b1);
  no_overflow: assert property (@(posedge write_clk) disable iff (write_hold !== 1'b0)
    (write_binary - gray_to_binary(read_gray_synced)) <= POINTER_WIDTH'(DEPTH));
  no_underflow: assert property (@(posedge read_clk) disable iff (read_hold !== 1'b0)
    read_pop |-> (gray_to_binary(write_gray_synced) - read_binary) != '0);

endmodule
