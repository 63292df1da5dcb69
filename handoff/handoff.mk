HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_TOP := rac_slice

# inputs, the flow's final results unless given
HANDOFF_ODB ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_DEF ?= build/flow/results/final.def
HANDOFF_GDS ?= build/flow/results/final.gds
HANDOFF_NETLIST ?= build/flow/results/final.v

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SHIFT_CORNERS := SS TT FF
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_libs = $(abspath $(TECH_$(1)_LIBS) $(TECH_MACRO_LIBS))
HANDOFF_LEFS = $(TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the kit has one set of extraction rules, which serves every corner, and its via
# resistances stand in the platform's wire settings
HANDOFF_RC_RULES ?= $(TECH_KIT)/rcx_patterns.rules
HANDOFF_RC ?= $(TECH_KIT)/setRC.tcl
HANDOFF_THREADS ?= 1

HANDOFF_GDS_VIEW := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
HANDOFF_DEF_VIEW := $(HANDOFF_DIR)/$(HANDOFF_TOP).def
HANDOFF_LEF_VIEW := $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
HANDOFF_NETLIST_VIEW := $(HANDOFF_DIR)/$(HANDOFF_TOP).v
HANDOFF_PHYSICAL_VIEW := $(HANDOFF_DIR)/$(HANDOFF_TOP)_physical.v
HANDOFF_LIB_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SHIFT_LIB_VIEWS := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_$(corner).lib)
HANDOFF_SPEF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(HANDOFF_TOP)_$(mode)_$(corner).sdc))
HANDOFF_TECH_REPORT := $(HANDOFF_DIR)/tech_report.txt
HANDOFF_VIEWS = $(HANDOFF_GDS_VIEW) $(HANDOFF_DEF_VIEW) $(HANDOFF_LEF_VIEW) $(HANDOFF_NETLIST_VIEW) $(HANDOFF_PHYSICAL_VIEW) \
	$(HANDOFF_LIB_VIEWS) $(HANDOFF_SHIFT_LIB_VIEWS) $(HANDOFF_SPEF_VIEWS) $(HANDOFF_SDC_VIEWS) $(HANDOFF_TECH_REPORT)

.PHONY: handoff handoff-views check-views check-views-cases

# the views follow the routed database, so the flow is brought up to date first
handoff: final
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "%12d %s\n", $$5, $$9}'

# layout and netlist as the flow left them; the flow's GDS holds the kit's cells already
$(HANDOFF_GDS_VIEW): $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DEF_VIEW): $(HANDOFF_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST_VIEW): $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# abstract: M1 to M7 blocked, M8 and M9 blocked only under the straps
$(HANDOFF_LEF_VIEW): $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/straps.txt handoff/abstract_lef.py
	python3 handoff/abstract_lef.py --raw $(HANDOFF_WORK)/abstract_raw.lef --straps $(HANDOFF_WORK)/straps.txt \
		--blocked M1 M2 M3 M4 M5 M6 M7 --open M8 M9 --pin-layer M9 --out $@

# parasitics at each corner by OpenRCX, as sign-off extracts them
$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_%.spef: $(HANDOFF_DEF) handoff/extract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$* HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_RC=$(HANDOFF_RC) \
	HANDOFF_SPEF=$@.part openroad -no_init -threads $(HANDOFF_THREADS) -exit handoff/extract.tcl \
		> $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/extract_$*.log; exit 1; }
	mv $@.part $@

# constraints for the timing views, without the driving cells; one call writes the copy of every mode
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/constraints/func.sdc

