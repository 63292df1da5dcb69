# the tag pipeline and its ways against their release 1.2 copies
EQUIV_TAGPIPE_DIR := build/equiv
EQUIV_TAGPIPE_RELEASE := tests/cases/release-1.2

# the way's SRAM becomes ports, so that both copies read one free word
EQUIV_TAGPIPE_WAYS = python3 tb/formal/prepare.py $(EQUIV_TAGPIPE_RELEASE)/rac_tag_way.sv $(1)/way_release.sv \
		--rename rac_tag_way_release && \
	python3 tb/equiv/cut_sram.py way $(1)/way_release.sv $(1)/rac_tag_way_release.sv && \
	python3 tb/formal/prepare.py rtl/rac_tag_way.sv $(1)/way_change.sv --gate-enables && \
	python3 tb/equiv/cut_sram.py way $(1)/way_change.sv $(1)/rac_tag_way.sv

EQUIV_TAGPIPE_WAY = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/equiv/tag_way_miter.sv tb/equiv/tag_way.sby $(1)/ && \
	$(call EQUIV_TAGPIPE_WAYS,$(1)) && \
	( cd $(1) && timeout 300 sby -f tag_way.sby > sby.log 2>&1 )

# $(2) is an optional edit of the new pipeline, for the bad input
EQUIV_TAGPIPE_PIPE = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/equiv/tag_pipe_miter.sv tb/equiv/tag_pipe.sby $(1)/ && \
	$(call EQUIV_TAGPIPE_WAYS,$(1)) && \
	python3 tb/formal/prepare.py $(EQUIV_TAGPIPE_RELEASE)/rac_tag_pipe.sv $(1)/pipe_release.sv \
		--rename rac_tag_pipe_release --gate-enables && \
	python3 tb/equiv/cut_sram.py pipe $(1)/pipe_release.sv $(1)/rac_tag_pipe_release.sv --way-module rac_tag_way_release && \
	python3 tb/formal/prepare.py rtl/rac_tag_pipe.sv $(1)/pipe_change.sv --gate-enables $(if $(2),--edit $(2)) && \
	python3 tb/equiv/cut_sram.py pipe $(1)/pipe_change.sv $(1)/rac_tag_pipe.sv && \
	( cd $(1) && timeout 1800 sby -f tag_pipe.sby > sby.log 2>&1 )

.PHONY: equiv-tagpipe equiv-tagpipe-cases

equiv-tagpipe:
	@$(call EQUIV_TAGPIPE_WAY,$(EQUIV_TAGPIPE_DIR)/tag_way); \
	if grep -q 'DONE (PASS, rc=0)' $(EQUIV_TAGPIPE_DIR)/tag_way/sby.log; then \
		echo "equivalence rac_tag_way: pass"; \
	else \
		echo "equivalence rac_tag_way: FAIL or undecided ($(EQUIV_TAGPIPE_DIR)/tag_way/sby.log)"; exit 1; \
	fi
	@$(call EQUIV_TAGPIPE_PIPE,$(EQUIV_TAGPIPE_DIR)/tag_pipe); \
	if grep -q 'DONE (PASS, rc=0)' $(EQUIV_TAGPIPE_DIR)/tag_pipe/sby.log; then \
		echo "equivalence rac_tag_pipe: pass"; \
	else \
		echo "equivalence rac_tag_pipe: FAIL or undecided ($(EQUIV_TAGPIPE_DIR)/tag_pipe/sby.log)"; exit 1; \
	fi

# a P4 gate that leaves out protocol errors must be told apart
equiv-tagpipe-cases:
	@$(call EQUIV_TAGPIPE_PIPE,$(EQUIV_TAGPIPE_DIR)/tagpipe_p4_load,tests/cases/equiv/tagpipe_p4_load.edit); \
	if grep -q 'DONE (FAIL' $(EQUIV_TAGPIPE_DIR)/tagpipe_p4_load/sby.log; then \
		echo "equivalence case tagpipe_p4_load: told apart as expected"; \
	else \
		echo "equivalence case tagpipe_p4_load: not told apart ($(EQUIV_TAGPIPE_DIR)/tagpipe_p4_load/sby.log)"; exit 1; \
	fi
