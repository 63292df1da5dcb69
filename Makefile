SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rac_slice.toml
SIGNOFF_ECO_CONFIG := signoff/rac_slice_eco.toml
SIGNOFF_OUT := build/signoff

# the views handed off are those of release 1.1, the ECO's layout
HANDOFF_ODB ?= build/flow/results/asap7/rac_slice/eco/6_final.odb
HANDOFF_DEF ?= build/eco/results/final.def
HANDOFF_GDS ?= build/eco/results/final.gds
HANDOFF_NETLIST ?= build/eco/results/final.v
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/rac_slice_eco/report.json

.DEFAULT_GOAL := help

include tech/tech.mk
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk
include checks/checks.mk
include handoff/handoff.mk
include eco/eco.mk
include tools/handoff.mk
include tools/eco.mk

.PHONY: help ci ci-function ci-flow bench function early check-floorplan check-cases signoff

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       the testbench under sign-off, with mutants"
	@echo "make bench-force the bench runs that force RTL signals"
	@echo "make place       synthesis and the flow through placement"
	@echo "make signoff     release 1.0 and its ECO (release 1.1) to GDS, and the whole sign-off of both"
	@echo "make eco-layout  release 1.1: the ECO on the routed database of release 1.0"
	@echo "make handoff     the views of release 1.1 for chip integration, in build/handoff"
	@echo "make model       the protocol models (outside CI)"

# testbench, coverage and mutants, judged by sign-off
bench: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function: tech
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the bench of release 1.1 on the patched copy of the RTL
eco-bench: tech eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/place.def --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 checks/floorplan_check.py --def build/flow/results/place.def --netlist build/synth/rac_slice.v \
		--config flow/config.mk --lef $(FLOORPLAN_CHECK_LEFS)

# the whole sign-off of release 1.0 and of its ECO, then the own checks on both layouts,
# the hand-off views of the ECO's layout and their check
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= $(SIGNOFF_CONFIG) $(SIGNOFF_ECO_CONFIG)
signoff: final eco-layout
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-eq || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# the picture in the README, reduced from the flow's
doc/layout.png: layout-picture
	convert build/flow/results/layout.png -resize 480x -colors 64 PNG8:$@

# every own check must refuse its bad inputs
check-cases: tech-cases floorplan-cases checks-cases check-views-cases bench-four-state-cases bench-assertion-cases mutant-proofs-cases \
	eco-cases eco-cuts-cases

# the scan and utilization cases start from the placed design
scan-flush-cases utilization-cases: place

# the flow starts from the synthesized netlist, and the placed netlist comes from the flow
$(STAMPS)/synth.hash: $(SYNTH_NETLIST)
$(addprefix $(STAMPS)/,$(addsuffix .hash,floorplan place cts grt route eco final)): $(TECH_DONE)
eq-placed: place

# the flow and the bench run side by side; each half stops at its first failure
ci:
	$(MAKE) --no-print-directory -j2 -O ci-function ci-flow

ci-function: function eco-bench bench-force mutant-proofs

ci-flow: check-cases
	$(MAKE) --no-print-directory eq-placed
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
