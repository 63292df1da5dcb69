`timescale 1ns/1ps

module rac_slice_top;

  rac_slice_bench bench ();

  // With +link_bursts, a random run sends more probes from its cycle 5000 on, and the link layer
  // takes its answers in bursts, through the bench's own settings. The link queue then often holds
  // two or more answers in a cycle in which it takes a probe's lookup answer and a completion's
  // answer together and gives one out, which the plain random mix never showed at an even count.
  localparam int BURST_START = 5000;
  localparam int BURST_PROBE_PCT = 90;
  localparam int BURST_HOLD = 12;
  localparam int BURST_TAKE = 4;

  bit link_bursts;
  bit bursting = 0;
  int random_cycles = 0;
  int saved_ll_rsp_pct;
  int saved_mix_probe;

  initial
    link_bursts = $test$plusargs("link_bursts");

  always @(negedge bench.tb.clk) begin
    if (link_bursts && bench.tb.test == "random" && bench.tb.apb_background) begin
      random_cycles++;
      if (random_cycles == BURST_START) begin
        saved_ll_rsp_pct = bench.tb.ll_rsp_pct;
        saved_mix_probe = bench.tb.bt.mix_probe;
        bursting = 1;
        $display("%0.3f ns link bursts from random cycle %0d", $realtime, random_cycles);
      end
      if (bursting) begin
        bench.tb.bt.mix_probe = BURST_PROBE_PCT;
        bench.tb.ll_rsp_pct = (random_cycles % (BURST_HOLD + BURST_TAKE) < BURST_HOLD) ? 0 : 100;
      end
    end else if (bursting) begin
      bench.tb.ll_rsp_pct = saved_ll_rsp_pct;
      bench.tb.bt.mix_probe = saved_mix_probe;
      bursting = 0;
      $display("%0.3f ns link bursts end after random cycle %0d", $realtime, random_cycles);
    end
  end

  // a run that asked for the bursts and never reached them has lost its stimulus
  final
    if (link_bursts && random_cycles < BURST_START)
      $error("rac_slice_top: +link_bursts given, but the random traffic ended after %0d cycles", random_cycles);

endmodule
