module rac_slice(clk, a, y);
  input clk;
  input a;
  output y;
  wire first;
  DFFHQNx1_ASAP7_75t_L \u_intake.first_q  (.QN(first), .CLK(clk), .D(a));
  BUFx2_ASAP7_75t_L _000001_ (.Y(y), .A(first));
endmodule
