module rac_slice (clk, a, y);
 input clk;
 input a;
 output y;
 wire clk_leaf;
 wire n1;
 wire n2;
 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
 INVx1_ASAP7_75t_L g1 (.A(a), .Y(n1));
 AND2x2_ASAP7_75t_L g2 (.A(n1), .B(a), .Y(n2));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_leaf), .D(n2), .QN(y));
endmodule
