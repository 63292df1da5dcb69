`timescale 1ns/1ps

module rac_link_pair_census;

  rac_slice_top top ();

  // cycles in which the link queue takes two answers and gives one out with an even count
  int reached = 0;
  int at_count [8];

  always @(posedge top.bench.tb.clk)
    if (top.bench.tb.dut.u_merge.push_second[1] === 1'b1 && top.bench.tb.dut.u_merge.response_pop[1] === 1'b1
        && top.bench.tb.dut.u_merge.response_count[1][0] === 1'b0) begin
      reached++;
      at_count[top.bench.tb.dut.u_merge.response_count[1][2:0]]++;
    end

  final
    $display("LINK PAIRS %0d cycles with two answers in, one out and an even count (%0d at 2, %0d at 4, %0d at 6)",
             reached, at_count[2], at_count[4], at_count[6]);

endmodule
