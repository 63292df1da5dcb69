set block [ord::get_db_block]

source [file join [file dirname [info script]] endpoint_check.tcl]

# macros fixed, inside the core, apart, and with their M4 pins on tracks
set core [$block getCoreArea]
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 951 "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 952 "macro $name leaves the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $track_origin) % $track_step != 0} {
      utl::error FLW 953 "pin [$iterm getName] of $name is off the M4 tracks"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 954 "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
check_placement -verbose

# spare groups stay where detailed placement put them, and their places go
# to the integration notes
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    lassign [dict get $groups $group] x1 y1 x2 y2 cells
    dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [expr {$cells + 1}]]
  }
}
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  utl::error FLW 1113 "[dict size $groups] spare groups placed, $::env(SPARE_GROUPS) expected"
}
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(WORK_HOME)/results/spares.txt w]
puts $file "group cells x1 y1 x2 y2 (um)"
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] x1 y1 x2 y2 cells
  puts $file [format "%s %d %.3f %.3f %.3f %.3f" $group $cells [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
close $file

# placed views for the equivalence check and the early sign-off run
set results $::env(WORK_HOME)/results
file mkdir $results
write_def $results/place.def
write_verilog $results/place.v
utl::info FLW 955 "wrote $results/place.def and place.v"

source [file join [file dirname [info script]] pointer_bound.tcl]

# placed timing by clock, and the worst paths
set ::env(TIMING_STAGE) place
source [file join [file dirname [info script]] timing_report.tcl]
