`timescale 1ns/1ps

// Release 1.2 of the slice runs beside the bench's slice on the same inputs. Every output must
// match it in four states 10 ps after each rising edge of clk, dfi_clk and pclk. Words on ha_rsp_data,
// ll_rsp_data and dc_cmd_data are compared while either slice offers them, and only counted otherwise,
// because the interface leaves them free while valid is low.
module lockstep_release_1_2;

  localparam int REPORT_LIMIT = 20;

  wire        ha_req_ready;
  wire        ha_rsp_valid;
  wire [95:0] ha_rsp_data;
  wire        ll_prb_ready;
  wire        ll_rsp_valid;
  wire [95:0] ll_rsp_data;
  wire        dc_cmd_valid;
  wire [71:0] dc_cmd_data;
  wire        dc_cpl_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [7:0]  scan_out;

  rac_slice_release_1_2 u_reference (
    .clk         (rac_slice_tb.clk),
    .rst_n       (rac_slice_tb.rst_n),
    .dfi_clk     (rac_slice_tb.dfi_clk),
    .dfi_rst_n   (rac_slice_tb.dfi_rst_n),
    .pclk        (rac_slice_tb.pclk),
    .presetn     (rac_slice_tb.presetn),
    .ha_req_valid(rac_slice_tb.ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data (rac_slice_tb.ha_req_data),
    .ha_rsp_valid(ha_rsp_valid),
    .ha_rsp_ready(rac_slice_tb.ha_rsp_ready),
    .ha_rsp_data (ha_rsp_data),
    .ll_prb_valid(rac_slice_tb.ll_prb_valid),
    .ll_prb_ready(ll_prb_ready),
    .ll_prb_data (rac_slice_tb.ll_prb_data),
    .ll_rsp_valid(ll_rsp_valid),
    .ll_rsp_ready(rac_slice_tb.ll_rsp_ready),
    .ll_rsp_data (ll_rsp_data),
    .dc_cmd_valid(dc_cmd_valid),
    .dc_cmd_ready(rac_slice_tb.dc_cmd_ready),
    .dc_cmd_data (dc_cmd_data),
    .dc_cpl_valid(rac_slice_tb.dc_cpl_valid),
    .dc_cpl_ready(dc_cpl_ready),
    .dc_cpl_data (rac_slice_tb.dc_cpl_data),
    .apb_psel    (rac_slice_tb.apb_psel),
    .apb_penable (rac_slice_tb.apb_penable),
    .apb_pwrite  (rac_slice_tb.apb_pwrite),
    .apb_paddr   (rac_slice_tb.apb_paddr),
    .apb_pwdata  (rac_slice_tb.apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (rac_slice_tb.scan_en),
    .test_mode   (rac_slice_tb.test_mode),
    .scan_in     (rac_slice_tb.scan_in),
    .scan_out    (scan_out)
  );

  longint samples = 0;
  int     mismatches = 0;
  int     idle_differences = 0;
  int     idle_known_differences = 0;
  int     idle_by_output [string];
  longint idle_first_ps = -1;
  longint idle_last_ps = -1;

  task automatic compare(string name, logic [95:0] reference, logic [95:0] actual);
    if (reference !== actual) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $error("lockstep: %s is %h, release 1.2 gives %h", name, actual, reference);
    end
  endtask

  task automatic compare_word(string name, logic offered, logic [95:0] reference, logic [95:0] actual);
    if (offered !== 1'b0)
      compare(name, reference, actual);
    else if (reference !== actual) begin
      idle_differences++;
      idle_by_output[name]++;
      if (!$isunknown(reference) && !$isunknown(actual))
        idle_known_differences++;
      if (idle_first_ps < 0)
        idle_first_ps = longint'($realtime * 1000);
      idle_last_ps = longint'($realtime * 1000);
    end
  endtask

  always @(posedge rac_slice_tb.clk or posedge rac_slice_tb.dfi_clk or posedge rac_slice_tb.pclk) begin
    #0.01;
    samples++;
    compare("ha_req_ready", ha_req_ready, rac_slice_tb.ha_req_ready);
    compare("ha_rsp_valid", ha_rsp_valid, rac_slice_tb.ha_rsp_valid);
    compare_word("ha_rsp_data", ha_rsp_valid | rac_slice_tb.ha_rsp_valid, ha_rsp_data, rac_slice_tb.ha_rsp_data);
    compare("ll_prb_ready", ll_prb_ready, rac_slice_tb.ll_prb_ready);
    compare("ll_rsp_valid", ll_rsp_valid, rac_slice_tb.ll_rsp_valid);
    compare_word("ll_rsp_data", ll_rsp_valid | rac_slice_tb.ll_rsp_valid, ll_rsp_data, rac_slice_tb.ll_rsp_data);
    compare("dc_cmd_valid", dc_cmd_valid, rac_slice_tb.dc_cmd_valid);
    compare_word("dc_cmd_data", dc_cmd_valid | rac_slice_tb.dc_cmd_valid, dc_cmd_data, rac_slice_tb.dc_cmd_data);
    compare("dc_cpl_ready", dc_cpl_ready, rac_slice_tb.dc_cpl_ready);
    compare("apb_prdata", apb_prdata, rac_slice_tb.apb_prdata);
    compare("apb_pready", apb_pready, rac_slice_tb.apb_pready);
    compare("apb_pslverr", apb_pslverr, rac_slice_tb.apb_pslverr);
    compare("apb_irq", apb_irq, rac_slice_tb.apb_irq);
    compare("scan_out", scan_out, rac_slice_tb.scan_out);
  end

  // a run that compared nothing has checked nothing
  final begin
    $display("lockstep: %0d samples, %0d mismatches, %0d differences in words not offered (%0d ps to %0d ps), %0d of them in known bits alone",
             samples, mismatches, idle_differences, idle_first_ps, idle_last_ps, idle_known_differences);
    foreach (idle_by_output[name])
      $display("lockstep: %0d differences in %s while not offered", idle_by_output[name], name);
    if (samples == 0)
      $error("lockstep: no output was compared");
  end

endmodule
