CHECKS_DIR := build/checks
CHECKS_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECKS_LEF_DIR := $(CHECKS_KIT)/lef
CHECKS_CELL_LEFS := $(foreach vt,L R SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_MACRO_LEFS := $(addprefix $(CHECKS_LEF_DIR)/,fakeram7_2048x39.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
CHECKS_MODELS := models/ICGx1_ASAP7_75t_L.v models/fakeram7_2048x39.v models/fakeram7_128x64.v models/fakeregfile_128x64.v
CHECKS_CELLS := $(CHECKS_DIR)/cells.v
CHECKS_THREADS ?= 4

# inputs, the flow's final outputs unless given
CHECK_NETLIST ?= build/flow/results/final.v
CHECK_DEF ?= build/flow/results/final.def
SCAN_NETLIST ?= $(CHECK_NETLIST)
XCHECK_NETLIST ?= $(CHECK_NETLIST)
VT_NETLIST ?= $(CHECK_NETLIST)
LAYERS_DEF ?= $(CHECK_DEF)
INSERTION_DEF ?= $(CHECK_DEF)
INSERTION_PARASITICS ?= extract
TECH_REPORT ?= build/tech/report.txt

.PHONY: checks checks-cases scan-flush scan-flush-cases xcheck xcheck-cases insertion-delay insertion-delay-cases \
	clock-layers clock-layers-cases vt-mix vt-mix-cases utilization utilization-cases census census-cases \
	power-split power-split-cases power-activity power-activity-cases \
	hold-buffers hold-buffers-cases

checks: stage-outputs scan-flush xcheck insertion-delay clock-layers vt-mix utilization hold-buffers census

checks-cases: scan-flush-cases xcheck-cases insertion-delay-cases clock-layers-cases vt-mix-cases utilization-cases \
	census-cases power-split-cases power-activity-cases hold-buffers-cases

# cell models for simulation
# the clock gate has no function in Liberty, so its model comes from models/
$(CHECKS_CELLS): $(call tech_corner,TT)
	@mkdir -p $(@D)
	yosys -q -l $(CHECKS_DIR)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# scan shift through every chain
SCAN_DIR := $(CHECKS_DIR)/scan_flush
SCAN_CASES_NETLIST ?= build/flow/results/place.v
SCAN_ENV = SCAN_CELLS=$(CHECKS_CELLS) SCAN_MODELS="$(CHECKS_MODELS)" SCAN_THREADS=$(CHECKS_THREADS)

scan-flush: $(CHECKS_CELLS)
	@$(SCAN_ENV) checks/scan_flush.sh $(SCAN_NETLIST) $(SCAN_DIR)

scan-flush-cases: $(CHECKS_CELLS)
	@mkdir -p $(SCAN_DIR)/cases
	@python3 checks/refuse.py --check scan-flush --case chain_cut --reason 'chain 5 breaks' \
		--log $(SCAN_DIR)/cases/chain_cut.log -- \
		env $(SCAN_ENV) checks/scan_flush.sh $(SCAN_CASES_NETLIST) $(SCAN_DIR)/cases/chain_cut tests/cases/scan_flush/chain_cut.edit
	@python3 checks/refuse.py --check scan-flush --case scan_enable_low --reason 'chain 3 mismatch' \
		--log $(SCAN_DIR)/cases/scan_enable_low.log -- \
		env $(SCAN_ENV) checks/scan_flush.sh $(SCAN_CASES_NETLIST) $(SCAN_DIR)/cases/scan_enable_low tests/cases/scan_flush/scan_enable_low.edit

# four-state simulation after reset: xcheck and xcheck-cases stand in tools/checks_sim.mk
include tools/checks_sim.mk

# core clock insertion delay, slow corner with aging
INSERTION_DIR := $(CHECKS_DIR)/insertion_delay
INSERTION_ENV = INSERTION_LEFS="$(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)" \
	INSERTION_LIBS="$(TECH_SS_LIBS) $(TECH_MACRO_LIBS)" INSERTION_DEF=$(INSERTION_DEF) \
	INSERTION_SDC=constraints/func.sdc INSERTION_RC=$(CHECKS_KIT)/setRC.tcl \
	INSERTION_RC_RULES=$(CHECKS_KIT)/rcx_patterns.rules INSERTION_PARASITICS=$(INSERTION_PARASITICS) \
	INSERTION_REPORT=$(INSERTION_DIR)/report.txt

insertion-delay: $(TECH_DONE) $(filter $(CHECKS_DIR)/%,$(INSERTION_DEF))
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_DIR)/report.txt
	@$(INSERTION_ENV) timeout 1800 openroad -no_init -exit checks/insertion_delay.tcl > $(INSERTION_DIR)/openroad.log 2>&1 \
		|| { echo "CHECK insertion-delay: FAIL timing stopped, see $(INSERTION_DIR)/openroad.log"; exit 1; }
	@python3 checks/insertion_delay.py --report $(INSERTION_DIR)/report.txt

insertion-delay-cases:
	@mkdir -p $(INSERTION_DIR)/cases
	@python3 checks/refuse.py --check insertion-delay --case over_cap --reason 'over the cap' \
		--log $(INSERTION_DIR)/cases/over_cap.log -- python3 checks/insertion_delay.py --report tests/cases/insertion_delay/over_cap.txt
	@python3 checks/refuse.py --check insertion-delay --case macro_over_cap --reason 'worst sink 351.2 ps' \
		--log $(INSERTION_DIR)/cases/macro_over_cap.log -- python3 checks/insertion_delay.py --report tests/cases/insertion_delay/macro_over_cap.txt
	@python3 checks/refuse.py --check insertion-delay --case cut_short --reason 'cut short' \
		--log $(INSERTION_DIR)/cases/cut_short.log -- python3 checks/insertion_delay.py --report tests/cases/insertion_delay/cut_short.txt
	@python3 checks/refuse.py --check insertion-delay --case unclocked_sink --reason 'cannot read' \
		--log $(INSERTION_DIR)/cases/unclocked_sink.log -- python3 checks/insertion_delay.py --report tests/cases/insertion_delay/unclocked_sink.txt
	@python3 checks/refuse.py --check insertion-delay --case unrouted --reason 'have no wires to extract' \
		--log $(INSERTION_DIR)/cases/unrouted.log -- python3 checks/insertion_delay.py --report tests/cases/insertion_delay/unrouted.txt

# clock trunk layers and the generated limits
LAYERS_DIR := $(CHECKS_DIR)/clock_layers
LAYERS_LEFS = $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)

