foreach lef $::env(INSERTION_LEFS) {
    read_lef $lef
}
foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_def $::env(INSERTION_DEF)

# the slow corner, with OCV and aging from the constraints
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# parasitics
source $::env(INSERTION_RC)
if {$::env(INSERTION_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(INSERTION_RC_RULES)

    # timed straight from the extractor, the tree read up to 90 ps earlier
    # than from the same parasitics read back as SPEF, as sign-off reads them
    set spef [file join [file dirname $::env(INSERTION_REPORT)] parasitics.spef]
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# extraction finds nothing on an unrouted net, so the leaf nets are counted
set parasitics $::env(INSERTION_PARASITICS)
if {$parasitics eq "extract"} {
    set block [ord::get_db_block]
    set leaf_nets [lsort -unique [lmap pin [all_registers -clock clk -clock_pins] {get_full_name [get_nets -of_objects $pin]}]]
    set unrouted 0
    foreach name $leaf_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    append parasitics " unrouted $unrouted of [llength $leaf_nets]"
}

set report [open $::env(INSERTION_REPORT) w]
puts $report "insertion delay of clk"
puts $report "def $::env(INSERTION_DEF)"
puts $report "parasitics $parasitics"
puts $report "units ps"

# register sinks, then macro clock pins
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $report "sink register $master [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    set master [get_property $cell ref_name]
    set group [expr {[string match fakeregfile* $master] ? "regfile" : "sram"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk] < 0} {
            continue
        }
        puts $report "sink $group $master [get_full_name $pin] $arrival"
    }
}
puts $report "end"
close $report
