source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set result $::env(RESULTS_DIR)/5_route.odb

source [file join $::env(PROJECT_FLOW_DIR) route_timing.tcl]

# slack by mode and corner, and the slew, capacitance and fanout misses
proc figures {} {
  set found [dict create]
  foreach mode {func shift} {
    use_mode $mode
    foreach corner $::env(CORNERS) {
      dict set found $mode $corner setup [worst_slack $corner max]
      dict set found $mode $corner hold [worst_slack $corner min]
    }
    dict set found $mode electrical [violations]
  }
  use_mode func
  return $found
}

proc failing {found} {
  set misses {}
  dict for {mode corners} $found {
    dict for {corner checks} $corners {
      if {$corner eq "electrical"} {
        if {$checks > 0} {
          lappend misses [list $mode electrical]
        }
        continue
      }
      dict for {check slack} $checks {
        if {$slack < 0} {
          lappend misses [list $mode $check]
        }
      }
    }
  }
  return [lsort -unique $misses]
}

proc figure_lines {found} {
  set lines {}
  dict for {mode corners} $found {
    dict for {corner checks} $corners {
      if {$corner eq "electrical"} {
        lappend lines [format "%-6s %-6s %-10s %d pins over slew, capacitance or fanout limits" $mode "" electrical $checks]
        continue
      }
      dict for {check slack} $checks {
        lappend lines [format "%-6s %-6s %-10s %.1f ps" $mode $corner $check $slack]
      }
    }
  }
  return $lines
}

read_parasitics 5_4_eco_before
set before [figures]
set misses [failing $before]

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report "post-route ECO on $routed"
puts $report ""
puts $report "before"
puts $report [join [figure_lines $before] \n]
puts $report ""

if {[llength $misses] == 0} {
  puts $report "nothing fails, so nothing was repaired and the routed database passes through unchanged"
  close $report
  file copy -force $routed $result
  utl::info FLW 980 "ECO: nothing fails; $result is a copy of the routed database"
  exit
}
puts $report "failing: [join [lmap miss $misses {join $miss /}] {, }]"

# cells and connections before the repair
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [connections $net]
  }
}

# fill comes out so that new and larger cells find room
remove_fillers
global_route -start_incremental

# Clock nets are left alone by repair_design. A clock pin over the slew limit
# gets a buffer halfway from its driver, which drives every such pin of the net.
# The pins are picked 2 ps under the constraints' 60 ps, because the reroute
# around the new cells has raised untouched clock pins by 0.4 ps past it.
proc clock_slew_pins {mode} {
  set_max_transition -clock_path 58 [all_clocks]
  with_output_to_variable text {report_check_types -max_slew -violators}
  use_mode $mode
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"
        || [$iterm isOutputSignal]} {
      continue
    }
    dict lappend found [[$iterm getNet] getName] $iterm
  }
  return $found
}

set clock_buffers 0
foreach miss $misses {
  lassign $miss mode check
  if {$check eq "electrical"} {
    use_mode $mode
    repair_design
    dict for {name iterms} [clock_slew_pins $mode] {
      set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set count [llength $iterms]
      set location [list [expr {($x + $sum_x / $count) / 2.0 / $dbu}] [expr {($y + $sum_y / $count) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $pins] -location $location \
        -buffer_name clock_slew -net_name clock_slew
      utl::info FLW 988 "ECO: a clock buffer at $location drives $count pins of $name over the slew limit"
      incr clock_buffers
    }
  }
}

# A clock buffer delays the clock of the registers behind it, so hold is
# repaired in both modes after one. Unless hold failed before, only the
# paths that the buffers broke are repaired, to a margin of their own.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$clock_buffers > 0} {
  if {{func hold} ni $misses && {shift hold} ni $misses} {
    set hold_margin $::env(ECO_CLOCK_HOLD_MARGIN)
  }
  set misses [lsort -unique [concat $misses {{func hold} {shift hold}}]]
}
use_mode func
if {{func setup} in $misses} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {{func hold} in $misses} {
  repair_timing -hold -hold_margin $hold_margin
}
if {{shift hold} in $misses} {
  use_mode shift
  repair_timing -hold -hold_margin $hold_margin
  use_mode func
}

# only new and resized cells are legalized, so the clock tree and the
# routed neighbourhood stay in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# cells added, resized or moved, and the nets whose pins changed
set added {}
set resized {}
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [connections $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[dict exists $moved $inst] || ![dict exists $masters $inst]
          || [dict get $masters $inst] ne [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# a net without an access point (DRT-1231) has stopped an ECO route before,
# on nets that were not touched; the second attempt reroutes every signal net
# along the guides of the first
set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 981 "ECO detailed routing stopped ($message); rerouting every signal net"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# the kit has no antenna rules, so this finds nothing on ASAP7
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_parasitics 5_4_eco_after
set after [figures]

puts $report ""
puts $report "after"
puts $report [join [figure_lines $after] \n]
puts $report ""
puts $report "[llength $added] cells added, [llength $resized] resized, [dict size $moved] moved by legalization, [llength $rerouted] nets rerouted"
foreach {title items} [list added $added resized $resized moved [dict keys $moved] rerouted $rerouted] {
  puts $report ""
  puts $report $title
  foreach item $items {
    puts $report "  $item"
  }
}
close $report

write_db $result
set remaining [failing $after]
if {[llength $remaining] > 0} {
  utl::warn FLW 982 "ECO left [join [lmap miss $remaining {join $miss /}] {, }] failing"
}
utl::info FLW 983 "ECO: [llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets rerouted; report in $::env(REPORTS_DIR)/5_4_eco.rpt"