clock-layers: $(TECH_DONE)
	@mkdir -p $(LAYERS_DIR)
	@python3 checks/clock_layers.py --def $(LAYERS_DEF) --lef $(LAYERS_LEFS) --tech-report $(TECH_REPORT) \
		--out $(CHECKS_DIR)/clock_layers.txt

clock-layers-cases: $(TECH_DONE)
	@mkdir -p $(LAYERS_DIR)/cases
	@python3 checks/refuse.py --check clock-layers --case trunk_on_m2 --reason 'trunk has .* on M2 outside pin access' \
		--log $(LAYERS_DIR)/cases/trunk_on_m2.log -- python3 checks/clock_layers.py \
		--def tests/cases/clock_layers/trunk_on_m2.def --lef $(LAYERS_LEFS) --tech-report $(TECH_REPORT) \
		--out $(LAYERS_DIR)/cases/trunk_on_m2.txt
	@python3 checks/refuse.py --check clock-layers --case looser_limit --reason 'ICGx1_ASAP7_75t_L/CLK .* generated 320' \
		--log $(LAYERS_DIR)/cases/looser_limit.log -- python3 checks/clock_layers.py \
		--def tests/cases/clock_layers/trunk_on_m5.def --lef $(LAYERS_LEFS) --tech-report tests/cases/clock_layers/looser_limit.txt \
		--out $(LAYERS_DIR)/cases/looser_limit.txt

# threshold voltage mix
VT_DIR := $(CHECKS_DIR)/vt_mix

