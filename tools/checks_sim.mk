# four-state simulation after reset
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_POPPY = timeout 1800 poppy sim checks/xcheck_tb.sv $(1) --top xcheck_tb --timescale 1ns/1ps -nospecify \
	--threads $(CHECKS_THREADS) --cache $(XCHECK_DIR)/cache > $(2) 2>&1; python3 checks/xcheck.py --log $(2) --status $$?

xcheck: $(CHECKS_CELLS)
	@mkdir -p $(XCHECK_DIR)
	@python3 checks/netlist.py --netlist $(XCHECK_NETLIST) --out $(XCHECK_DIR)/netlist.v \
		|| { echo "CHECK xcheck: FAIL no netlist $(XCHECK_NETLIST)"; exit 1; }
	@$(call XCHECK_POPPY,$(XCHECK_DIR)/netlist.v $(CHECKS_CELLS) $(CHECKS_MODELS),$(XCHECK_DIR)/sim.log)

xcheck-cases:
	@mkdir -p $(XCHECK_DIR)/cases
	@python3 checks/refuse.py --check xcheck --case unreset_irq --reason 'unknown control outputs .*\(apb_irq\)' \
		--log $(XCHECK_DIR)/cases/unreset_irq.log -- \
		bash -c '$(call XCHECK_POPPY,tests/cases/xcheck/rac_slice.v,$(XCHECK_DIR)/cases/unreset_irq.sim.log)'

# openroad reads no laypnr database, so the checks read a DEF written from it
$(CHECKS_DIR)/%.def: $(PNR_RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@.new > $(CHECKS_DIR)/write_def.tcl
	$(LAYPNR) -exit $(CHECKS_DIR)/write_def.tcl > $(CHECKS_DIR)/write_def.log 2>&1 || { tail -5 $(CHECKS_DIR)/write_def.log; exit 1; }
	mv $@.new $@

$(CHECKS_DIR)/%.v: $(PNR_RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.new > $(CHECKS_DIR)/write_verilog.tcl
	$(LAYPNR) -exit $(CHECKS_DIR)/write_verilog.tcl > $(CHECKS_DIR)/write_verilog.log 2>&1 || { tail -5 $(CHECKS_DIR)/write_verilog.log; exit 1; }
	mv $@.new $@

# one bench test on a routed netlist, with the switching of the slice alone written as SAIF
# a random start runs the slice in two states, so its unknown values toggle as drawn values
ACTIVITY_SEED = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(POWER_TEST))),1)
ACTIVITY_START = $(if $(filter random,$(POWER_START)),--two-state=random:$(ACTIVITY_SEED) --two-state-module rac_slice)
ACTIVITY_SIM = timeout 3600 poppy sim $(1) --top rac_slice_bench --seed $(ACTIVITY_SEED) --timescale 1ns/1ps -nospecify \
	--threads $(CHECKS_THREADS) --cache $(ACTIVITY_DIR)/cache $(ACTIVITY_START) $(POWER_TEST) +period_ns=1.25 \
	--activity $(2) --activity-scope rac_slice_bench.tb.dut > $(3) 2>&1; \
	python3 checks/bench_result.py --check power-activity --log $(3) --status $$?
