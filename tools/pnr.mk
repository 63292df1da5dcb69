# place and route with laypnr through the ORFS make flow
PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(PNR_PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3

NETLIST ?= $(PNR_PROJECT)/build/synth/rac_slice.v
SDC ?= $(PNR_PROJECT)/constraints/func.sdc

PNR_RESULTS := $(FLOW_BUILD)/results/asap7/rac_slice/base
PNR_LOGS := $(FLOW_BUILD)/logs/asap7/rac_slice/base
STAMPS := $(FLOW_BUILD)/stamps
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_PROJECT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

SYNTH_INPUTS = $(NETLIST) $(SDC) $(PNR_PROJECT)/flow/config.mk $(PNR_PROJECT)/tools/pnr.mk
FLOORPLAN_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,floorplan.py scan_swap.tcl channel_taps.tcl pdn.tcl supply_check.tcl)
PLACE_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,scan_stitch.tcl place_checks.tcl)

# a message that a constraint matched nothing, or that a list came out empty
SDC_MISSES = STA-036[0-9]|STA-0471|STA-0457

.PHONY: floorplan place FORCE
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# stamps change only when the content of a stage's inputs changes
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for f in $($(shell echo $* | tr a-z A-Z)_INPUTS); do test -f $$f || { echo "missing input $$f"; exit 1; }; done
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	cp $(NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f 'synth %e s' $(ORFS) do-1_synth
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/1_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	$(PYTHON) $(PNR_PROJECT)/flow/floorplan.py --netlist $(NETLIST) --out $(FLOW_BUILD)/floorplan \
	  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
	        $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
	/usr/bin/time -f 'floorplan %e s' $(ORFS) do-floorplan
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/2_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	/usr/bin/time -f 'place %e s' $(ORFS) do-place
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/3_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	touch $@

# room for the later stages: cts, route, final