vt-mix:
	@python3 checks/vt_mix.py --netlist $(VT_NETLIST)

vt-mix-cases:
	@mkdir -p $(VT_DIR)/cases
	@python3 checks/refuse.py --check vt-mix --case slvt_heavy --reason 'SLVT .* above 25%' \
		--log $(VT_DIR)/cases/slvt_heavy.log -- python3 checks/vt_mix.py --netlist tests/cases/vt_mix/slvt_heavy.v
	@python3 checks/refuse.py --check vt-mix --case slvt_behind_ties --reason 'SLVT 3 of 8 logic cells' \
		--log $(VT_DIR)/cases/slvt_behind_ties.log -- python3 checks/vt_mix.py --netlist tests/cases/vt_mix/slvt_behind_ties.v
	@python3 checks/refuse.py --check vt-mix --case rvt_clock_buffer --reason 'clock cells in RVT' \
		--log $(VT_DIR)/cases/rvt_clock_buffer.log -- python3 checks/vt_mix.py --netlist tests/cases/vt_mix/rvt_clock_buffer.v

# starting utilization and aspect, measured by the floorplan check
UTILIZATION_DIR := $(CHECKS_DIR)/utilization
UTILIZATION_DEF ?= build/flow/results/place.def
UTILIZATION_NETLIST ?= build/synth/rac_slice.v

utilization:
	@mkdir -p $(UTILIZATION_DIR)
	@checks/utilization.sh $(UTILIZATION_DEF) $(UTILIZATION_NETLIST) $(UTILIZATION_DIR)/floorplan.log $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)

utilization-cases:
	@mkdir -p $(UTILIZATION_DIR)/cases
	@python3 checks/refuse.py --check utilization --case small_netlist --reason 'starting utilization .* is not 52' \
		--log $(UTILIZATION_DIR)/cases/small_netlist.log -- checks/utilization.sh $(UTILIZATION_DEF) \
		tests/cases/utilization/small_netlist.v $(UTILIZATION_DIR)/cases/floorplan.log $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)

# cells, area, hold buffers and SS leakage by class and cause
CENSUS_DIR := $(CHECKS_DIR)/census
CENSUS_NETLIST ?= $(CHECK_NETLIST)
include checks/census_limits.mk

census: $(TECH_DONE)
	@mkdir -p $(CENSUS_DIR)
	@python3 checks/cell_census.py --netlist $(CENSUS_NETLIST) --liberty $(TECH_SS_LIBS) \
		--max-cells $(CENSUS_MAX_CELLS) --max-hold $(CENSUS_MAX_HOLD) --max-leakage-mw $(CENSUS_MAX_LEAKAGE_MW) \
		--report $(CENSUS_DIR)/report.txt --table $(CENSUS_DIR)/cells.tsv

census-cases: $(TECH_DONE)
	@mkdir -p $(CENSUS_DIR)/cases
	@python3 checks/refuse.py --check census --case unknown_cell --reason 'no Liberty entry, the first NAND2x9_ASAP7_75t_R' \
		--log $(CENSUS_DIR)/cases/unknown_cell.log -- python3 checks/cell_census.py \
		--netlist tests/cases/census/unknown_cell.v --liberty $(TECH_SS_LIBS)
	@python3 checks/refuse.py --check census --case over_hold --reason 'hold buffers 3 over 2' \
		--log $(CENSUS_DIR)/cases/over_hold.log -- python3 checks/cell_census.py \
		--netlist tests/cases/census/small.v --liberty $(TECH_SS_LIBS) --max-cells 20 --max-hold 2
	@python3 checks/refuse.py --check census --case missing_liberty --reason 'Liberty file .* is missing' \
		--log $(CENSUS_DIR)/cases/missing_liberty.log -- python3 checks/cell_census.py \
		--netlist tests/cases/census/small.v --liberty $(CENSUS_DIR)/cases/none.lib

