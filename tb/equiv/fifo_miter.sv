module fifo_miter #(
  parameter int WIDTH = 48
) (
  input logic             write_clk,
  input logic             write_hold,
  input logic             write_clear,
  input logic             write_valid,
  input logic [WIDTH-1:0] write_data,
  input logic             read_clk,
  input logic             read_hold,
  input logic             read_clear,
  input logic             read_ready
);

  logic             write_ready_release;
  logic             write_ready_gated;
  logic             read_valid_release;
  logic             read_valid_gated;
  logic [WIDTH-1:0] read_data_release;
  logic [WIDTH-1:0] read_data_gated;
  logic [WIDTH-1:0] read_data_next_release;
  logic [WIDTH-1:0] read_data_next_gated;

  rac_async_fifo_release #(
    .WIDTH     (WIDTH),
    .DEPTH_LOG2(3)
  ) release_copy (
    .write_clk     (write_clk),
    .write_hold    (write_hold),
    .write_clear   (write_clear),
    .write_valid   (write_valid),
    .write_ready   (write_ready_release),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_hold     (read_hold),
    .read_clear    (read_clear),
    .read_valid    (read_valid_release),
    .read_ready    (read_ready),
    .read_data     (read_data_release),
    .read_data_next(read_data_next_release)
  );

  // functional mode: scan_en low
  rac_async_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH_LOG2(3)
  ) gated_copy (
    .write_clk     (write_clk),
    .write_hold    (write_hold),
    .write_clear   (write_clear),
    .write_valid   (write_valid),
    .write_ready   (write_ready_gated),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_hold     (read_hold),
    .read_clear    (read_clear),
    .read_valid    (read_valid_gated),
    .read_ready    (read_ready),
    .read_data     (read_data_gated),
    .read_data_next(read_data_next_gated),
    .scan_en       (1'b0)
  );

  always_comb begin
    assert (write_ready_release == write_ready_gated);
    assert (read_valid_release == read_valid_gated);
    assert (read_data_release == read_data_gated);
    assert (read_data_next_release == read_data_next_gated);
  end

endmodule
