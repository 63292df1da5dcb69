create_clock -name clk -period 1000 [get_ports clk]
create_clock -name slow_clk -period 4000 [get_ports slow_clk]

set_input_delay -clock clk 200 [get_ports {a data[*]}]
set_output_delay -clock clk 200 [get_ports {sum[*]}]

set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks slow_clk]
set_false_path -hold -from [get_clocks clk] \
    -to [get_clocks slow_clk]

set_false_path -hold -from [get_ports a]
set_multicycle_path 2 -through [get_pins u_buffer/Y]
