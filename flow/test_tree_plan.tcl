set block [ord::get_db_block]
set db [ord::get_db]

proc tree_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves a group along its longer side until each part has at most limit members
proc bisect {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lassign [lindex $member 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

# Every load of a test net gets a buffer tree built by location: leaf buffers
# for compact groups of loads, and upper levels over the buffers below them.
# The repeaters that were there before are taken out.
proc plan_test_tree {block db port leaf_master upper_master leaf_limit upper_limit} {
  set root [[$block findBTerm $port] getNet]
  set loads {}
  set old {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend old $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set members {}
  foreach iterm $loads {
    $iterm disconnect
    lappend members [list $iterm [tree_point [$iterm getInst]]]
  }
  set level 0
  set limit $leaf_limit
  set master [$db findMaster $leaf_master]
  set added 0
  while {[llength $members] > $upper_limit || $level == 0} {
    set next {}
    set index 0
    foreach group [bisect $members $limit] {
      set name "${port}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        [lindex $member 0] connect $net
        lassign [lindex $member 1] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] [list $x $y]]
      incr index
      incr added
    }
    set members $next
    set limit $upper_limit
    set master [$db findMaster $upper_master]
    incr level
  }
  foreach member $members {
    [lindex $member 0] connect $root
  }
  return [list [llength $loads] [llength $old] $added $level]
}

# scan_en reaches every scan flop and clock gate, test_mode the reset bypasses
foreach port {scan_en test_mode} {
  lassign [plan_test_tree $block $db $port BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L 32 8] loads old added levels
  utl::info FLW 941 "$port: $loads loads, $old repeaters replaced by $added buffers in $levels levels"
}

# Timing-driven placement would buffer these nets again for slew, so they are
# kept as built until the resize step repairs them with the case analysis lifted.
source $::env(PROJECT_FLOW_DIR)/test_trees.tcl
lassign [test_tree_objects] tree_nets tree_cells
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
