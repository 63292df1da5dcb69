FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = rac_slice
export DESIGN_NICKNAME = rac_slice
export PLATFORM = asap7

# netlist and constraints; the flow drops SDC_FILE after placement, so the
# hooks that read the constraints again take them by names of their own
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rac_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export PROJECT_FLOW_DIR = $(FLOW_DIR)

# libraries: the tightened copies from tech/tech.mk, every Vt that synthesis
# used, at SS for setup and FF for hold; LVT comes first, so taps, ties and
# hold buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
TECH_LIB_DIR = $(PROJECT_DIR)/build/tech/lib
tech_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(TECH_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib)))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(TECH_LIB_DIR)/fakeram7_2048x39.lib \
             $(TECH_LIB_DIR)/fakeram7_128x64.lib \
             $(TECH_LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call tech_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call tech_libs,FF) $(MACRO_LIBS)
ifneq ($(words $(call tech_libs,SS)) $(words $(call tech_libs,FF)),15 15)
$(error the tightened Liberty copies are missing from $(TECH_LIB_DIR); run the tech target first)
endif
export GDS_ALLOW_EMPTY = fake.*

# floorplan: macros, keep-outs and pin sides come from floorplan.py; the
# outline and every pin are those of release 1.2, which the chip level holds
-include $(FLOW_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/frozen_pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/channel_taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/dfi_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/test_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export PLACE_DENSITY = 0.70

# spare groups for metal-only fixes, about 1% of the cells, in the tiles of
# the core that hold the most logic
export SPARE_GROUPS = 16
export SPARE_TILE_COLUMNS = 6
export SPARE_TILE_ROWS = 8
export OR_SEED = 1

# signals on M2 to M7 above the M1 cell pins; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# later stages keep their settings apart, so that a change there restarts
# the flow at that stage
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk
