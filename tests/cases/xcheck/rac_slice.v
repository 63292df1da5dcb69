// apb_irq comes from a register that no reset clears, so it stays unknown
module rac_slice (
  input         clk,
  input         rst_n,
  input         dfi_clk,
  input         dfi_rst_n,
  input         pclk,
  input         presetn,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         ha_req_valid,
  output        ha_req_ready,
  input  [95:0] ha_req_data,
  output        ha_rsp_valid,
  input         ha_rsp_ready,
  output [95:0] ha_rsp_data,
  input         ll_prb_valid,
  output        ll_prb_ready,
  input  [95:0] ll_prb_data,
  output        ll_rsp_valid,
  input         ll_rsp_ready,
  output [95:0] ll_rsp_data,
  output        dc_cmd_valid,
  input         dc_cmd_ready,
  output [71:0] dc_cmd_data,
  input         dc_cpl_valid,
  output        dc_cpl_ready,
  input  [31:0] dc_cpl_data,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq
);
  reg core_ready;
  reg dfi_ready;
  reg apb_ready;
  reg irq;

  always @(posedge clk)
    core_ready <= rst_n;

  always @(posedge dfi_clk)
    dfi_ready <= dfi_rst_n;

  always @(posedge pclk) begin
    apb_ready <= presetn;
    if (apb_psel && apb_penable)
      irq <= apb_pwdata[0];
  end

  assign scan_out = 8'd0;
  assign ha_req_ready = core_ready;
  assign ha_rsp_valid = 1'b0;
  assign ha_rsp_data = 96'd0;
  assign ll_prb_ready = core_ready;
  assign ll_rsp_valid = 1'b0;
  assign ll_rsp_data = 96'd0;
  assign dc_cmd_valid = 1'b0;
  assign dc_cmd_data = 72'd0;
  assign dc_cpl_ready = dfi_ready;
  assign apb_prdata = 32'd0;
  assign apb_pready = apb_ready;
  assign apb_pslverr = 1'b0;
  assign apb_irq = irq;
endmodule
