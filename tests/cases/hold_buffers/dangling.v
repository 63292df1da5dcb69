module rac_slice (clk, scan_en, a, y);
 input clk;
 input scan_en;
 input a;
 output y;
 wire q1;
 wire n1;
 wire q2;
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .SE(scan_en), .SI(a), .QN(q1));
 BUFx2_ASAP7_75t_R hold1 (.A(q1), .Y(n1));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 INVx1_ASAP7_75t_L g1 (.A(q2), .Y(y));
endmodule
