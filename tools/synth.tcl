# settings come from tools/synth.mk through the environment
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner, LVT first for the units and the flops, macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC_TCL)

# cells kept out of the netlist
# flops are limited to rising-edge LVT DFFHQNx1 to x3, which become SDFHx1 to x3
# when scan is inserted (same CLK, D and QN); DFFHQx4 has Q and no scan twin, and
# scan flops come only from later steps
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFL* DFFASRHQNx1* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
unset_dont_use ICGx1_ASAP7_75t_L

# registers as in the RTL, same polarity, so equivalence pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates for enables of four bits or more, the cell of rac_clock_gate
# Inferred gates have SE tied low. The flow moves SE onto scan_en after the
# floorplan, or shift would stop at them.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# design
set channel [open $::env(SYNTH_FILE_LIST)]
set sources [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the workload test's activity, dumped by poppy, weighs power as much as area,
# so gates and sizes follow what moves on the workload
read_activity -scope rac_slice_tb/dut -clock clk $::env(SYNTH_ACTIVITY)
synthesize -power 1 -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_register_record $out/registers.tsv

set count [dict create total 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr count total
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr count flops
    } elseif {[string match ICG* $name]} {
        dict incr count clock_gates
    } elseif {[string match TIE* $name]} {
        dict incr count ties
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr count buffers
    } else {
        dict incr count logic
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr count SLVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr count RVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr count LVT
    }
}
set cells [expr {[dict get $count total] - [dict get $count macros]}]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set area [expr {$area + [get_property $cell area]}]
    }
}

set channel [open $out/cells.txt w]
puts $channel "cells $cells"
foreach key {logic flops clock_gates buffers ties macros} {
    puts $channel "$key [dict get $count $key]"
}
foreach key {LVT RVT SLVT} {
    puts $channel [format "%s %d %.1f%%" $key [dict get $count $key] [expr {100.0 * [dict get $count $key] / max(1, $cells)}]]
}
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
close $channel
puts [format "synth: %d cells (%d flops), %.1f um2 of cells, SLVT %.1f%%" $cells [dict get $count flops] $area \
    [expr {100.0 * [dict get $count SLVT] / max(1, $cells)}]]
