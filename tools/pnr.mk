# place and route with laypnr through the ORFS make flow
PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(PNR_PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3
NUM_CORES ?= 8

NETLIST ?= $(PNR_PROJECT)/build/synth/rac_slice.v
SDC ?= $(PNR_PROJECT)/constraints/func.sdc

PNR_RESULTS := $(FLOW_BUILD)/results/asap7/rac_slice/base
PNR_LOGS := $(FLOW_BUILD)/logs/asap7/rac_slice/base
STAMPS := $(FLOW_BUILD)/stamps
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan
# twin, and flops stay LVT, so the repairs may not swap them to RVT or SLVT
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_PROJECT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
  PRE_GLOBAL_ROUTE_TCL=$(PNR_PROJECT)/tools/clock_trunk_layers.tcl CLOCK_TRUNK_LAYERS=$(TECH_CLOCK_LAYERS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL'

SYNTH_INPUTS = $(NETLIST) $(SDC) $(PNR_PROJECT)/constraints/common.sdc $(PNR_PROJECT)/flow/config.mk $(PNR_PROJECT)/tools/pnr.mk \
	$(PNR_PROJECT)/flow/scan_netlist.py
FLOORPLAN_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,floorplan.py frozen/rac_slice_1.2.def floorplan_setup.tcl scan_swap.tcl channel_taps.tcl pdn.tcl supply_check.tcl fastroute.tcl) \
	$(PNR_PROJECT)/build/tech/clock_routing.tcl
PLACE_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,dfi_region.tcl scan_stitch.tcl spare_cells.tcl test_tree_plan.tcl test_nets.tcl test_trees.tcl place_checks.tcl \
	endpoint_check.tcl pointer_bound.tcl timing_report.tcl)
CTS_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,cts.mk cts_setup.tcl cts_repair.tcl scan_order.tcl) $(PNR_PROJECT)/constraints/shift.sdc
GRT_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,route.mk test_nets_route.tcl test_trees.tcl clock_trunks.tcl) \
	$(PNR_PROJECT)/tools/clock_trunk_layers.tcl
ROUTE_INPUTS = $(GRT_INPUTS)
ECO_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,eco.tcl route_timing.tcl extract.tcl vt_recovery.tcl route.mk) $(PNR_PROJECT)/constraints/shift.sdc
FINAL_INPUTS = $(addprefix $(PNR_PROJECT)/flow/,final_setup.tcl layout_picture.tcl)

# a message that a constraint matched nothing, or that a list came out empty
SDC_MISSES = STA-036[0-9]|STA-0471|STA-0457

