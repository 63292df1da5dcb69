`timescale 1ns/1ps

module rac_slice_force_tb;

  rac_slice_tb tb ();

  rac_closed_port_check closed_port_check (
    .clk(tb.clk),
    .ha_req_ready(tb.ha_req_ready),
    .core_checks_on(tb.core_checks_on)
  );

  initial
    tb.force_agent = 1;

  // PLRU reads issued at the last clk edge
  logic       read_now [2];
  logic [6:0] row_now [2];

  always @(posedge tb.clk) begin
    read_now[0] <= tb.dut.u_plru.bank_read[0];
    read_now[1] <= tb.dut.u_plru.bank_read[1];
    row_now[0] <= tb.dut.u_plru.read_set[10:4];
    row_now[1] <= tb.dut.u_plru.read_set[10:4];
  end

  // One bit of the tree byte of tb.plru_flip_set is inverted in the register file's read data,
  // half a cycle before it is captured. The write is a deposit, which the next read replaces.
  always @(negedge tb.clk) begin
    int set;
    int position;
    set = tb.plru_flip_set;
    position = 8 * ((set / 2) % 8) + tb.plru_flip_bit;
    if (set >= 0 && read_now[set % 2] && row_now[set % 2] == 7'(set / 16)) begin
      if (set % 2 == 0)
        tb.dut.u_plru.u_bank0.u_macro.rdata_out[position] = ~tb.dut.u_plru.u_bank0.u_macro.rdata_out[position];
      else
        tb.dut.u_plru.u_bank1.u_macro.rdata_out[position] = ~tb.dut.u_plru.u_bank1.u_macro.rdata_out[position];
    end
  end

  // counters held at tb.counter_preload for one clk cycle, between events
  for (genvar i = 0; i < 9; i++) begin : g_preload
    always @(posedge tb.counter_preload_request) begin
      @(negedge tb.clk);
      force tb.dut.u_apb_regs.g_counter[i].count = tb.counter_preload;
      @(negedge tb.clk);
      release tb.dut.u_apb_regs.g_counter[i].count;
    end
  end

  always @(posedge tb.counter_preload_request) begin
    repeat (3)
      @(negedge tb.clk);
    tb.counter_preload_done = 1;
  end

endmodule
