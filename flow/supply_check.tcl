set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every supply pin on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 940 "unconnected supply pins: [lrange $open 0 9] ([llength $open] in all)"
}

# M8 and M9 have no resistance in the platform; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points on the M9 straps, 50 um apart for each rail, each on a crossing
# with an M8 strap of its own rail; M9 is thin, and a point 10 um along the
# strap from the nearest M8 via left VSS with four times the drop of VDD
set core [$block getCoreArea]
set pitch [expr {50 * $dbu}]
set lines {}
foreach net {VDD VSS} start {12.5 37.5} {
  set straps {}
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M8"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique -index 0 $straps]
  if {[llength $straps] < 2 || [llength $rows] < 2} {
    utl::error FLW 941 "$net has [llength $straps] M9 and [llength $rows] M8 straps"
  }

  # the M8 strap nearest to the rail's place in the pattern, then every 50 um
  set target [expr {[$core yMin] + round($start * $dbu)}]
  set first [lindex [lsort -integer -unique $rows] 0]
  foreach row $rows {
    if {abs($row - $target) < abs($first - $target)} {
      set first $row
    }
  }
  set first [expr {$first - $pitch * (($first - [$core yMin]) / $pitch)}]

  set last_x ""
  foreach strap $straps {
    lassign $strap x y1 y2
    if {$last_x ne "" && $x - $last_x < $pitch} {
      continue
    }
    set last_x $x
    for {set y $first} {$y < [$core yMax]} {incr y $pitch} {
      if {$y > $y1 && $y < $y2} {
        lappend lines [format "%s M9 %.3f %.3f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
}
file mkdir $::env(WORK_HOME)/results
set file [open $::env(WORK_HOME)/results/bumps.txt w]
puts $file "# net layer x_um y_um"
puts $file [join $lines \n]
close $file
utl::info FLW 942 "[llength $lines] feed points in $::env(WORK_HOME)/results/bumps.txt"
