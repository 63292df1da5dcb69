`timescale 1ns/1ps

// The core half of the command crossing clears its write pointer as soon as the core side closes,
// while the DRAM side still reads it. The pointer check of the crossing must fail the run.
module pointer_clear_early;

  initial
    force rac_slice_tb.dut.u_dfi_bridge.u_command_fifo.write_clear = rac_slice_tb.dut.u_dfi_bridge.core_half_rst;

endmodule
