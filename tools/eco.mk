# the functional ECO's steps that run eqcheck and laypnr; needs eco/eco.mk,
# tools/synth.mk and tools/pnr.mk
ECO_THREADS ?= 6
ECO_WALL_S ?= 600
ECO_LIBS = $(TECH_SS_LIBS) $(TECH_MACRO_LIBS)
ECO_REGISTERS := $(ECO_DIR)/registers/registers.txt
ECO_CONES := $(ECO_DIR)/cones/cones.tcl
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/rac_slice/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/rac_slice/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/rac_slice/$(ECO_VARIANT)

ECO_CLOCKS := clk dfi_clk pclk

# each step's own options go into its stamp, so that other edits of this file rerun nothing
ECO_INPUTS.registers = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/eqcheck/changed_registers.py checks/netlist.py
ECO_SETTINGS.registers = registers: $(ECO_CLOCKS) $(ECO_THREADS) $(ECO_WALL_S)
ECO_INPUTS.cones = $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS) $(ECO_CUTS) flow/eco_cones.tcl
ECO_SETTINGS.cones = cones: $(ECO_VARIANT) $(ECO_THREADS)

.PHONY: eco-registers eco-cones

# registers matched by name; eqcheck compares their next-state functions
eco-registers: eco-synth
	@$(MAKE) --no-print-directory $(ECO_REGISTERS)

$(ECO_REGISTERS): $(ECO_STAMPS)/registers.hash
	@mkdir -p $(@D)
	python3 tools/eqcheck/changed_registers.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		--top $(SYNTH_TOP) --clocks $(ECO_CLOCKS) --libs $(ECO_LIBS) --out $(ECO_DIR)/registers/eq \
		--list $@.new --threads $(ECO_THREADS) --wall $(ECO_WALL_S)
	mv $@.new $@

# fan-in cones of those registers, queried in the patched netlist
eco-cones: eco-registers eco-cuts
	@$(MAKE) --no-print-directory $(ECO_CONES)

$(ECO_CONES): $(ECO_STAMPS)/cones.hash
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) ECO_REGISTERS=$(abspath $(ECO_REGISTERS)) ECO_CUTS=$(abspath $(ECO_CUTS)) ECO_CONES=$(abspath $@.new) \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(PNR_PROJECT)/flow/eco_cones.tcl \
		RUN_LOG_NAME_STEM=eco_1_cones > $(ECO_DIR)/cones/cones.log 2>&1 || { tail -20 $(ECO_DIR)/cones/cones.log; exit 1; }
	@grep 'FLW-1007' $(ECO_DIR)/cones/cones.log
	mv $@.new $@

# the layout step starts from the released database, whose figures it records
ECO_START_ODB := $(PNR_RESULTS)/6_final.odb
ECO_START_SDC := $(PNR_RESULTS)/6_final.sdc
ECO_START_FILES := $(SYNTH_NETLIST) build/flow/results/final.v build/flow/results/final.def
ECO_OUT := $(ECO_DIR)/results
ECO_FROZEN_COMMITTED := signoff/rac_slice_eco.frozen.toml
ECO_INPUTS.layout = $(ECO_CONES) $(ECO_START_FILES) $(ECO_START_ODB) $(ECO_START_SDC) flow/functional_eco.tcl \
	flow/config.mk flow/cts.mk flow/route.mk flow/final_setup.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc
ECO_SETTINGS.layout = layout: $(ECO_VARIANT) $(ECO_THREADS)

.PHONY: eco-layout

eco-layout: eco-cones
	@$(MAKE) --no-print-directory $(ECO_STAMPS)/layout.done

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash
	@mkdir -p $(ECO_OUT) $(ECO_LOGS)
	rm -f $(ECO_OUT)/final.* $(ECO_OUT)/eco.txt $(ECO_OUT)/frozen.toml
	sha256sum $(ECO_START_FILES) $(ECO_START_ODB) | tee $(ECO_OUT)/start.sha256
	ECO_START_ODB=$(abspath $(ECO_START_ODB)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) ECO_CONES=$(abspath $(ECO_CONES)) \
	ECO_REPORT=$(abspath $(ECO_OUT)/eco.txt) ECO_FROZEN=$(abspath $(ECO_OUT)/frozen.toml) \
		/usr/bin/time -f 'eco layout %e s' $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
		run RUN_SCRIPT=$(PNR_PROJECT)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=eco_2_layout
	@grep -E 'FLW-10(19|20)' $(ECO_LOGS)/eco_2_layout.log
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	/usr/bin/time -f 'eco final %e s' $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final.v
	@cmp -s $(ECO_OUT)/frozen.toml $(ECO_FROZEN_COMMITTED) || { echo "eco-layout: the frozen exceptions differ from \
		$(ECO_FROZEN_COMMITTED); copy $(ECO_OUT)/frozen.toml there and commit it with the change that moved them"; exit 1; }
	touch $@

# the register finder must refuse a patch that it cannot carry into the layout
.PHONY: eco-cases

eco-cases: $(TECH_DONE)
	@mkdir -p $(ECO_DIR)/cases
	@if python3 tools/eqcheck/changed_registers.py --released tests/cases/eco/released.v \
		--patched tests/cases/eco/removed_register.v --top rac_slice --clocks clk --libs $(ECO_LIBS) \
		--out $(ECO_DIR)/cases/removed_register --list $(ECO_DIR)/cases/removed_register.txt \
		> $(ECO_DIR)/cases/removed_register.log 2>&1; then \
		echo "eco-cases: removed_register was accepted"; exit 1; \
	elif grep -q 'removes registers.*u_intake.second_q' $(ECO_DIR)/cases/removed_register.log; then \
		echo "eco-cases: removed_register refused as expected"; \
	else \
		echo "eco-cases: removed_register refused for another reason, see $(ECO_DIR)/cases/removed_register.log"; exit 1; \
	fi

# the ECO's final netlist against the patched RTL, as make eq proves the release
.PHONY: eco-eq

eco-eq: eco-synth
	@test -f $(ECO_OUT)/final.v || { echo "eco-eq: no ECO layout, run make eco-layout"; exit 1; }
	python3 tools/eqcheck/run.py --name final --netlist $(ECO_OUT)/final.v --top $(SYNTH_TOP) \
		--files $(ECO_SYNTH_DIR)/files.txt --stages $(ECO_SYNTH_DIR)/stages --out $(ECO_DIR)/eq \
		--threads $(EQ_THREADS) --wall $(EQ_WALL_S) --libs $(TECH_SS_LIBS) $(TECH_MACRO_LIBS)
