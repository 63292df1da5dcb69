# RAC slice sign-off limits, as the specification states them
kind = "block"
kit = "asap7"
# planned size: about 48,000 cells, as a ceiling of twice that estimate
cells = 96000

# setup at SS (0.63 V, 100 C), hold at slow and fast
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# 100 ps on data nets; the 60 ps clock-net limit is set in the SDC
max_slew_ns = 0.1
# crossings and asynchronous inputs: one core period
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

# DDR5-6400 at 1:4
[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# home agent
[[timing.port]]
name = "ha_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# link layer
[[timing.port]]
name = "ll_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# DRAM controller, on dfi_clk
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for the drop analysis
[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# three requests retired every five cycles on the workload
[[goal]]
figure = "bench_retired_per_kcycle"
min = 600

# a hit reaches its memory read command within eight cycles
[[goal]]
figure = "bench_hit_command_cycles"
max = 8

# outline at RTL freeze: 52% starting utilization, 1.3 times as tall as wide
[[goal]]
figure = "die_area_um2"
min = 70000
max = 74500
