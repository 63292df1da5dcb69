module rac_slice (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_L \stage[0]  (
    .QN(qn),
    .CLK(clk),
    .D(d)
  );
  DLLx1_ASAP7_75t_L \hold[0]  (
    .Q(q),
    .CLK(clk),
    .D(qn)
  );
endmodule
