source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set path $::env(HOLD_REPORT)
set report [open $path w]

# hold buffers by what their string ends at
proc string_ends {inst} {
  set ends {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend ends macro
      } elseif {[string match SDFH* [$master getName]]} {
        lappend ends [[$iterm getMTerm] getName]
      } else {
        lappend ends logic
      }
    }
  }
  return [lsort -unique $ends]
}

set causes [dict create]
set masters [dict create]
set held_si 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set ends [string_ends $inst]
  set cause [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]
  dict incr causes $cause
  dict incr masters [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [[$inst findITerm SI] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        incr held_si
      }
    }
  }
}
set total 0
dict for {cause count} $causes {
  incr total $count
}
puts $report "hold buffers $total"
foreach cause [lsort [dict keys $causes]] {
  puts $report "  ends at $cause [dict get $causes $cause]"
}
foreach master [lsort [dict keys $masters]] {
  puts $report "  master $master [dict get $masters $master]"
}
puts $report "scan inputs behind a hold buffer $held_si"

# slack by mode and corner
if {$::env(HOLD_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set si_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
foreach mode {func shift} {
  unset_case_analysis [all_inputs]
  set ::clock_tree_built 1
  source $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  set worst [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "%s setup slow %.1f" $mode [get_property $worst slack]]
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set failing [llength [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    set worst_si [lindex [find_timing_paths -corner $corner -path_delay min -to $si_pins -group_path_count 1 \
      -sort_by_slack] 0]
    puts $report [format "%s hold %s %.1f failing %d scan input %.1f" $mode $corner \
      [get_property $worst slack] $failing [get_property $worst_si slack]]
  }
}
close $report