$(HANDOFF_VIEW_SDC): $(wildcard constraints/*.sdc) handoff/view_sdc.py
	python3 handoff/view_sdc.py --out $(@D) $(wildcard constraints/*.sdc)

# copies of the constraints without the exceptions that the model writer leaves out,
# and the list of those exceptions
HANDOFF_OPEN_SDC := $(HANDOFF_WORK)/open_constraints
HANDOFF_EXCEPTIONS := $(HANDOFF_OPEN_SDC)/exceptions.txt

$(HANDOFF_EXCEPTIONS): $(wildcard constraints/*.sdc) handoff/dropped_exceptions.py
	python3 handoff/dropped_exceptions.py --out $(@D) $(wildcard constraints/*.sdc)

# port timing of each mode and corner, with every exception and without those
handoff_port_timing = $(HANDOFF_WORK)/port_timing_$(1)_$(2)_$(3).txt
HANDOFF_PORT_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_port_timing,full,$(mode),$(corner)) $(call handoff_port_timing,open,$(mode),$(corner))))
HANDOFF_EXCEPTION_ARGS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--timing $(mode) $(corner) \
	$(call handoff_port_timing,full,$(mode),$(corner)) $(call handoff_port_timing,open,$(mode),$(corner))))

# clock trunk wiring by layer and every generated limit against the kit's
$(HANDOFF_TECH_REPORT): $(HANDOFF_DEF) $(TECH_DONE) checks/clock_layers.py
	@mkdir -p $(@D)
	python3 checks/clock_layers.py --def $(HANDOFF_DEF) --lef $(LAYERS_LEFS) --tech-report $(TECH_REPORT) --out $@.part
	mv $@.part $@

# sign-off's report of the same layout, whose mean clock arrivals the models are held to; a later
# layout is handed off with the report of its own sign-off run
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/rac_slice/report.json
handoff_clocks = $(HANDOFF_WORK)/clocks_$(HANDOFF_TOP)_$(1).txt
HANDOFF_MODEL_ARGS = $(foreach corner,$(HANDOFF_CORNERS),--model func $(corner) \
		$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$(corner).lib $(call handoff_clocks,$(corner))) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),--model shift $(corner) \
		$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_$(corner).lib $(call handoff_clocks,shift_$(corner)))

# ports, pins, parasitics and the GDS top cell of the views against each other, the
# models' clock insertion against sign-off, and the exceptions that the models leave out
check-views: handoff $(HANDOFF_PORT_TIMING)
	@$(HANDOFF_PYTHON) checks/handoff_views.py --lef $(HANDOFF_LEF_VIEW) --cell-lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS) \
		$(HANDOFF_MODEL_ARGS) --signoff $(HANDOFF_SIGNOFF_REPORT) --netlist $(HANDOFF_NETLIST_VIEW) \
		--physical-netlist $(HANDOFF_PHYSICAL_VIEW) --def $(HANDOFF_DEF_VIEW) --spef $(HANDOFF_SPEF_VIEWS) --gds $(HANDOFF_GDS_VIEW)
	@python3 checks/view_exceptions.py --sdc $(wildcard constraints/*.sdc) --listed doc/integration.rst $(HANDOFF_EXCEPTION_ARGS)

VIEWS_CASES := tests/cases/handoff_views
VIEWS_CASE_DIR := $(CHECKS_DIR)/handoff_views/cases
VIEWS_CASE_ARGS = --lef $(VIEWS_CASES)/tiny.lef --cell-lef $(VIEWS_CASES)/cells.lef \
	--netlist $(VIEWS_CASES)/tiny.v --physical-netlist $(VIEWS_CASES)/tiny_physical.v \
	--def $(VIEWS_CASES)/tiny.def --gds $(VIEWS_CASE_DIR)/tiny.gds --signoff $(VIEWS_CASES)/tiny_report.json
VIEWS_CASE_MODEL = --model func SS $(VIEWS_CASES)/tiny.lib $(VIEWS_CASES)/tiny_clocks.txt
EXCEPTIONS_CASE_ARGS = --sdc $(VIEWS_CASES)/tiny.sdc --listed $(VIEWS_CASES)/listed.rst \
	--timing func SS $(VIEWS_CASES)/timing_full.txt $(VIEWS_CASES)/timing_open.txt

check-views-cases:
	@mkdir -p $(VIEWS_CASE_DIR)
	@$(HANDOFF_PYTHON) $(VIEWS_CASES)/tiny_gds.py --def $(VIEWS_CASES)/tiny.def --out $(VIEWS_CASE_DIR)/tiny.gds
	@$(HANDOFF_PYTHON) checks/handoff_views.py $(VIEWS_CASE_ARGS) $(VIEWS_CASE_MODEL) \
		--spef $(VIEWS_CASES)/tiny.spef > $(VIEWS_CASE_DIR)/good.log \
		|| { cat $(VIEWS_CASE_DIR)/good.log; echo "check-views case good: refused, but must pass"; exit 1; }
	@echo "check-views case good: passed as expected"
	@python3 checks/refuse.py --check handoff-views --case narrow_bus --reason 'ports differ: data is 4 bits' \
		--log $(VIEWS_CASE_DIR)/narrow_bus.log -- $(HANDOFF_PYTHON) checks/handoff_views.py $(VIEWS_CASE_ARGS) \
		$(VIEWS_CASE_MODEL) --model func FF $(VIEWS_CASES)/narrow_bus.lib $(VIEWS_CASES)/tiny_clocks.txt \
		--spef $(VIEWS_CASES)/tiny.spef
	@python3 checks/refuse.py --check handoff-views --case unannotated --reason 'not annotated, such as sum\[1\]' \
		--log $(VIEWS_CASE_DIR)/unannotated.log -- $(HANDOFF_PYTHON) checks/handoff_views.py $(VIEWS_CASE_ARGS) \
		$(VIEWS_CASE_MODEL) --spef $(VIEWS_CASES)/tiny.spef $(VIEWS_CASES)/unannotated.spef
	@python3 checks/refuse.py --check handoff-views --case underated_tree --reason 'insertion differs: clk latest func FF' \
		--log $(VIEWS_CASE_DIR)/underated_tree.log -- $(HANDOFF_PYTHON) checks/handoff_views.py $(VIEWS_CASE_ARGS) \
		$(VIEWS_CASE_MODEL) --model func FF $(VIEWS_CASES)/underated_tree.lib $(VIEWS_CASES)/tiny_clocks.txt \
		--spef $(VIEWS_CASES)/tiny.spef
	@python3 checks/refuse.py --check handoff-views --case missing_figure --reason 'no figure clock_arrival_clk_shift_SS_ns' \
		--log $(VIEWS_CASE_DIR)/missing_figure.log -- $(HANDOFF_PYTHON) checks/handoff_views.py $(VIEWS_CASE_ARGS) \
		$(VIEWS_CASE_MODEL) --model shift SS $(VIEWS_CASES)/tiny.lib $(VIEWS_CASES)/tiny_clocks.txt \
		--spef $(VIEWS_CASES)/tiny.spef
	@python3 checks/view_exceptions.py $(EXCEPTIONS_CASE_ARGS) > $(VIEWS_CASE_DIR)/exceptions_good.log \
		|| { cat $(VIEWS_CASE_DIR)/exceptions_good.log; echo "view-exceptions case good: refused, but must pass"; exit 1; }
	@echo "view-exceptions case good: passed as expected"
	@python3 checks/refuse.py --check view-exceptions --case unlisted --reason 'exception not listed' \
		--log $(VIEWS_CASE_DIR)/unlisted.log -- python3 checks/view_exceptions.py $(EXCEPTIONS_CASE_ARGS) \
		--sdc $(VIEWS_CASES)/unlisted.sdc
	@python3 checks/refuse.py --check view-exceptions --case port_moved --reason 'port sum\[1\] hold slack differs' \
		--log $(VIEWS_CASE_DIR)/port_moved.log -- python3 checks/view_exceptions.py $(EXCEPTIONS_CASE_ARGS) \
		--timing func FF $(VIEWS_CASES)/timing_full.txt $(VIEWS_CASES)/timing_port_moved.txt
