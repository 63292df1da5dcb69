# nets and buffers of the scan_en and test_mode trees, from the ports down
proc test_tree_objects {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set pending [list [$block findNet scan_en] [$block findNet test_mode]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $cells]
}
