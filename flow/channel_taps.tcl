set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# taps already standing, by row origin
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

# rows beside macros that tapcell left bare get one tap in the middle, and
# longer bare stretches one every 25 um, the stock spacing
set spacing [expr {25 * $dbu}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set present {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $x1 && $x < $x2} { lappend present $x }
    }
  }
  set wanted {}
  if {[llength $present] == 0} {
    set length [expr {$x2 - $x1}]
    set parts [expr {max(1, int(ceil(double($length) / $spacing)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set x [expr {$x1 + (2 * $part + 1) * $length / (2 * $parts)}]
      lappend wanted [expr {$x1 + (($x - $x1) / $site) * $site}]
    }
  }
  foreach x $wanted {
    set inst [odb::dbInst_create $block $tap "channel_tap_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 930 "added $added taps in rows that tapcell left bare"