.PHONY: floorplan place cts grt route eco final layout-picture floorplan-cases FORCE
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# what each stage leaves for the later ones; its stamp records their sums,
# so that a build with a file missing or changed is refused by stage-outputs
SYNTH_OUTPUTS = $(PNR_RESULTS)/1_synth.odb
FLOORPLAN_OUTPUTS = $(PNR_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/results/bumps.txt
PLACE_OUTPUTS = $(PNR_RESULTS)/3_place.odb $(addprefix $(FLOW_BUILD)/results/,place.def place.v spares.txt)
CTS_OUTPUTS = $(PNR_RESULTS)/4_cts.odb
GRT_OUTPUTS = $(PNR_RESULTS)/5_1_grt.odb
ROUTE_OUTPUTS = $(PNR_RESULTS)/5_3_fillcell.odb
ECO_OUTPUTS = $(PNR_RESULTS)/5_route.odb $(addprefix $(FLOW_BUILD)/results/,eco.txt vt.txt)
FINAL_OUTPUTS = $(PNR_RESULTS)/6_final.odb $(addprefix $(FLOW_BUILD)/results/,final.def final.gds final.v layout.png)
record_outputs = cd $(PNR_PROJECT) && sha256sum $(patsubst $(PNR_PROJECT)/%,%,$($(1)_OUTPUTS)) > $(2).new && mv $(2).new $(2)

.PHONY: stage-outputs
stage-outputs:
	@cd $(PNR_PROJECT) && for stamp in $(patsubst $(PNR_PROJECT)/%,%,$(wildcard $(STAMPS)/*.done)); do \
	  test -s $$stamp || { echo "$$stamp records no outputs"; exit 1; }; \
	  sha256sum --check --quiet $$stamp || { echo "outputs of $$stamp are missing or changed; run that stage again"; exit 1; }; \
	done; echo "stage outputs: $$(ls $(STAMPS)/*.done | wc -l) stages, every recorded file present and unchanged"

# a stamp that names a file the build lacks must be refused
.PHONY: stage-outputs-cases
stage-outputs-cases:
	@rm -rf $(FLOW_BUILD)/cases/stamps && mkdir -p $(FLOW_BUILD)/cases/stamps
	@echo "0000000000000000000000000000000000000000000000000000000000000000  build/flow/cases/place.def" > $(FLOW_BUILD)/cases/stamps/place.done
	@if $(MAKE) --no-print-directory stage-outputs STAMPS=$(FLOW_BUILD)/cases/stamps > $(FLOW_BUILD)/cases/stage_outputs.log 2>&1; then \
	  echo "stage-outputs case missing_file: FAIL, accepted"; exit 1; \
	elif grep -q 'place.done are missing or changed' $(FLOW_BUILD)/cases/stage_outputs.log; then \
	  echo "stage-outputs case missing_file: refused as expected"; \
	else \
	  echo "stage-outputs case missing_file: FAIL, refused for another reason ($(FLOW_BUILD)/cases/stage_outputs.log)"; exit 1; \
	fi

# stamps change only when the content of a stage's inputs changes; names are
# kept relative, so a build copied from another checkout is reused
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for f in $($(shell echo $* | tr a-z A-Z)_INPUTS); do test -f $$f || { echo "missing input $$f"; exit 1; }; done
	@cd $(PNR_PROJECT) && sha256sum $(patsubst $(PNR_PROJECT)/%,%,$($(shell echo $* | tr a-z A-Z)_INPUTS)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	$(PYTHON) $(PNR_PROJECT)/flow/scan_netlist.py $(NETLIST) --out $(PNR_RESULTS)/1_2_yosys.v
	cp $(SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f 'synth %e s' $(ORFS) do-1_synth
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/1_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	$(call record_outputs,SYNTH,$@)

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	$(PYTHON) $(PNR_PROJECT)/flow/floorplan.py --netlist $(NETLIST) --out $(FLOW_BUILD)/floorplan \
	  --frozen $(PNR_PROJECT)/flow/frozen/rac_slice_1.2.def \
	  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
	        $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
	/usr/bin/time -f 'floorplan %e s' $(ORFS) do-floorplan
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/2_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	$(call record_outputs,FLOORPLAN,$@)

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	/usr/bin/time -f 'place %e s' $(ORFS) do-place
	@! grep -E '$(SDC_MISSES)' $(PNR_LOGS)/3_*.log || { echo 'constraints name objects that do not exist'; exit 1; }
	$(call record_outputs,PLACE,$@)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	/usr/bin/time -f 'cts %e s' $(ORFS) do-cts
	$(call record_outputs,CTS,$@)

# global routing alone, to judge a change before detailed routing
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.hash
	/usr/bin/time -f 'grt %e s' $(ORFS) do-5_1_grt
	@grep -E 'GRT-0018|overflow' $(PNR_LOGS)/5_1_grt.log | tail -3
	$(call record_outputs,GRT,$@)

$(STAMPS)/route.done: $(STAMPS)/grt.done $(STAMPS)/route.hash
	/usr/bin/time -f 'route %e s' $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call record_outputs,ROUTE,$@)

# repair on the routed database; it always starts from the router's output
# (5_3_fillcell.odb) and writes 5_route.odb, a plain copy when nothing fails
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	/usr/bin/time -f 'eco %e s' $(ORFS) run RUN_SCRIPT=$(PNR_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -E 'FLW-098[0-9]' $(PNR_LOGS)/5_4_eco.log
	cp $(FLOW_BUILD)/reports/asap7/rac_slice/base/5_4_eco.rpt $(FLOW_BUILD)/results/eco.txt
	/usr/bin/time -f 'vt %e s' $(ORFS) run RUN_SCRIPT=$(PNR_PROJECT)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=5_5_vt
	@grep -E 'FLW-110[0-3]' $(PNR_LOGS)/5_5_vt.log
	cp $(FLOW_BUILD)/reports/asap7/rac_slice/base/5_5_vt.rpt $(FLOW_BUILD)/results/vt.txt
	$(call record_outputs,ECO,$@)

# the final DEF is written before extraction, and the GDS merged from it
$(STAMPS)/final.done: $(STAMPS)/eco.done $(STAMPS)/final.hash
	/usr/bin/time -f 'final %e s' $(ORFS) do-finish do-gds
	cp $(PNR_RESULTS)/6_final.def $(FLOW_BUILD)/results/final.def
	cp $(PNR_RESULTS)/6_final.gds $(FLOW_BUILD)/results/final.gds
	cp $(PNR_RESULTS)/6_final.v $(FLOW_BUILD)/results/final.v
	$(MAKE) --no-print-directory layout-picture
	$(call record_outputs,FINAL,$@)

# hold cells by cause, with setup and hold by mode and corner, on one stage's
# database (4_cts with placement parasitics, 5_1_grt with global routes)
HOLD_STAGE ?= 4_cts
HOLD_PARASITICS ?= $(if $(filter 4_cts,$(HOLD_STAGE)),placement,global_routing)
.PHONY: hold-report
hold-report:
	@rm -f $(FLOW_BUILD)/results/hold_$(HOLD_STAGE).txt
	HOLD_ODB=$(HOLD_STAGE).odb HOLD_SDC=$(HOLD_STAGE).sdc HOLD_PARASITICS=$(HOLD_PARASITICS) \
	  HOLD_REPORT=$(FLOW_BUILD)/results/hold_$(HOLD_STAGE).txt \
	  $(ORFS) run RUN_SCRIPT=$(PNR_PROJECT)/flow/hold_report.tcl RUN_LOG_NAME_STEM=hold_report_$(HOLD_STAGE) > /dev/null
	@cat $(FLOW_BUILD)/results/hold_$(HOLD_STAGE).txt

# a small picture of the layout; openroad draws it, since the router has no viewer
layout-picture:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/results/final.def \
	  LAYOUT_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(addprefix $(PLATFORM_LEF)/,fakeram7_2048x39.lef fakeram7_128x64.lef fakeregfile_128x64.lef)" \
	  LAYOUT_PNG=$(FLOW_BUILD)/results/layout.png \
	  openroad -no_init -exit $(PNR_PROJECT)/flow/layout_picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/layout_picture.log; exit 1; }

# the floorplan check, the constraint checks and the post-route timer's
# parasitics check must refuse each bad input
FLOORPLAN_CHECK_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_LEF)/,fakeram7_2048x39.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
CASES := $(PNR_PROJECT)/tests/cases/floorplan
CASE_DIR := $(FLOW_BUILD)/cases

floorplan-cases: $(STAMPS)/place.done
	@mkdir -p $(CASE_DIR)
	@for config in $(CASES)/*.mk; do \
		if $(PYTHON) $(PNR_PROJECT)/checks/floorplan_check.py --def $(FLOW_BUILD)/results/place.def \
			--netlist $(NETLIST) --config $$config --lef $(FLOORPLAN_CHECK_LEFS) > $(CASE_DIR)/$$(basename $$config).log; then \
			echo "floorplan-cases: $$config was accepted"; exit 1; \
		else \
			echo "floorplan-cases: $$config refused as expected"; \
		fi; \
	done
	@for sdc in $(CASES)/*.sdc; do \
		log=$(CASE_DIR)/$$(basename $$sdc).log; \
		CASE_LIBS="$(TECH_SS_LIBS) $(TECH_MACRO_LIBS)" CASE_ODB=$(PNR_RESULTS)/3_place.odb CASE_SDC=$$sdc \
		REPORTS_DIR=$(CASE_DIR) $(LAYPNR) -exit $(PNR_PROJECT)/flow/constraint_case.tcl > $$log 2>&1; \
		if [ $$? -eq 0 ] && ! grep -qE '$(SDC_MISSES)' $$log; then \
			echo "floorplan-cases: $$sdc was accepted"; exit 1; \
		else \
			echo "floorplan-cases: $$sdc refused as expected"; \
		fi; \
	done
	@log=$(CASE_DIR)/pointer_unbounded.log; \
	CASE_LIBS="$(TECH_SS_LIBS) $(TECH_MACRO_LIBS)" CASE_ODB=$(PNR_RESULTS)/3_place.odb CASE_SDC=tests/cases/pointer/unbounded.sdc \
	$(LAYPNR) -exit $(PNR_PROJECT)/flow/pointer_case.tcl > $$log 2>&1; \
	if grep -q 'FLW-0957' $$log; then \
		echo "floorplan-cases: pointer bound removed, refused as expected"; \
	else \
		echo "floorplan-cases: pointer bound removed, not refused ($$log)"; exit 1; \
	fi
	@log=$(CASE_DIR)/parasitics_one_net.log; \
	CASE_LIBS="$(TECH_SS_LIBS) $(TECH_MACRO_LIBS)" CASE_ODB=$(PNR_RESULTS)/3_place.odb CASE_SPEF=tests/cases/parasitics/one_net.spef \
	$(LAYPNR) -exit $(PNR_PROJECT)/flow/parasitics_case.tcl > $$log 2>&1; \
	if grep -q 'FLW-0987' $$log; then \
		echo "floorplan-cases: parasitics of one net, refused as expected"; \
	else \
		echo "floorplan-cases: parasitics of one net, not refused ($$log)"; exit 1; \
	fi
