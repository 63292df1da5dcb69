# global routing: the signal layers from config.mk, and clock trunks on the
# technology change's layers; the floorplan stage reads these into the database
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export CLOCK_ROUTING_TCL = $(PROJECT_DIR)/build/tech/clock_routing.tcl

# the test trees again, behind the global-route repairs
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/test_nets_route.tcl

# M8 and M9 carry no resistance in the platform, which stops the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl

# the post-route timer takes its parasitics from OpenRCX, as sign-off does
export RCX_EXE ?= openroad

# after the repair on the routed database, logic with setup slack to spare
# moves to a slower flavor; the margin keeps the 25 ps of setup at SS that the
# release must show, with 10 ps for the difference to sign-off's timing
export VT_SETUP_MARGIN = 35
export VT_SLACK_STEPS = 120 80 50 30

# the post-route repair's buffer for a clock net over the slew limit, of the
# tree's own kind; the hold paths that it breaks are repaired to 6 ps, the
# 5 ps that the release keeps and 1 ps for the timer's difference at FF
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export ECO_CLOCK_HOLD_MARGIN = 6
