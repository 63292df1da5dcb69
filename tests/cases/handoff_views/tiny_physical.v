module tiny (clk,
    a,
    data,
    sum);
 input clk;
 input a;
 input [3:0] data;
 output [1:0] sum;

 wire n1;

 buffer_cell u_buffer (.A(a),
    .Y(n1));
 flop_cell u_flop0 (.CLK(clk),
    .D(n1),
    .QN(sum[0]));
 flop_cell \u_flop[1]  (.CLK(clk),
    .D(data[0]),
    .QN(sum[1]));
 fill_cell u_fill ();
 tap_cell u_tap ();
endmodule
