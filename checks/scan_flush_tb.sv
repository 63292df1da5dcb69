`timescale 1ns/1ps

module scan_flush_tb;
  logic clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  string pattern = "0011";
  int cycles = 0;

  rac_slice dut (
    .clk(clock),
    .dfi_clk(clock),
    .pclk(clock),
    .rst_n(1'b1),
    .dfi_rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ha_req_valid(1'b0),
    .ha_req_ready(),
    .ha_req_data(96'd0),
    .ha_rsp_valid(),
    .ha_rsp_ready(1'b0),
    .ha_rsp_data(),
    .ll_prb_valid(1'b0),
    .ll_prb_ready(),
    .ll_prb_data(96'd0),
    .ll_rsp_valid(),
    .ll_rsp_ready(1'b0),
    .ll_rsp_data(),
    .dc_cmd_valid(),
    .dc_cmd_ready(1'b0),
    .dc_cmd_data(),
    .dc_cpl_valid(1'b0),
    .dc_cpl_ready(),
    .dc_cpl_data(32'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq()
  );

  // every clock pin at 10 ns, scan_in set mid-low, scan_out read just before the edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("scan_flush_tb: no +cycles=N given");
      $fatal;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      scan_in = {8{pattern[cycle % pattern.len()] == "1"}};
      #2.4;
      $display("scan_out %0d %b", cycle, scan_out);
      #0.1;
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end
    $display("scan_flush_tb: done");
    $finish;
  end
endmodule
