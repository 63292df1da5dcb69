# synthesis and equivalence; needs tech/tech.mk for the library copies
DESIGN_JSON ?= design.json
SYNTH_TOP := rac_slice
SYNTH_DIR := build/synth
SYNTH_THREADS ?= 6
SYNTH_SDC := constraints/func.sdc
SYNTH_TCL := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(TECH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(TECH_MACROS),$(TECH_KIT)/lef/$(macro).lef)
SYNTH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

# activity of the workload test, which synthesis weighs for power; poppy runs the
# bench from the RTL with its seed fixed, so the dump follows the sources
SYNTH_ACTIVITY_DIR := build/activity
SYNTH_ACTIVITY := $(SYNTH_ACTIVITY_DIR)/workload.vcd
SYNTH_ACTIVITY_STAMP := $(SYNTH_ACTIVITY_DIR)/inputs.sha256

EQ_DIR := build/eq
EQ_THREADS ?= 6
EQ_WALL_S ?= 3600
EQ_PLACED := build/flow/results/place.v

.PHONY: synth eq eq-placed FORCE

synth: $(SYNTH_NETLIST)

# the stamp changes only with the content of the inputs, so make ignores file dates
$(SYNTH_STAMP): $(TECH_DONE) $(SYNTH_ACTIVITY_STAMP) FORCE
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "$(SYNTH_FILES) $(SYNTH_THREADS)"; \
		cat $(DESIGN_JSON) $(SYNTH_FILES) $(SYNTH_TCL) constraints/*.sdc $(TECH_DONE) $(SYNTH_LEFS) $(SYNTH_ACTIVITY_STAMP); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_ACTIVITY_STAMP): FORCE
	@mkdir -p $(@D)
	@{ poppy --version; cat $(SYNTH_FILES) $$(cat tb/files.f); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_ACTIVITY): $(SYNTH_ACTIVITY_STAMP)
	poppy sim -f tb/files.f --top rac_slice_tb --seed 1 --timescale 1ns/1ps --threads 4 \
		--cache $(SYNTH_ACTIVITY_DIR)/cache +test=workload +seed=1 +period_ns=1.25 -vcd $@.part > $(SYNTH_ACTIVITY_DIR)/workload.log 2>&1 \
		|| { tail -5 $(SYNTH_ACTIVITY_DIR)/workload.log; exit 1; }
	@tail -n 20 $(SYNTH_ACTIVITY_DIR)/workload.log | grep -q 'BENCH PASS' || { echo "synth: the workload test did not pass"; exit 1; }
	mv $@.part $@

$(SYNTH_NETLIST): $(SYNTH_STAMP) $(SYNTH_ACTIVITY)
	rm -rf $@ $(SYNTH_DIR)/stages
	printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/files.txt
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TECH_SS_LIBS)" SYNTH_MACRO_LIBS="$(TECH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC_TCL=$(TECH_KIT)/setRC.tcl \
	SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) \
		gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_TCL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^synth:" $(SYNTH_DIR)/synth.log

# proofs against the RTL; each passes only on eqcheck's exit 0
eq: $(EQ_DIR)/synth/proved.sha256

$(EQ_DIR)/synth/proved.sha256: $(SYNTH_NETLIST) tools/eqcheck/run.py tools/eqcheck/job.yaml.in
	python3 tools/eqcheck/run.py --name synth --netlist $(SYNTH_NETLIST) --top $(SYNTH_TOP) \
		--files $(SYNTH_DIR)/files.txt --stages $(SYNTH_DIR)/stages --out $(EQ_DIR) \
		--threads $(EQ_THREADS) --wall $(EQ_WALL_S) --libs $(TECH_SS_LIBS) $(TECH_MACRO_LIBS)

eq-placed: $(SYNTH_NETLIST)
	python3 tools/eqcheck/run.py --name placed --netlist $(EQ_PLACED) --top $(SYNTH_TOP) \
		--files $(SYNTH_DIR)/files.txt --stages $(SYNTH_DIR)/stages --out $(EQ_DIR) \
		--threads $(EQ_THREADS) --wall $(EQ_WALL_S) --libs $(TECH_SS_LIBS) $(TECH_MACRO_LIBS)

FORCE:
