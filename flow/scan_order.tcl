set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# scan inputs and the scan_out port that a net reaches through repeaters
proc scan_loads {net chain} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_members {block chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set found [scan_loads $net $chain]
    if {[llength $found] != 1} {
      utl::error FLW 960 "chain $chain reaches [llength $found] scan inputs after [llength $members] flops"
    }
    if {$found eq "port"} {
      return $members
    }
    lappend members $found
    set net [[$found findITerm QN] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the net above a clock net, through a clock buffer or a clock gate
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [[$driver findITerm A] getNet]
    }
    utl::error FLW 961 "clock net [$net getName] is driven by [$driver getName] ($master)"
  }
  return ""
}

# Members are visited down the clock tree. At each net the next item is the
# flop or branch nearest to the last flop placed, so that flops on one leaf
# follow each other and the step between leaves stays short.
proc visit {net cursor} {
  upvar #0 tree_flops flops tree_branches branches tree_sum sum scan_order order
  set items {}
  if {[info exists flops($net)]} {
    foreach inst $flops($net) {
      lappend items [list flop $inst [center $inst]]
    }
  }
  if {[info exists branches($net)]} {
    foreach child $branches($net) {
      lassign $sum($child) x y count
      lappend items [list branch $child [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance [lindex $items 0 2] $cursor]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set d [distance [lindex $items $index 2] $cursor]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    lassign [lindex $items $best] kind object point
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor $point
    } else {
      set cursor [visit $object $cursor]
    }
  }
  return $cursor
}

proc link_figures {members} {
  set shared 0
  set length 0
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr shared
      }
      set length [expr {$length + [distance [center $previous] [center $inst]]}]
    }
    set previous $inst
  }
  return [list $shared $length]
}

# Each chain keeps its flops and both ends, and its middle is ordered down the
# clock tree. The last flop stays last, because the stitch at placement has
# already kept a synchronizer's first stage off that place.
set dbu [$block getDbUnitsPerMicron]
set report {}
set removed 0
for {set chain 0} {$chain < 8} {incr chain} {
  set members [chain_members $block $chain]
  set first [lindex $members 0]
  set last [lindex $members end]
  lassign [link_figures $members] shared_before length_before

  array unset ::tree_flops
  array unset ::tree_branches
  array unset ::tree_sum
  set roots {}
  foreach inst [lrange $members 1 end-1] {
    set net [[$inst findITerm CLK] getNet]
    lappend ::tree_flops($net) $inst
    lassign [center $inst] x y
    while {$net ne ""} {
      if {[info exists ::tree_sum($net)]} {
        lassign $::tree_sum($net) sum_x sum_y count
        set ::tree_sum($net) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      } else {
        set ::tree_sum($net) [list $x $y 1]
      }
      set parent [clock_parent $net]
      if {$parent eq ""} {
        if {[lsearch -exact $roots $net] < 0} {
          lappend roots $net
        }
      } elseif {![info exists ::tree_branches($parent)] || [lsearch -exact $::tree_branches($parent) $net] < 0} {
        lappend ::tree_branches($parent) $net
      }
      set net $parent
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 962 "chain $chain hangs on [llength $roots] clock roots"
  }
  set ::scan_order [list $first]
  visit [lindex $roots 0] [center $first]
  set order [concat $::scan_order [list $last]]
  if {[llength $order] != [llength $members]} {
    utl::error FLW 963 "chain $chain ordered [llength $order] of [llength $members] flops"
  }

  # each scan input from the previous flop's QN; repeaters left without a load go
  set stale {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set si [[lindex $order $index] findITerm SI]
    set net [$si getNet]
    if {$net ne $source} {
      $si disconnect
      $si connect $source
      lappend stale $net
    }
  }
  while {[llength $stale] > 0} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "" && [is_repeater $driver]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend stale $input
      incr removed
    }
  }

  lassign [link_figures $order] shared_after length_after
  lappend report [format "%d %d %d %d %.0f %.0f" $chain [llength $order] $shared_before $shared_after \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
}

set path $::env(RESULTS_DIR)/scan_order.txt
set file [open $path w]
puts $file "# chain length links_on_one_leaf_before after wire_um_before after"
puts $file [join $report \n]
close $file
utl::info FLW 964 "ordered 8 chains down the clock tree, $removed repeaters removed, listed in $path"
