module rac_slice (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 INVx1_ASAP7_75t_L g1 (.A(a), .Y(n1));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(y));
endmodule
