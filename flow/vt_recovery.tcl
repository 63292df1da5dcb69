# Threshold-voltage recovery on the routed database: SLVT and LVT logic cells
# with setup slack to spare take the next slower flavor. The three flavors of a
# cell share their layout, so no wire changes and only the GDS is written again.
# Clock-network cells, flops, clock gates and ties keep their flavor.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(PROJECT_FLOW_DIR) route_timing.tcl]
read_parasitics 5_5_vt

set vt_margin $::env(VT_SETUP_MARGIN)
set vt_steps $::env(VT_SLACK_STEPS)
set block [ord::get_db_block]
set db [ord::get_db]

proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# worst setup slack at each cell's outputs, over both modes
proc cell_slacks {candidates} {
  set slacks [dict create]
  foreach mode {func shift} {
    use_mode $mode
    foreach inst $candidates {
      set worst 1e9
      foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
      if {![dict exists $slacks $inst] || $worst < [dict get $slacks $inst]} {
        dict set slacks $inst $worst
      }
    }
  }
  use_mode func
  return $slacks
}

proc setup_floor {} {
  set worst 1e9
  foreach mode {func shift} {
    use_mode $mode
    set slack [worst_slack slow max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  use_mode func
  return $worst
}

# swapped cells on paths under the margin go back, in both modes
proc revert_late {swapped margin} {
  set reverted 0
  foreach mode {func shift} {
    use_mode $mode
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 2000 -endpoint_path_count 4] {
      # the cells on the path and the other loads of its nets, whose pin
      # capacitance changes with the flavor
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set names [list [get_full_name [get_property $pin instance]]]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend names [get_full_name [get_property $load instance]]
          }
        }
        foreach name $names {
          if {[dict exists $swapped $name]} {
            set inst [[ord::get_db_block] findInst $name]
            $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr reverted
          }
        }
      }
    }
  }
  use_mode func
  return [list $swapped $reverted]
}

# candidates: logic and data buffers only
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ICG|TIE|TAP|FILL|DECAP|DLL|DHL)} $name] || [slower_master $name] eq ""} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  foreach pin [output_pins $inst] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {!$clocked && [$db findMaster [slower_master $name]] ne "NULL"} {
    lappend candidates $inst
  }
}
utl::info FLW 1100 "Vt recovery: [llength $candidates] candidate cells, setup margin $vt_margin ps"

set start_floor [setup_floor]
set vt_electrical_before [violations]
set flavors_before [dict create]
foreach inst [$block getInsts] {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor
  if {[info exists flavor]} {
    dict incr flavors_before $flavor
    unset flavor
  }
}
set swapped [dict create]
foreach step $vt_steps {
  set slacks [cell_slacks $candidates]
  set round [dict create]
  dict for {inst slack} $slacks {
    if {$slack < $vt_margin + $step} {
      continue
    }
    set name [[$inst getMaster] getName]
    set slower [slower_master $name]
    if {$slower eq "" || [$db findMaster $slower] eq "NULL"} {
      continue
    }
    if {![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] $name
    }
    dict set round [$inst getName] $name
    $inst swapMaster [$db findMaster $slower]
  }
  set target [expr {min($vt_margin, $start_floor)}]
  set reverted 0
  for {set pass 0} {$pass < 10 && [setup_floor] < $target} {incr pass} {
    lassign [revert_late $swapped $target] swapped back
    incr reverted $back
    if {$back == 0} {
      break
    }
  }

  # a step that the reverts cannot mend is taken back whole
  if {[setup_floor] < $target} {
    dict for {name master} $round {
      [$block findInst $name] swapMaster [$db findMaster $master]
      if {[dict exists $swapped $name] && [dict get $swapped $name] eq $master} {
        dict unset swapped $name
      }
    }
    utl::info FLW 1105 "Vt recovery, step $step ps: taken back whole, setup floor [format %.1f [setup_floor]] ps"
    break
  }
  utl::info FLW 1101 "Vt recovery, step $step ps: [dict size $round] cells slowed, $reverted taken back, setup floor [format %.1f [setup_floor]] ps"
}

# a slower driver may break a slew limit; its cell goes back
set start_electrical $vt_electrical_before
foreach mode {func shift} {
  use_mode $mode
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach {line pin} [regexp -all -line -inline {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_property $driver instance]]
      if {[dict exists $swapped $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
      }
    }
  }
}
use_mode func
if {[violations] > $start_electrical} {
  utl::error FLW 1104 "Vt recovery left [violations] slew or capacitance misses, [expr {[violations] - $start_electrical}] more than it found"
}

if {[setup_floor] < min($vt_margin, $start_floor)} {
  utl::error FLW 1102 "Vt recovery left setup at [format %.1f [setup_floor]] ps, under [format %.1f [expr {min($vt_margin, $start_floor)}]] ps"
}
utl::info FLW 1103 "Vt recovery: [dict size $swapped] cells moved to a slower flavor"

set flavors_after [dict create]
foreach inst [$block getInsts] {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor
  if {[info exists flavor]} {
    dict incr flavors_after $flavor
    unset flavor
  }
}
set report [open $::env(REPORTS_DIR)/5_5_vt.rpt w]
puts $report "Vt recovery on 5_route.odb, setup margin $vt_margin ps, steps $vt_steps"
puts $report [format "setup floor over func and shift at the slow corner: %.1f ps before, %.1f ps after" $start_floor [setup_floor]]
foreach flavor {SL L R} {
  puts $report [format "%-4s %6d cells before, %6d after" $flavor [expr {[dict exists $flavors_before $flavor] ? [dict get $flavors_before $flavor] : 0}] \
    [expr {[dict exists $flavors_after $flavor] ? [dict get $flavors_after $flavor] : 0}]]
}
puts $report ""
dict for {name master} $swapped {
  puts $report "$name $master -> [[[$block findInst $name] getMaster] getName]"
}
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
