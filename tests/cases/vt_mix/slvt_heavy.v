module rac_slice (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 NOR2xp33_ASAP7_75t_SL g2 (.A(n1), .B(b), .Y(n2));
 INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n3), .QN(y));
endmodule
