`timescale 1ns/1ps

module rac_closed_port_check (
  input logic clk,
  input logic ha_req_ready,
  input logic core_checks_on
);
  import rac_tb_pkg::*;

  // Every top that holds this check names its rac_slice_tb instance tb, and the names below reach
  // it upwards through that instance.

  // A request taken at edge e sees the copy that stood before e, and no pclk edge falls on a clk
  // edge, so the enable is sampled at the edge. The answers taken at e are counted at the falling
  // edge after it. An answer leaves only after its lookup, so with the copy 0 before e and no FILL
  // owed after the answers of e, the ready register had to be low after e. The home agent samples
  // that at e + 1, which is the second edge after the write that clears the enable completes and
  // the first after the last owed answer is taken.
  bit copy_off;

  always @(posedge clk)
    copy_off = tb.bt != null && tb.sb.enable_state() == ENABLE_OFF;

  // checked cycles and closed stretches
  int checked = 0;
  int checked_early = 0;
  int stretch_cycles = 0;
  int stretch_high = 0;
  realtime stretch_start = 0.0;
  bit stretch_reported = 0;
  bit closed_before = 0;
  bit idle_reported = 0;
  bit in_scope;
  bit closed;
  bit must_be_low;

  always @(negedge clk) begin
    in_scope = tb.bt != null && core_checks_on && !tb.bt.core_in_reset;
    closed = in_scope && tb.sb.home_port_closed();
    must_be_low = in_scope && copy_off && !tb.sb.fill_may_be_owed();

    if (must_be_low) begin
      if (stretch_cycles == 0)
        stretch_start = $realtime;
      checked++;
      if (stretch_cycles < 4)
        checked_early++;
      if (ha_req_ready !== 1'b0)
        stretch_high++;
      if (ha_req_ready !== 1'b0 && !stretch_reported) begin
        tb.sb.fail($sformatf(
          "closed-port check: ha_req_ready high in cycle %0d of a closed stretch, with the slice disabled and no FILL owed",
          stretch_cycles + 1));
        stretch_reported = 1;
      end
      stretch_cycles++;
    end else if (stretch_cycles != 0) begin
      $display("%0.3f ns closed-port check: %0d cycles checked from %0.3f ns with ha_req_ready high in %0d, %0d in this run (%0d in the first four cycles of a stretch)",
               $realtime, stretch_cycles, stretch_start, stretch_high, checked, checked_early);
      stretch_cycles = 0;
      stretch_high = 0;
      stretch_reported = 0;
    end

    // Both the scoreboard and the bench's own monitor show closed stretches, so a run in which
    // this check counted none has lost its hold on the bench.
    if (checked == 0 && !idle_reported && (tb.closed_port_checked != 0 || (closed_before && !closed))) begin
      tb.sb.fail($sformatf("closed-port check: %m checked no cycle, though the port was closed"));
      idle_reported = 1;
    end
    closed_before = closed;
  end

endmodule
