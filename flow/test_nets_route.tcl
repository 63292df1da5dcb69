# the tree builder moves clock gates towards their registers, up to 100 um
# from the scan_en and test_mode buffers placed for them, so both trees are
# repaired again on the global routes with the case analysis lifted
source $::env(PROJECT_FLOW_DIR)/test_trees.tcl
lassign [test_tree_objects] tree_nets tree_cells
unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells $tree_cells]

# every other signal net is held for this repair, so that its margin changes
# no net that the earlier repairs closed
set block [ord::get_db_block]
set tree [dict create]
foreach name $tree_nets {
  dict set tree $name 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $tree [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# extraction read these pins up to 6% above the global-route estimate near
# the limit, and up to 28% on lighter nets, so a fifth of the limit is kept
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

foreach net $held {
  $net setDoNotTouch 0
}

# timing repair may have wired a port straight into a gate, and every port
# must meet a buffer, so such a port gets one of its own here
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk dfi_clk pclk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
utl::info FLW 952 "$port_buffers ports buffered again"

# only new and resized cells are legalized, so the clock tree stays in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

lassign [test_tree_objects] tree_nets tree_cells
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
utl::info FLW 951 "$added cells added to the scan_en and test_mode trees, [llength $tree_cells] buffers in all"

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