# power by group at the workload and corner of a sign-off run
# the run folder must hold layout/final.odb and final.v, parasitics/TT.spef,
# activity/activity.tcl, power/ports.sdc, power/macro*.lib and report.json
POWER_RUN ?= build/signoff/rac_slice
POWER_DIR := $(CHECKS_DIR)/power_split
POWER_ENV = POWER_LIBS="$(TECH_TT_LIBS) $(sort $(wildcard $(POWER_RUN)/power/macro*.lib))" \
	POWER_ODB=$(POWER_RUN)/layout/final.odb POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef \
	POWER_PORTS=$(POWER_RUN)/power/ports.sdc POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	POWER_TABLE=$(POWER_DIR)/instances.tsv

power-split: $(TECH_DONE)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/instances.tsv
	@$(POWER_ENV) timeout 3600 openroad -no_splash -no_init -threads 1 -exit checks/power_split.tcl > $(POWER_DIR)/openroad.log 2>&1 \
		|| { echo "CHECK power-split: FAIL power run stopped, see $(POWER_DIR)/openroad.log"; exit 1; }
	@python3 checks/power_split.py --netlist $(POWER_RUN)/layout/final.v --table $(POWER_DIR)/instances.tsv \
		--log $(POWER_DIR)/openroad.log --limits signoff/rac_slice.limits.toml --report-json $(POWER_RUN)/report.json \
		--out $(POWER_DIR)/report.txt --groups $(POWER_DIR)/groups.tsv

power-split-cases:
	@mkdir -p $(POWER_DIR)/cases
	@python3 checks/refuse.py --check power-split --case unfinished --reason 'did not finish' \
		--log $(POWER_DIR)/cases/unfinished.log -- python3 checks/power_split.py --netlist tests/cases/census/small.v \
		--table tests/cases/power_split/instances.tsv --log tests/cases/power_split/unfinished.log \
		--limits signoff/rac_slice.limits.toml
	@python3 checks/refuse.py --check power-split --case macro_unpowered --reason 'no power figure, the first u_ram' \
		--log $(POWER_DIR)/cases/macro_unpowered.log -- python3 checks/power_split.py --netlist tests/cases/census/small.v \
		--table tests/cases/power_split/instances.tsv --log tests/cases/power_split/finished.log \
		--limits signoff/rac_slice.limits.toml

# power by group on one bench test, simulated on the routed netlist of a sign-off run
# the sign-off run's own total is compared on the workload test alone, whose activity it timed
# the timer finds no instance whose SAIF name holds an escape, so sed takes the escapes out
POWER_TEST ?= +test=workload
POWER_START ?= unknown
POWER_REFERENCE ?= $(if $(filter +test=workload,$(POWER_TEST)),$(POWER_RUN)/report.json)
ACTIVITY_DIR := $(CHECKS_DIR)/power_activity/$(notdir $(POWER_RUN))/$(POWER_START)/$(shell printf '%s' '$(POWER_TEST)' | tr -c 'a-z0-9_=\n' '_')
ACTIVITY_BENCH := $(filter tb/%,$(shell cat tb/files.f))

