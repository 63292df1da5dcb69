# The router gives its clock layer range only to clock nets that reach no
# register clock pin, and it counts the CLK pin of a clock gate as one. Every
# trunk net gets the range by name here instead. The database keeps it for
# detailed routing, and buffers added later on these nets take it over.
source $::env(PROJECT_FLOW_DIR)/clock_trunks.tcl

set names {}
foreach net [clock_trunk_nets] {
  lappend names [$net getName]
}
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} {
  utl::error FLW 970 "found [llength $nets] of [llength $names] clock trunk nets in the timing graph"
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $nets
utl::info FLW 971 "[llength $names] clock trunk nets routed on $::env(CLOCK_TRUNK_LAYERS)"
