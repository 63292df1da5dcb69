# runs that need a bench-side force, beside the sign-off's own runs
FORCE_DIR := build/bench_force
FORCE_TESTS := plru_parity counter_wrap
FORCE_FILES := $(shell cat tb/files.f) tb/rac_slice_force_tb.sv
FORCE_THREADS ?= 2

.PHONY: bench-force

$(FORCE_DIR)/obj/bench: $(FORCE_FILES)
	@mkdir -p $(FORCE_DIR)
	verilator --binary --timing -j $(FORCE_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module rac_slice_force_tb --Mdir $(FORCE_DIR)/obj -o bench \
		$(FORCE_FILES) > $(FORCE_DIR)/build.log 2>&1 || { tail -20 $(FORCE_DIR)/build.log; exit 1; }

bench-force: $(FORCE_DIR)/obj/bench
	@failed=0; for test in $(FORCE_TESTS); do \
		log=$(FORCE_DIR)/$$test.log; \
		$< +test=$$test +period_ns=1.25 > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 20 $$log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "bench-force $$test: pass"; \
		else \
			echo "bench-force $$test: FAIL ($$log)"; failed=1; \
		fi; \
	done; exit $$failed

# proof that the surviving mutant of the home-agent ready count changes no output of rac_intake
FORMAL_DIR := build/formal
FORMAL_INTAKE = mkdir -p $(1) && cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/formal/intake_miter.sv \
	tb/formal/intake_ready.sby $(1)/ && python3 tb/formal/prepare.py rtl/rac_intake.sv $(1)/rac_intake.sv && \
	python3 tb/formal/prepare.py rtl/rac_intake.sv $(1)/rac_intake_mutant.sv --rename rac_intake_mutant --edit $(2) && \
	( cd $(1) && timeout 1200 sby -f intake_ready.sby > sby.log 2>&1 )

# proofs that surviving mutants of rac_pending change no output, at ENTRIES = 8 because the
# 48-entry miter is beyond the prover
FORMAL_PENDING = mkdir -p $(1) && cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/formal/pending.sby $(1)/ && \
	python3 tb/formal/prepare.py rtl/rac_pending.sv $(1)/rac_pending.sv --gate-enables && \
	python3 tb/formal/prepare.py rtl/rac_pending.sv $(1)/rac_pending_mutant.sv --rename rac_pending_mutant \
		--edit $(2) --gate-enables && \
	( cd $(1) && timeout 300 sby -f pending.sby > sby.log 2>&1 )

# ABC's sequential equivalence engine on the model that the PDR run wrote, for a
# miter that PDR leaves undecided in its time ($(1) the run folder)
FORMAL_DPROVE = test -f $(1)/pending/model/design_aiger.aig && \
	timeout 300 yosys-abc -c "read_aiger $(1)/pending/model/design_aiger.aig; fold; strash; print_stats; dprove" \
		> $(1)/dprove.log 2>&1

# proof that the surviving mutant of the link queue's slot choice changes no answer that the link layer takes
FORMAL_MERGE = mkdir -p $(1) && cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/formal/merge_miter.sv \
	tb/formal/merge_slot.sby $(1)/ && python3 tb/formal/prepare.py rtl/rac_merge.sv $(1)/rac_merge.sv && \
	python3 tb/formal/prepare.py rtl/rac_merge.sv $(1)/rac_merge_mutant.sv --rename rac_merge_mutant --edit $(2) && \
	( cd $(1) && timeout 300 sby -f merge_slot.sby > sby.log 2>&1 )

# proof that the surviving mutant of the last stage's valid flag changes no output of rac_tag_pipe, by
# induction over every register that the two copies share, with one stand-in RAM word for each way
FORMAL_TAG_PIPE = mkdir -p $(1) && cp rtl/rac_pkg.sv rtl/rac_sram_tag.sv tb/formal/rac_clock_gate_open.sv \
	tb/formal/rac_tag_ram_word.sv tb/formal/tag_pipe.ys $(1)/ && \
	python3 tb/formal/prepare.py rtl/rac_tag_way.sv $(1)/rac_tag_way.sv --gate-enables && \
	python3 tb/formal/prepare.py rtl/rac_tag_pipe.sv $(1)/rac_tag_pipe.sv --gate-enables && \
	python3 tb/formal/prepare.py rtl/rac_tag_pipe.sv $(1)/rac_tag_pipe_mutant.sv --rename rac_tag_pipe_mutant \
		--edit $(2) --gate-enables && \
	( cd $(1) && timeout 600 yosys -q -l yosys.log -s tag_pipe.ys > /dev/null 2>&1 )

.PHONY: mutant-proofs mutant-proofs-cases

mutant-proofs:
	@rm -rf $(FORMAL_DIR)/intake_sum_bit0
	@if $(call FORMAL_INTAKE,$(FORMAL_DIR)/intake_sum_bit0,tb/formal/intake_sum_bit0.edit); then \
		echo "mutant proof intake_sum_bit0: no output changes"; \
	else \
		echo "mutant proof intake_sum_bit0: FAIL ($(FORMAL_DIR)/intake_sum_bit0/sby.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/pending_phase_reset
	@dir=$(FORMAL_DIR)/pending_phase_reset; \
	if $(call FORMAL_PENDING,$$dir,tb/formal/pending_phase_reset.edit); then \
		echo "mutant proof pending_phase_reset: no output changes"; \
	elif grep -q 'DONE (FAIL' $$dir/sby.log; then \
		echo "mutant proof pending_phase_reset: FAIL, the copies differ ($$dir/sby.log)"; exit 1; \
	elif $(call FORMAL_DPROVE,$$dir) && grep -q '^Networks are equivalent' $$dir/dprove.log; then \
		echo "mutant proof pending_phase_reset: no output changes, by dprove after PDR was undecided"; \
	else \
		echo "mutant proof pending_phase_reset: FAIL, not proved ($$dir/sby.log, $$dir/dprove.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/merge_slot3
	@if $(call FORMAL_MERGE,$(FORMAL_DIR)/merge_slot3,tb/formal/merge_slot3.edit); then \
		echo "mutant proof merge_slot3: no answer taken by the link layer changes"; \
	else \
		echo "mutant proof merge_slot3: FAIL ($(FORMAL_DIR)/merge_slot3/sby.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/stage_valid4
	@if $(call FORMAL_TAG_PIPE,$(FORMAL_DIR)/stage_valid4,tb/formal/stage_valid4.edit); then \
		echo "mutant proof stage_valid4: no output changes"; \
	else \
		echo "mutant proof stage_valid4: FAIL ($(FORMAL_DIR)/stage_valid4/yosys.log)"; exit 1; \
	fi

# a mutant that overfills the queue, one that allocates an entry waiting for its fill, one that
# loses a link answer and one that miscounts the lookups in flight must be told apart
mutant-proofs-cases:
	@rm -rf $(FORMAL_DIR)/intake_sum_bit2
	@$(call FORMAL_INTAKE,$(FORMAL_DIR)/intake_sum_bit2,tests/cases/formal/intake_sum_bit2.edit); \
	if grep -q 'DONE (FAIL' $(FORMAL_DIR)/intake_sum_bit2/sby.log; then \
		echo "mutant proof case intake_sum_bit2: told apart as expected"; \
	else \
		echo "mutant proof case intake_sum_bit2: not told apart ($(FORMAL_DIR)/intake_sum_bit2/sby.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/pending_phase_allocate
	@$(call FORMAL_PENDING,$(FORMAL_DIR)/pending_phase_allocate,tests/cases/formal/pending_phase_allocate.edit); \
	if grep -q 'DONE (FAIL' $(FORMAL_DIR)/pending_phase_allocate/sby.log; then \
		echo "mutant proof case pending_phase_allocate: told apart as expected"; \
	else \
		echo "mutant proof case pending_phase_allocate: not told apart ($(FORMAL_DIR)/pending_phase_allocate/sby.log)"; exit 1; \
	fi
	@dir=$(FORMAL_DIR)/pending_phase_allocate; \
	$(call FORMAL_DPROVE,$$dir); \
	if grep -q '^Networks are not equivalent' $$dir/dprove.log; then \
		echo "mutant proof case pending_phase_allocate by dprove: told apart as expected"; \
	else \
		echo "mutant proof case pending_phase_allocate by dprove: not told apart ($$dir/dprove.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/merge_slot2
	@$(call FORMAL_MERGE,$(FORMAL_DIR)/merge_slot2,tests/cases/formal/merge_slot2.edit); \
	if grep -q 'DONE (FAIL' $(FORMAL_DIR)/merge_slot2/sby.log; then \
		echo "mutant proof case merge_slot2: told apart as expected"; \
	else \
		echo "mutant proof case merge_slot2: not told apart ($(FORMAL_DIR)/merge_slot2/sby.log)"; exit 1; \
	fi
	@rm -rf $(FORMAL_DIR)/stage_valid3
	@$(call FORMAL_TAG_PIPE,$(FORMAL_DIR)/stage_valid3,tests/cases/formal/stage_valid3.edit); \
	if grep -q 'Unproven \$$equiv .*stage_valid\[3\]' $(FORMAL_DIR)/stage_valid3/yosys.log; then \
		echo "mutant proof case stage_valid3: told apart as expected"; \
	else \
		echo "mutant proof case stage_valid3: not told apart ($(FORMAL_DIR)/stage_valid3/yosys.log)"; exit 1; \
	fi

# the closed-port check must catch a port that closes a few cycles late, which the bench's own
# four-cycle monitor misses, and must fail where it checks no cycle
CLOSED_PORT_DIR := build/bench_cases/closed_port
CLOSED_PORT_THREADS ?= 2

# The cases are built without C++ optimization, which halves the build and costs their short runs little.
CLOSED_PORT_BUILD = verilator --binary --timing -j $(CLOSED_PORT_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	--top-module $(2) --Mdir $(1)/obj -o bench $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

.PHONY: bench-closed-port-cases

bench-closed-port-cases:
	@rm -rf $(CLOSED_PORT_DIR)
	@mkdir -p $(CLOSED_PORT_DIR)/port_closes_late $(CLOSED_PORT_DIR)/check_stuck
	@cp -r rtl tb models $(CLOSED_PORT_DIR)/port_closes_late/
	@patch -d $(CLOSED_PORT_DIR)/port_closes_late -p1 < tests/cases/enable/port_closes_late.patch \
		> $(CLOSED_PORT_DIR)/port_closes_late/patch.log
	@cd $(CLOSED_PORT_DIR)/port_closes_late && $(call CLOSED_PORT_BUILD,.,rac_slice_bench,$$(cat tb/files.f))
	@dir=$(CLOSED_PORT_DIR)/port_closes_late; \
	( cd $$dir && timeout 300 obj/bench +test=collisions +period_ns=1.25 ) > $$dir/run.log 2>&1; \
	if grep -q 'BENCH FAIL' $$dir/run.log && grep -q 'closed-port check: ha_req_ready high' $$dir/run.log && \
		! grep -q 'ha_req_ready high while the slice is disabled' $$dir/run.log; then \
		echo "bench case port_closes_late: refused by the closed-port check alone, as expected"; \
	else \
		echo "bench case port_closes_late: not refused as expected ($$dir/run.log)"; exit 1; \
	fi
	@$(call CLOSED_PORT_BUILD,$(CLOSED_PORT_DIR)/check_stuck,closed_port_check_stuck,\
		$(shell cat tb/files.f) tests/cases/bench/closed_port_check_stuck.sv)
	@dir=$(CLOSED_PORT_DIR)/check_stuck; \
	timeout 300 $$dir/obj/bench +test=defer_replay +period_ns=1.25 > $$dir/run.log 2>&1; \
	if grep -q 'BENCH FAIL 1 errors' $$dir/run.log && grep -q 'closed_port_check_stuck.closed_port_check checked no cycle' $$dir/run.log; then \
		echo "bench case closed_port_check_stuck: refused as expected"; \
	else \
		echo "bench case closed_port_check_stuck: not refused ($$dir/run.log)"; exit 1; \
	fi