power-activity: $(TECH_DONE) $(CHECKS_CELLS)
	@case '$(POWER_START)' in unknown|random) ;; *) echo "CHECK power-activity: FAIL start state '$(POWER_START)' is neither unknown nor random"; exit 1;; esac
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $(ACTIVITY_DIR)/sim.saif $(ACTIVITY_DIR)/activity.saif $(ACTIVITY_DIR)/instances.tsv $(ACTIVITY_DIR)/report.txt
	@python3 checks/netlist.py --netlist $(POWER_RUN)/layout/final.v --out $(ACTIVITY_DIR)/netlist.v \
		|| { echo "CHECK power-activity: FAIL no netlist $(POWER_RUN)/layout/final.v"; exit 1; }
	@$(call ACTIVITY_SIM,$(ACTIVITY_DIR)/netlist.v $(CHECKS_CELLS) $(CHECKS_MODELS) $(ACTIVITY_BENCH),$(ACTIVITY_DIR)/sim.saif,$(ACTIVITY_DIR)/sim.log)
	@test -s $(ACTIVITY_DIR)/sim.saif || { echo "CHECK power-activity: FAIL no activity in $(ACTIVITY_DIR)/sim.saif"; exit 1; }
	@sed '/^(INSTANCE /s/\\//g' $(ACTIVITY_DIR)/sim.saif > $(ACTIVITY_DIR)/activity.saif
	@$(POWER_ENV) POWER_SAIF=$(ACTIVITY_DIR)/activity.saif POWER_SCOPE=rac_slice_bench/tb/dut \
		POWER_TABLE=$(ACTIVITY_DIR)/instances.tsv \
		timeout 3600 openroad -no_splash -no_init -threads 1 -exit checks/power_split.tcl > $(ACTIVITY_DIR)/openroad.log 2>&1 \
		|| { echo "CHECK power-activity: FAIL power run stopped, see $(ACTIVITY_DIR)/openroad.log"; exit 1; }
	@python3 checks/power_split.py --check power-activity --label "run $(POWER_RUN), bench $(POWER_TEST), $(POWER_START) start" \
		--netlist $(POWER_RUN)/layout/final.v --table $(ACTIVITY_DIR)/instances.tsv --log $(ACTIVITY_DIR)/openroad.log \
		--limits signoff/rac_slice.limits.toml $(if $(POWER_REFERENCE),--report-json $(POWER_REFERENCE)) \
		--out $(ACTIVITY_DIR)/report.txt

power-activity-cases:
	@mkdir -p $(CHECKS_DIR)/power_activity/cases
	@python3 checks/refuse.py --check power-activity --case sim_error --reason 'exited with 1' \
		--log $(CHECKS_DIR)/power_activity/cases/sim_error.log -- python3 checks/bench_result.py --check power-activity \
		--log tests/cases/power_activity/sim_error.log --status 1
	@python3 checks/refuse.py --check power-activity --case timed_out --reason 'timed out' \
		--log $(CHECKS_DIR)/power_activity/cases/timed_out.log -- python3 checks/bench_result.py --check power-activity \
		--log tests/cases/power_activity/timed_out.log --status 124
	@python3 checks/refuse.py --check power-activity --case bench_fail --reason 'did not pass \(BENCH FAIL 2 errors\)' \
		--log $(CHECKS_DIR)/power_activity/cases/bench_fail.log -- python3 checks/bench_result.py --check power-activity \
		--log tests/cases/power_activity/bench_fail.log --status 0
	@python3 checks/refuse.py --check power-activity --case few_pins --reason 'only 30 of 44 pins are annotated' \
		--log $(CHECKS_DIR)/power_activity/cases/few_pins.log -- python3 checks/power_split.py --check power-activity \
		--netlist tests/cases/census/small.v --table tests/cases/power_activity/instances.tsv \
		--log tests/cases/power_activity/few_pins.log --limits signoff/rac_slice.limits.toml

# hold cells in the routed netlist, counted by name and by what their string ends at
HOLD_DIR := $(CHECKS_DIR)/hold_buffers
HOLD_NETLIST ?= $(CHECK_NETLIST)
HOLD_BUFFER_LIMIT := 1500

hold-buffers:
	@python3 checks/hold_buffers.py --netlist $(HOLD_NETLIST) --limit $(HOLD_BUFFER_LIMIT)

# the over-limit case is held to a limit of 2, below its own three cells
hold-buffers-cases:
	@mkdir -p $(HOLD_DIR)/cases
	@python3 checks/refuse.py --check hold-buffers --case over_limit --reason '3 hold cells, above 2' \
		--log $(HOLD_DIR)/cases/over_limit.log -- python3 checks/hold_buffers.py --netlist tests/cases/hold_buffers/over_limit.v --limit 2
	@python3 checks/refuse.py --check hold-buffers --case dangling --reason 'drives nothing' \
		--log $(HOLD_DIR)/cases/dangling.log -- python3 checks/hold_buffers.py --netlist tests/cases/hold_buffers/dangling.v --limit $(HOLD_BUFFER_LIMIT)
