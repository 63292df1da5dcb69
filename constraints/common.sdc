# times in ps, capacitance in fF

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name dfi_clk -period $dfi_clk_period [get_ports dfi_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 40 [get_clocks {clk dfi_clk}]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# scan_en and test_mode are static within a mode: low in func, high in shift
set_case_analysis $test_level [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set ocv_early 0.95
set ocv_late 1.05
set_timing_derate -early -cell_delay -net_delay $ocv_early
set_timing_derate -late -cell_delay -net_delay $ocv_late

# the SRAM and register-file views are typical only, so they get twice the cells' margin
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# aging at the slow corner
# ten years of aging slow every cell and macro by a further 5%, clock cells as
# well as data cells, so that a launch branch below the common point is aged.
# A late clock derate also delays the capture clock of a hold check, so hold at
# SS carries that pessimism, while FF hold stays unaged. The flow runs without
# SIGNOFF_ROLE and so repairs with aging at both corners.
set aging 1.05
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -late -cell_delay [expr {$ocv_late * $aging}]
    set_timing_derate -late -cell_delay [expr {1.10 * $aging}] $typical_only
}

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set dfi_clk_edge [at_mean_arrival dfi_clk]
set pclk_edge [at_mean_arrival pclk]

# home agent
set inputs [get_ports {ha_req_valid ha_req_data[*] ha_rsp_ready}]
set outputs [get_ports {ha_req_ready ha_rsp_valid ha_rsp_data[*]}]
set_input_delay {*}$clk_edge -max 500 $inputs
set_input_delay {*}$clk_edge -min 0 $inputs
set_output_delay {*}$clk_edge -max 500 $outputs
set_output_delay {*}$clk_edge -min 0 $outputs

# link layer
set inputs [get_ports {ll_prb_valid ll_prb_data[*] ll_rsp_ready}]
set outputs [get_ports {ll_prb_ready ll_rsp_valid ll_rsp_data[*]}]
set_input_delay {*}$clk_edge -max 680 $inputs
set_input_delay {*}$clk_edge -min 0 $inputs
set_output_delay {*}$clk_edge -max 680 $outputs
set_output_delay {*}$clk_edge -min 0 $outputs

# dram controller
set inputs [get_ports {dc_cmd_ready dc_cpl_valid dc_cpl_data[*]}]
set outputs [get_ports {dc_cmd_valid dc_cmd_data[*] dc_cpl_ready}]
set_input_delay {*}$dfi_clk_edge -max 560 $inputs
set_input_delay {*}$dfi_clk_edge -min 0 $inputs
set_output_delay {*}$dfi_clk_edge -max 560 $outputs
set_output_delay {*}$dfi_clk_edge -min 0 $outputs

# apb
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_edge -max 5000 $inputs
set_input_delay {*}$pclk_edge -min 0 $inputs
set_output_delay {*}$pclk_edge -max 5000 $outputs
set_output_delay {*}$pclk_edge -min 0 $outputs

# scan ports, a fifth of the period of the chain's clock
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$clk_edge -max [expr {$clk_period / 5}] $inputs
set_input_delay {*}$clk_edge -min 0 $inputs
set_output_delay {*}$clk_edge -max [expr {$clk_period / 5}] $outputs
set_output_delay {*}$clk_edge -min 0 $outputs

set_input_delay {*}$dfi_clk_edge -max [expr {$dfi_clk_period / 5}] [get_ports {scan_in[6]}]
set_input_delay {*}$dfi_clk_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$dfi_clk_edge -max [expr {$dfi_clk_period / 5}] [get_ports {scan_out[6]}]
set_output_delay {*}$dfi_clk_edge -min 0 [get_ports {scan_out[6]}]

set_input_delay {*}$pclk_edge -max [expr {$pclk_period / 5}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max [expr {$pclk_period / 5}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# one core period bounds every asynchronous path, in both modes
set crossing_bound 1250

# resets
# rst_n, dfi_rst_n and presetn are asynchronous to every clock and enter through
# two-stage reset synchronizers, which test mode bypasses so that the tester
# drives each domain's reset, so they get a bound in place of a budget
set resets [get_ports {rst_n dfi_rst_n presetn}]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
set_false_path -hold -from $resets

# crossings
# clk and dfi_clk are asynchronous: the command and completion FIFOs pass gray
# pointers, and the bridge its reset handshake levels, into two-stage
# synchronizers, and FIFO words are held until the pointer shows them, so these
# paths need only a bound of one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks dfi_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks dfi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dfi_clk]
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks clk]

# command write pointer
set pointer_flops [get_cells {u_dfi_bridge.u_command_fifo.write_gray*}]
set pointer_first_stage [get_cells {u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage*}]
# a READ hit's latency bound counts this pointer's flight to the first stage,
# so the flight gets 250 ps in place of a period (117 ps routed at SS), and the
# simulation delays the pointer by this bound plus the stage's setup
set_max_delay -ignore_clock_latency 250 -from $pointer_flops -to $pointer_first_stage

# clk and pclk are asynchronous: the APB access, the configuration copy, the
# counter snapshot and the error log move under synchronized request and
# acknowledge levels, with their data held stable meanwhile
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
