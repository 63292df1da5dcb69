# clock nets above the final buffer level, whose loads are all buffers,
# inverters or clock gates
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk dfi_clk pclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] && $pin eq "A"} {
        set output Y
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      incr tree_loads
      lappend pending [[$inst findITerm $output] getNet]
    }
    if {$loads > 0 && $loads == $tree_loads} {
      lappend trunks $net
    }
  }
  return $trunks
}
