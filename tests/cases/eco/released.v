module rac_slice(clk, a, y);
  input clk;
  input a;
  output y;
  wire first;
  wire second;
  DFFHQNx1_ASAP7_75t_L \u_intake.first_q  (.QN(first), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L \u_intake.second_q  (.QN(second), .CLK(clk), .D(first));
  INVx1_ASAP7_75t_L _000001_ (.Y(y), .A(second));
endmodule
