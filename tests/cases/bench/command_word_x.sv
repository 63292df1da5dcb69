`timescale 1ns/1ps

// Bit 60 of the command word, which the interface holds at zero, is forced unknown for two dfi_clk
// cycles while the fourth command after reset is offered. The bench must fail the run.
module command_word_x;

  int offers = 0;

  always @(posedge rac_slice_tb.dc_cmd_valid)
    if (rac_slice_tb.rst_n === 1'b1 && rac_slice_tb.dfi_rst_n === 1'b1) begin
      offers++;
      if (offers == 4) begin
        @(negedge rac_slice_tb.dfi_clk);
        force rac_slice_tb.dc_cmd_data[60] = 1'bx;
        repeat (2)
          @(negedge rac_slice_tb.dfi_clk);
        release rac_slice_tb.dc_cmd_data[60];
      end
    end

endmodule
