# global routing: the signal layers from config.mk, and clock trunks on the
# technology change's layers; the floorplan stage reads these into the database
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export CLOCK_ROUTING_TCL = $(PROJECT_DIR)/build/tech/clock_routing.tcl

# M8 and M9 carry no resistance in the platform, which stops the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
