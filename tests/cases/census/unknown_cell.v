module rac_slice (clk, scan_en, test_mode, a, y);
  input clk;
  input scan_en;
  input test_mode;
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9, n10, n11, n12, n13, n14, gclk;

  BUFx3_ASAP7_75t_SL input1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R rebuffer5 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R load_slew9 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_L rebuffer10 (.A(scan_en), .Y(n4));
  CKINVDCx5p33_ASAP7_75t_SL clkbuf_0_clk (.A(clk), .Y(n5));
  ICGx1_ASAP7_75t_L _000101_ (.CLK(n5), .ENA(n3), .SE(n4), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L \u_first.q$_DFF_P_  (.CLK(gclk), .D(n3), .SE(n4), .SI(n2), .QN(n6));
  BUFx2_ASAP7_75t_R hold12 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R hold13 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R hold14 (.A(n8), .Y(n9));
  SDFHx1_ASAP7_75t_L \u_second.q$_DFF_P_  (.CLK(gclk), .D(n10), .SE(n4), .SI(n9), .QN(n11));
  NAND2x9_ASAP7_75t_R _000102_ (.A(n6), .B(n11), .Y(n10));
  INVx1_ASAP7_75t_R _000103_ (.A(n10), .Y(y));
  TIELOx1_ASAP7_75t_L _000104__1 (.L(n12));
  fakeram7_128x64 u_ram (.clk(clk), .ce_in(n12), .we_in(n11), .rd_out(n13));
  TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
