# release 1.1 as a functional ECO on the routed database of release 1.0; the
# RTL and bench changes are patches, applied to a copy under build/eco/src
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rac_slice.v
ECO_BENCH_PATCH := $(wildcard eco/bench.patch)

ECO_INPUTS.src = design.json eco/design_copy.py eco/rtl.patch $(ECO_BENCH_PATCH) $(sort $(shell find rtl tb -type f))

.PHONY: eco-src eco-synth eco-bench-patch

# stamps change only with the content of a stage's inputs, as in the flow
$(ECO_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for f in $(ECO_INPUTS.$*); do test -f $$f || { echo "missing input $$f"; exit 1; }; done
	@{ echo "$(ECO_SETTINGS.$*)"; sha256sum $(ECO_INPUTS.$*) | sed "s| $(CURDIR)/| |"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# the bench patch is added by the verification side; until it lands the copy
# keeps the bench of release 1.0
eco-bench-patch:
	@test -n "$(ECO_BENCH_PATCH)" || echo "eco-src: eco/bench.patch is absent, so the copy keeps the testbench of release 1.0"

eco-src: eco-bench-patch $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/eco/rtl.patch
	$(if $(ECO_BENCH_PATCH),patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$(ECO_BENCH_PATCH))
	python3 eco/design_copy.py --design design.json --root $(ECO_SRC) --out $@

# the project's own synthesis, on the copy
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

# the project's own checks, run on the ECO's layout by their input variables
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/results/final.v CHECK_DEF=$(ECO_DIR)/results/final.def \
	UTILIZATION_DEF=$(ECO_DIR)/results/final.def UTILIZATION_NETLIST=$(ECO_SYNTH_NETLIST)

.PHONY: eco-checks

eco-checks:
	@test -f $(ECO_DIR)/results/final.def || { echo "eco-checks: no ECO layout, run make eco-layout"; exit 1; }
	@$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

# cut points of the registers rebuilt from the patched netlist (eco/rebuild.txt),
# against the final netlist of release 1.0
ECO_CUTS := $(ECO_DIR)/cuts/cuts.txt
ECO_RELEASE_NETLIST := build/flow/results/final.v
ECO_INPUTS.cuts = $(ECO_SYNTH_NETLIST) $(ECO_RELEASE_NETLIST) eco/rebuild.txt eco/cut_points.py checks/netlist.py $(TECH_SS_LIBS)
ECO_SETTINGS.cuts = cuts:

.PHONY: eco-cuts

eco-cuts: eco-synth
	@test -f $(ECO_RELEASE_NETLIST) || { echo "eco-cuts: no layout of release 1.0, run make final"; exit 1; }
	@$(MAKE) --no-print-directory $(ECO_CUTS)

$(ECO_CUTS): $(ECO_STAMPS)/cuts.hash
	@mkdir -p $(@D)
	python3 eco/cut_points.py --release $(ECO_RELEASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		--rebuild eco/rebuild.txt --libs $(TECH_SS_LIBS) --out $@.new
	mv $@.new $@

# the cut-point step must refuse a rebuild list that names no register
.PHONY: eco-cuts-cases

eco-cuts-cases: $(TECH_DONE)
	@mkdir -p $(ECO_DIR)/cases
	@if python3 eco/cut_points.py --release tests/cases/eco/released.v --patched tests/cases/eco/released.v \
		--rebuild tests/cases/eco/rebuild_unknown.txt --libs $(TECH_SS_LIBS) --out $(ECO_DIR)/cases/rebuild_unknown.txt \
		> $(ECO_DIR)/cases/rebuild_unknown.log 2>&1; then \
		echo "eco-cuts-cases: rebuild_unknown was accepted"; exit 1; \
	elif grep -q 'matches no register' $(ECO_DIR)/cases/rebuild_unknown.log; then \
		echo "eco-cuts-cases: rebuild_unknown refused as expected"; \
	else \
		echo "eco-cuts-cases: rebuild_unknown refused for another reason, see $(ECO_DIR)/cases/rebuild_unknown.log"; exit 1; \
	fi
