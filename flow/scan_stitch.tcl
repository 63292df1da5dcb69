set block [ord::get_db_block]

# chains 0 to 5 on clk, 6 on dfi_clk, 7 on pclk
set ::scan_chains {clk {0 1 2 3 4 5} dfi_clk {6} pclk {7}}
set ::reset_ports {rst_n dfi_rst_n presetn}
set ::clock_roots [dict create]

proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        utl::error FLW 920 "clock net $name is driven by [$driver getName] ($master)"
      }
      set root [clock_root [$input getNet]]
    }
  }
  if {$root eq ""} {
    utl::error FLW 921 "clock net $name has no driver"
  }
  dict set ::clock_roots $name $root
  return $root
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]
}

# A register whose D cone starts at another clock's register, an
# asynchronous reset port or a tie cell within four levels is taken as a
# synchronizer's first stage. It must not end a chain, because its output
# would then leave the block before it has settled.
proc first_stage {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $::reset_ports [$bterm getName]] >= 0} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[is_register $driver]} {
          if {[clock_root [[$driver findITerm CLK] getNet]] ne $clock} {
            return 1
          }
        } elseif {[string match TIE* $master]} {
          return 1
        } else {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# registers by clock, in a serpentine over 10 um columns
set column 10000
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 922 "[$inst getName] is not placed"
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $::scan_chains $clock]} {
    utl::error FLW 923 "[$inst getName] is clocked by $clock, which has no chain"
  }
  lassign [$inst getLocation] x y
  set band [expr {$x / $column}]
  set key [expr {$band % 2 ? -$y : $y}]
  dict lappend by_clock $clock [list $band $key $inst]
}

set report {}
dict for {clock chains} $::scan_chains {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 924 "no registers on $clock"
  }
  set ordered [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$c != 0} { return $c }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} [dict get $by_clock $clock]]
  set total [llength $ordered]
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $ordered $first $last] {
      lappend members [lindex $entry 2]
    }

    # move synchronizer first stages off the end
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && [first_stage [lindex $members $tail] $clock]} {
      incr tail -1
    }
    if {$tail == 0 && [first_stage [lindex $members 0] $clock]} {
      utl::error FLW 925 "chain $chain holds only synchronizer first stages"
    }
    if {$tail != [llength $members] - 1} {
      set keep [lindex $members $tail]
      set members [lreplace $members $tail $tail]
      lappend members $keep
    }

    # scan_in, each SI from the previous QN, the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    lappend report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}

set path $::env(RESULTS_DIR)/scan_chains.txt
set file [open $path w]
puts $file "# chain clock length first last"
puts $file [join $report \n]
close $file
utl::info FLW 926 "stitched [llength $report] chains, listed in $path"

# scan_en and test_mode trees, built by location now that the loads are placed
source $::env(PROJECT_FLOW_DIR)/test_tree_plan.tcl
