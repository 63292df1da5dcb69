# released database and the patch from the patched netlist
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "functional ECO on $::env(ECO_START_ODB)"

# timing as the ECO stage of the flow measures it: extracted, each corner read
define_process_corner -ext_model_index 0 X
proc read_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# shift holds the reset pins by case analysis, which reading func again
# would leave in place
proc use_mode {mode} {
  unset_case_analysis [all_inputs]
  set ::clock_tree_built 1
  source $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
}

proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 1010 "no $delay path is timed at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc electrical_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc figures {} {
  set found [dict create]
  foreach mode {func shift} {
    use_mode $mode
    foreach corner $::env(CORNERS) {
      dict set found $mode $corner setup [worst_slack $corner max]
      dict set found $mode $corner hold [worst_slack $corner min]
    }
    dict set found $mode electrical [electrical_misses]
  }
  use_mode func
  return $found
}

proc print_figures {title found} {
  puts $::report ""
  puts $::report $title
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      foreach check {setup hold} {
        puts $::report [format "%-6s %-6s %-6s %8.1f ps" $mode $corner $check [dict get $found $mode $corner $check]]
      }
    }
    puts $::report [format "%-6s %d pins over slew, capacitance or fanout limits" $mode [dict get $found $mode electrical]]
  }
}

read_parasitics eco_before
set before [figures]
print_figures "before" $before

# registers take the patched netlist's names, so that the cones find them
# and equivalence pairs them; the cell and its place stay
foreach pair $eco_renamed {
  lassign [string map {\[ [ \] ]} $pair] new_name old_name
  set new_name [string map {[ \\[ ] \\]} $new_name]
  set old_name [string map {[ \\[ ] \\]} $old_name]
  set inst [$block findInst $old_name]
  if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
    utl::error FLW 1030 "cannot rename register $old_name to $new_name"
  }
  $inst rename $new_name
}
puts $report "[llength $eco_renamed] registers renamed"

# the start, to tell what the ECO added, removed, resized, moved and rewired
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [connections $net]
  }
}

remove_fillers
global_route -start_incremental

# odb refuses to connect a pin to a net kept with dont_touch, such as the
# leaves of the scan_en tree, so the mark is lifted around the connection
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
  return $net
}

proc signal_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# a net of the patched netlist in the layout: cone nets are new, with the
# ECO prefix; ports are taken behind their input buffer; a cut point of a
# rebuilt register is the release's net of the same value
proc layout_net {descriptor} {
  lassign $descriptor kind name pin
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet eco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1011 "port $name is not in the layout"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    release {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 1041 "cut point net $name is not in the layout"
      }
      return $net
    }
    register - gate - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1012 "$kind $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1013 "$name/$pin is not connected in the layout"
      }
      return $net
    }
  }
  utl::error FLW 1014 "cannot read net descriptor '$descriptor'"
}

# new registers, as scan flops
set added {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name master data siblings output
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    utl::error FLW 1015 "new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  [$inst findITerm QN] connect [layout_net [list net $output]]
  lappend added $inst
}

# cone cells
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 1021 "cone cell $name is a $master, which the layout has no master for"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  foreach {pin descriptor} $pins {
    attach [$inst findITerm $pin] [layout_net $descriptor]
  }
  lappend added $inst
}

# register inputs move to the new cones
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name master data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1016 "register $name is not in the layout"
  }
  set old [detach [$inst findITerm D]]
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
  attach [$inst findITerm D] [layout_net $data]
}

# gates of the release that now drive nothing, back to registers, ports and macros
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [signal_loads $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set busy 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [signal_loads [$pin getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend released [[$pin getNet] getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# first places at the mean of the connected pins, repeated so that cells
# reached only through other new cells follow them; nets of more than 24 pins
# (clocks, scan enable, wide selects) would pull every cell to the middle of
# the die, so they are left out
set places [dict create]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced] && [lsearch -exact $added $neighbour] < 0} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 1017 "[$inst getName] is connected to nothing placed"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

proc count_moved {step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  utl::info FLW 1022 "$moved cells of the release moved after $step"
}

# only new cells are legalized; every other cell is held in place
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_masters $name]
        && [dict get $::start_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize
count_moved "the first legalization"

# a new register takes clock and scan enable from the nearest register on
# its clock net in the patched netlist, and enters the chain just ahead of
# it, so that it never ends a chain
set stitched {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name master data siblings
  if {$kind ne "new"} {
    continue
  }
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set nearest NULL
  set best 0
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL" || [$other findITerm SI] eq "NULL"} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 1018 "no scan register of the layout shares the clock of $name"
  }
  attach [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  attach [$inst findITerm SE] [[$nearest findITerm SE] getNet]
  set previous [detach [$nearest findITerm SI]]
  attach [$inst findITerm SI] $previous
  attach [$nearest findITerm SI] [[$inst findITerm QN] getNet]
  lappend stitched "$name before [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName], [format %.1f [expr {$best / 1000.0}]] um apart"
}

# nets whose pins changed or whose cells are new or changed
proc touched_nets {} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [connections $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $::start_masters $inst_name] || [dict get $::start_masters $inst_name] ne [[$inst getMaster] getName]
            || [dict get $::start_places $inst_name] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

proc rewire {} {
  set names {}
  foreach net [touched_nets] {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $names
}

# the repairs may change only what the patch touched: every other net and
# every cell of the release are kept for their duration. With dont_touch
# alone, repair_design still shifted 24 cells of the release by a site or two
# to make room for its buffers, so placed cells are held FIRM as well.
proc keep_release {} {
  set ::kept {}
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [touched_nets] {
    dict set touched [$net getName] 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::kept $net
    }
  }
  set ::held {}
  foreach inst [$block getInsts] {
    if {![dict exists $::start_masters [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::kept $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held $inst
    }
  }
}

proc free_release {} {
  foreach object $::kept {
    $object setDoNotTouch 0
  }
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
  set ::kept {}
  set ::held {}
}

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt]
proc route {} {
  set touched [rewire]
  global_route -end_incremental
  detailed_route {*}$::route_args
  return $touched
}

set rerouted [route]
count_moved "routing"
read_parasitics eco_patched
set patched [figures]
print_figures "patched and routed, before repair" $patched

# repair what the patch breaks; the margins stop at the release's own worst
# slack, so that no path of the release is repaired
proc margin {flow found mode check} {
  set worst [dict get $found $mode [lindex $::env(CORNERS) 0] $check]
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [dict get $found $mode $corner $check])}]
  }
  return [expr {max(0.0, min($flow, $worst - 1.0))}]
}
set setup_margin [margin $::env(SETUP_SLACK_MARGIN) $before func setup]
set hold_margins [dict create func [margin $::env(HOLD_SLACK_MARGIN) $before func hold] \
  shift [margin $::env(HOLD_SLACK_MARGIN) $before shift hold]]
