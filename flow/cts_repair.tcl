# chains ordered down the tree, so that most scan links share a leaf
source $::env(PROJECT_FLOW_DIR)/scan_order.tcl

# port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# The SDFH Liberty gives SI a hold check with no condition on SE, so func
# times the scan links too, on the same edges as shift, and the repair above
# serves both modes. This pass mends the few ends whose slack differs between them.
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# shift holds the resets high, and reading func again would leave that in place
unset_case_analysis [get_ports {rst_n dfi_rst_n presetn}]
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::env(TIMING_STAGE) cts
source $::env(PROJECT_FLOW_DIR)/timing_report.tcl
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_cts.rpt
