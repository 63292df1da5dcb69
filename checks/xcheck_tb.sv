`timescale 1ns/1ps

module xcheck_tb;
  logic clk = 1'b0;
  logic dfi_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic dfi_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  wire ha_req_ready;
  wire ha_rsp_valid;
  wire ll_prb_ready;
  wire ll_rsp_valid;
  wire dc_cmd_valid;
  wire dc_cpl_ready;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  rac_slice dut (
    .clk(clk),
    .dfi_clk(dfi_clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .dfi_rst_n(dfi_rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .ha_req_valid(1'b0),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(96'd0),
    .ha_rsp_valid(ha_rsp_valid),
    .ha_rsp_ready(1'b1),
    .ha_rsp_data(),
    .ll_prb_valid(1'b0),
    .ll_prb_ready(ll_prb_ready),
    .ll_prb_data(96'd0),
    .ll_rsp_valid(ll_rsp_valid),
    .ll_rsp_ready(1'b1),
    .ll_rsp_data(),
    .dc_cmd_valid(dc_cmd_valid),
    .dc_cmd_ready(1'b1),
    .dc_cmd_data(),
    .dc_cpl_valid(1'b0),
    .dc_cpl_ready(dc_cpl_ready),
    .dc_cpl_data(32'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // dfi_clk runs a third of a period behind clk, as an asynchronous clock may
  always #0.625 clk = ~clk;
  initial #0.4 forever #0.625 dfi_clk = ~dfi_clk;
  always #5 pclk = ~pclk;

  wire [8:0] controls = {ha_req_ready, ha_rsp_valid, ll_prb_ready, ll_rsp_valid,
                         dc_cmd_valid, dc_cpl_ready, apb_pready, apb_pslverr, apb_irq};
  string names[9] = '{"ha_req_ready", "ha_rsp_valid", "ll_prb_ready", "ll_rsp_valid",
                      "dc_cmd_valid", "dc_cpl_ready", "apb_pready", "apb_pslverr", "apb_irq"};

  // sampled midway between core edges, where every output has settled
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(controls[8 - bit_index])) begin
          unknown++;
          if (unknown <= 10)
            $display("xcheck_tb: %s unknown at %0.3f ns", names[bit_index], $realtime);
        end
      end
    end
  end

  // every reset together, then each alone, with idle clocks between
  initial begin
    #200;
    checking = 1'b1;
    rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    presetn = 1'b1;
    #500;
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    #500;
    dfi_rst_n = 1'b0;
    #50;
    dfi_rst_n = 1'b1;
    #500;
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    #500;
    $display("xcheck_tb: samples %0d unknown %0d", samples, unknown);
    $finish;
  end
endmodule