puts $report ""
puts $report [format "repair margins: setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift)" \
  $setup_margin [dict get $hold_margins func] [dict get $hold_margins shift]]

proc short {found mode check margin} {
  foreach corner $::env(CORNERS) {
    if {[dict get $found $mode $corner $check] < $margin} {
      return 1
    }
  }
  return 0
}

set after $patched
for {set round 1} {$round <= 3} {incr round} {
  set work {}
  foreach mode {func shift} {
    if {[dict get $after $mode electrical] > 0} {
      lappend work [list $mode electrical]
    }
    if {[short $after $mode hold [dict get $hold_margins $mode]]} {
      lappend work [list $mode hold]
    }
  }
  if {[short $after func setup 0.0]} {
    lappend work {func setup}
  }
  if {[llength $work] == 0} {
    break
  }
  puts $report ""
  puts $report "repair round $round: [join [lmap item $work {join $item /}] {, }]"

  global_route -start_incremental
  keep_release
  foreach item $work {
    lassign $item mode check
    use_mode $mode
    switch $check {
      electrical {
        # a tenth of each limit is kept in hand: nets repaired to the limit
        # on the estimate came out up to 3.5 ps over it once extracted
        repair_design -slew_margin 10 -cap_margin 10
      }
      setup { repair_timing -setup -setup_margin $setup_margin }
      hold { repair_timing -hold -hold_margin [dict get $hold_margins $mode] }
    }
  }
  use_mode func
  free_release
  count_moved "repair round $round"
  legalize
  count_moved "legalization in round $round"
  set rerouted [lsort -unique [concat $rerouted [route]]]
  count_moved "routing in round $round"
  read_parasitics eco_round_$round
  set after [figures]
  print_figures "after repair round $round" $after
}

# fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
count_moved "fill"
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# changes against the release
set added_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $name]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    lappend added_cells "$name $master"
  } elseif {[dict get $start_masters $name] ne $master} {
    lappend resized "$name [dict get $start_masters $name] -> $master"
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed_cells [lmap item $removed {expr {[$block findInst [lindex $item 0]] eq "NULL" ? $item : [continue]}}]

puts $report ""
puts $report "[llength $eco_endpoints] registers, [llength $eco_cells] cone cells from the patched netlist"
puts $report "[llength $added_cells] cells added, [llength $removed_cells] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted (fill aside)"
foreach {title items} [list stitched $stitched added $added_cells removed $removed_cells resized $resized moved $moved rerouted $rerouted] {
  puts $report ""
  puts $report $title
  foreach item $items {
    puts $report "  $item"
  }
}
close $report

# the frozen check's exceptions: new clock-tree sinks and removed gates
set channel [open $::env(ECO_FROZEN) w]
puts $channel "# written by flow/functional_eco.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name
  if {$kind eq "new"} {
    puts $channel "    \"[string map {\\ {}} $name]\","
  }
}
foreach item $removed_cells {
  puts $channel "    \"[string map {\\ {}} [lindex $item 0]]\","
}
foreach pair $eco_renamed {
  foreach name $pair {
    puts $channel "    \"[string map {\\ {}} $name]\","
  }
}
puts $channel "\]"
close $channel

set misses {}
foreach mode {func shift} {
  if {[dict get $after $mode electrical] > 0} {
    lappend misses "$mode electrical"
  }
  foreach check {setup hold} {
    if {[short $after $mode $check 0.0]} {
      lappend misses "$mode $check"
    }
  }
}
if {[llength $misses] > 0} {
  utl::warn FLW 1019 "the ECO leaves [join $misses {, }] failing"
}
utl::info FLW 1020 "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $resized] resized, [llength $rerouted] nets rerouted; report in $::env(ECO_REPORT)"
