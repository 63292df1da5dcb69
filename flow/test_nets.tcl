# scan_en and test_mode are constant under case analysis in both modes, so
# the repairs see no slew on them although they reach every scan flop and
# clock gate; they are buffered here with the case analysis lifted, and the
# next stage reads the constraints again
source $::env(PROJECT_FLOW_DIR)/test_trees.tcl
lassign [test_tree_objects] tree_nets tree_cells
unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells $tree_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# later repairs see these trees as untimed and would size them down, so
# their buffers and nets are kept as built
lassign [test_tree_objects] tree_nets tree_cells
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
utl::info FLW 950 "kept [llength $tree_cells] buffers of the scan_en and test_mode trees"
