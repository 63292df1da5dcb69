SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rac_slice.toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := help

include tech/tech.mk
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tb/tb.mk
include tb/equiv/tagpipe.mk
include tb/equiv/pending.mk
include tb/equiv/crossing.mk
include tb/equiv/dfi.mk
include model/model.mk
include checks/checks.mk
include handoff/handoff.mk
include tools/handoff.mk

.PHONY: help ci ci-function ci-proofs ci-flow bench function early check-floorplan check-cases signoff

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       the testbench under sign-off, with mutants"
	@echo "make bench-force the bench runs that force RTL signals"
	@echo "make place       synthesis and the flow through placement"
	@echo "make signoff     the slice to GDS, the whole sign-off, the own checks and the hand-off views"
	@echo "make handoff     the views of the routed layout for chip integration, in build/handoff"
	@echo "make model       the protocol models (outside CI)"

# testbench, coverage and mutants, judged by sign-off
bench: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/place.def --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 checks/floorplan_check.py --def build/flow/results/place.def --netlist build/synth/rac_slice.v \
		--config flow/config.mk --lef $(FLOORPLAN_CHECK_LEFS)

# the whole sign-off, then the own checks on the layout, the hand-off views and their check
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$(basename $(SIGNOFF_CONFIG) .toml) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# the picture in the README: the routed layout over the die, each spare group framed in yellow
LAYOUT_DIE_PNG = $(FLOW_BUILD)/results/layout_die.png
doc/layout.png: final
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/results/final.def LAYOUT_WIDTH=1920 \
	  LAYOUT_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(addprefix $(PLATFORM_LEF)/,fakeram7_2048x39.lef fakeram7_128x64.lef fakeregfile_128x64.lef)" \
	  LAYOUT_PNG=$(LAYOUT_DIE_PNG) openroad -no_init -exit $(CURDIR)/flow/spare_picture.tcl > $(FLOW_BUILD)/spare_picture.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/spare_picture.log; exit 1; }
	python3 flow/spare_boxes.py --spares $(FLOW_BUILD)/results/spares.txt --log $(FLOW_BUILD)/spare_picture.log --width 1920 \
	  > $(FLOW_BUILD)/spare_boxes.txt
	convert $(LAYOUT_DIE_PNG) -fill none -stroke '#ffe000' -strokewidth 8 -draw "$$(cat $(FLOW_BUILD)/spare_boxes.txt)" \
	  -resize 480x -colors 64 PNG8:$@

# every own check must refuse its bad inputs
check-cases: tech-cases floorplan-cases stage-outputs-cases checks-cases check-views-cases bench-four-state-cases bench-lockstep-case bench-assertion-cases mutant-proofs-cases \
	bench-mutant-cases bench-link-pairs-cases \
	gds-digest-cases bench-closed-port-cases scan-netlist-cases equiv-tagpipe-cases equiv-pending-cases equiv-crossing-cases equiv-dfi-cases

# the GDS digest that compares rebuilds must refuse a cut stream
.PHONY: gds-digest-cases
gds-digest-cases:
	@if python3 checks/gds_digest.py tests/cases/gds_digest/no_endlib.gds > /dev/null 2>&1; then \
		echo "gds-digest case no_endlib: accepted, but must be refused"; exit 1; \
	else \
		echo "gds-digest case no_endlib: refused as expected"; \
	fi

# the flow's scan swap must refuse a register without a scan twin
.PHONY: scan-netlist-cases
scan-netlist-cases:
	@mkdir -p build/flow/cases
	@if python3 flow/scan_netlist.py tests/cases/scan_netlist/latch.v --out build/flow/cases/latch.v \
		> build/flow/cases/scan_netlist_latch.log 2>&1; then \
		echo "scan-netlist case latch: accepted, but must be refused"; exit 1; \
	elif grep -q 'without a scan twin' build/flow/cases/scan_netlist_latch.log; then \
		echo "scan-netlist case latch: refused as expected"; \
	else \
		echo "scan-netlist case latch: refused for another reason (build/flow/cases/scan_netlist_latch.log)"; exit 1; \
	fi

# the scan and utilization cases start from the placed design
scan-flush-cases utilization-cases: place

# the flow starts from the synthesized netlist, and the placed netlist comes from the flow
$(STAMPS)/synth.hash: $(SYNTH_NETLIST)
$(addprefix $(STAMPS)/,$(addsuffix .hash,floorplan place cts grt route eco final)): $(TECH_DONE)
eq-placed: place

# the bench under sign-off, the proofs and the flow run side by side; each stops at its first failure.
# The kit's copy comes first, so that no proof holds the slot that the bench and the flow wait for.
ci:
	$(MAKE) --no-print-directory tech
	$(MAKE) --no-print-directory -j4 -O function ci-proofs ci-flow

ci-function: function ci-proofs

ci-proofs: bench-force mutant-proofs bench-link-pairs equiv-tagpipe equiv-pending equiv-crossing

# the placement first, then the cases, the equivalence of the placed netlist and the early sign-off side by side
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j3 -O check-cases eq-placed early
	$(MAKE) --no-print-directory check-floorplan
