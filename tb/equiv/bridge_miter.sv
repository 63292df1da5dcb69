module bridge_miter (
  input logic        clk,
  input logic        core_rst,
  input logic        cmd_valid,
  input logic [71:0] cmd_data,
  input logic        cpl_ready,
  input logic        dfi_clk,
  input logic        dfi_rst,
  input logic        dc_cmd_ready,
  input logic        dc_cpl_valid,
  input logic [31:0] dc_cpl_data
);

  logic        cmd_ready_release;
  logic        cmd_ready_gated;
  logic        cpl_valid_release;
  logic        cpl_valid_gated;
  logic [31:0] cpl_data_release;
  logic [31:0] cpl_data_gated;
  logic        dram_ready_release;
  logic        dram_ready_gated;
  logic        dram_lost_release;
  logic        dram_lost_gated;
  logic        dc_cmd_valid_release;
  logic        dc_cmd_valid_gated;
  logic [71:0] dc_cmd_data_release;
  logic [71:0] dc_cmd_data_gated;
  logic        dc_cpl_ready_release;
  logic        dc_cpl_ready_gated;

  // functional mode: scan_en low in both copies
  rac_dfi_bridge_release release_copy (
    .clk         (clk),
    .core_rst    (core_rst),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready_release),
    .cmd_data    (cmd_data),
    .cpl_valid   (cpl_valid_release),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data_release),
    .dram_ready  (dram_ready_release),
    .dram_lost   (dram_lost_release),
    .dfi_clk     (dfi_clk),
    .dfi_rst     (dfi_rst),
    .dc_cmd_valid(dc_cmd_valid_release),
    .dc_cmd_ready(dc_cmd_ready),
    .dc_cmd_data (dc_cmd_data_release),
    .dc_cpl_valid(dc_cpl_valid),
    .dc_cpl_ready(dc_cpl_ready_release),
    .dc_cpl_data (dc_cpl_data),
    .scan_en     (1'b0)
  );

  rac_dfi_bridge gated_copy (
    .clk         (clk),
    .core_rst    (core_rst),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready_gated),
    .cmd_data    (cmd_data),
    .cpl_valid   (cpl_valid_gated),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data_gated),
    .dram_ready  (dram_ready_gated),
    .dram_lost   (dram_lost_gated),
    .dfi_clk     (dfi_clk),
    .dfi_rst     (dfi_rst),
    .dc_cmd_valid(dc_cmd_valid_gated),
    .dc_cmd_ready(dc_cmd_ready),
    .dc_cmd_data (dc_cmd_data_gated),
    .dc_cpl_valid(dc_cpl_valid),
    .dc_cpl_ready(dc_cpl_ready_gated),
    .dc_cpl_data (dc_cpl_data),
    .scan_en     (1'b0)
  );

  always_comb begin
    assert (cmd_ready_release == cmd_ready_gated);
    assert (cpl_valid_release == cpl_valid_gated);
    assert (cpl_data_release == cpl_data_gated);
    assert (dram_ready_release == dram_ready_gated);
    assert (dram_lost_release == dram_lost_gated);
    assert (dc_cmd_valid_release == dc_cmd_valid_gated);
    assert (dc_cmd_data_release == dc_cmd_data_gated);
    assert (dc_cpl_ready_release == dc_cpl_ready_gated);
  end

endmodule
