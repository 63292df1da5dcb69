# the bench in the four-state simulator, beside the sign-off's own runs
POPPY_DIR := build/poppy
POPPY_THREADS ?= 4
POPPY_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-four-state bench-four-state-cases

bench-four-state:
	@mkdir -p $(POPPY_DIR)
	@failed=0; for run in $(POPPY_RUNS); do \
		args="$$(echo $$run | tr ',' ' ')"; \
		seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		log=$(POPPY_DIR)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
		poppy sim -f tb/files.f --top rac_slice_top --seed $${seed:-1} --timescale 1ns/1ps \
			--threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache $$args +period_ns=1.25 > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 20 $$log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "poppy $$run: pass"; \
		else \
			echo "poppy $$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; exit $$failed

# the bench's own four-state check and the crossing pointer check must refuse their bad inputs
bench-four-state-cases:
	@mkdir -p $(POPPY_DIR)/cases
	@log=$(POPPY_DIR)/cases/command_word_x.log; \
	poppy sim -f tb/files.f tests/cases/bench/command_word_x.sv --top rac_slice_tb --top command_word_x --seed 1 \
		--timescale 1ns/1ps --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache +test=collisions +period_ns=1.25 > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'dc_cmd_data has unknown bits' $$log && grep -q 'BENCH FAIL 1 errors' $$log; then \
		echo "poppy case command_word_x: refused as expected"; \
	else \
		echo "poppy case command_word_x: not refused ($$log)"; exit 1; \
	fi
	@log=$(POPPY_DIR)/cases/pointer_clear_early.log; \
	poppy sim -f tb/files.f tests/cases/bench/pointer_clear_early.sv --top rac_slice_tb --top pointer_clear_early --seed 1 \
		--timescale 1ns/1ps --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache +test=reset_core +period_ns=1.25 > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'u_command_fifo.write_gray_step' $$log; then \
		echo "poppy case pointer_clear_early: refused as expected"; \
	else \
		echo "poppy case pointer_clear_early: not refused ($$log)"; exit 1; \
	fi

# one bench test over several seeds in the four-state simulator
SWEEP_TEST ?= reset_core
SWEEP_SEEDS ?= $(shell seq 1 20)

.PHONY: bench-four-state-sweep

bench-four-state-sweep:
	@mkdir -p $(POPPY_DIR)/sweep
	@failed=0; for seed in $(SWEEP_SEEDS); do \
		log=$(POPPY_DIR)/sweep/$(SWEEP_TEST)_$$seed.log; \
		poppy sim -f tb/files.f --top rac_slice_top --seed $$seed --timescale 1ns/1ps \
			--threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache +test=$(SWEEP_TEST) +seed=$$seed +period_ns=1.25 > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 20 $$log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "poppy $(SWEEP_TEST) seed $$seed: pass"; \
		else \
			echo "poppy $(SWEEP_TEST) seed $$seed: FAIL ($$log)"; failed=1; \
		fi; \
	done; exit $$failed

# each RTL assertion of the arbitration, owed-response and crossing-reset changes must fire on its broken copy
ASSERTION_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/assertions/*.edit))))

.PHONY: bench-assertion-cases

bench-assertion-cases:
	@failed=0; for case in $(ASSERTION_CASES); do \
		dir=$(POPPY_DIR)/assertions/$$case; \
		rm -rf $$dir; mkdir -p $$dir; \
		if ! python3 tb/rtl_edit.py tests/cases/assertions/$$case.edit $$dir > $$dir/edit.log 2>&1; then \
			echo "poppy assertion case $$case: edit not applied ($$dir/edit.log)"; failed=1; continue; \
		fi; \
		poppy sim -f $$dir/files.f --top rac_slice_tb --seed 1 --timescale 1ns/1ps --threads $(POPPY_THREADS) \
			--cache $(POPPY_DIR)/cache $$(cat $$dir/plusargs) +period_ns=1.25 > $$dir/sim.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "ProcAssertFail" $$dir/sim.log && grep -Eq "Scope: .*\.$$case\s*$$" $$dir/sim.log; then \
			echo "poppy assertion case $$case: fired as expected"; \
		else \
			echo "poppy assertion case $$case: did not fire ($$dir/sim.log)"; failed=1; \
		fi; \
	done; exit $$failed

# the bench's slice in lockstep with release 1.2 on every run, and a broken P4 enable that must break the lockstep
LOCKSTEP_DIR := build/lockstep

.PHONY: bench-lockstep bench-lockstep-case

bench-lockstep:
	@rm -rf $(LOCKSTEP_DIR)/runs; python3 tb/lockstep_reference.py $(LOCKSTEP_DIR)/runs || exit 1
	@failed=0; for run in $(POPPY_RUNS); do \
		args="$$(echo $$run | tr ',' ' ')"; \
		log=$(LOCKSTEP_DIR)/runs/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
		poppy sim -f $(LOCKSTEP_DIR)/runs/files.f --top rac_slice_tb --top lockstep_release_1_2 --seed 1 \
			--timescale 1ns/1ps --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache $$args +period_ns=1.25 > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -q 'BENCH PASS' $$log && grep -q 'lockstep: [1-9][0-9]* samples, 0 mismatches' $$log; then \
			echo "lockstep $$run: $$(grep 'lockstep: [0-9]* samples' $$log)"; \
		else \
			echo "lockstep $$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; exit $$failed

bench-lockstep-case:
	@rm -rf $(LOCKSTEP_DIR)/p4_load
	@python3 tb/rtl_edit.py tests/cases/bench/lockstep_p4_load.edit $(LOCKSTEP_DIR)/p4_load/edit > /dev/null && \
	python3 tb/lockstep_reference.py $(LOCKSTEP_DIR)/p4_load --files $(LOCKSTEP_DIR)/p4_load/edit/files.f || exit 1
	@log=$(LOCKSTEP_DIR)/p4_load/sim.log; \
	poppy sim -f $(LOCKSTEP_DIR)/p4_load/files.f --top rac_slice_tb --top lockstep_release_1_2 --seed 1 \
		--timescale 1ns/1ps --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
		$$(cat $(LOCKSTEP_DIR)/p4_load/edit/plusargs) +period_ns=1.25 > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'lockstep: ha_rsp_data is' $$log && grep -q 'lockstep: [0-9]* samples, [1-9][0-9]* mismatches' $$log; then \
		echo "lockstep case p4_load: told apart as expected"; \
	else \
		echo "lockstep case p4_load: not told apart ($$log)"; exit 1; \
	fi

# the cycle of survivor 3 of release 1.2 (two answers into the link queue, one out, an even count) must be reached
LINK_PAIRS_RUN ?= +test=random +seed=1 +link_bursts

.PHONY: bench-link-pairs bench-link-pairs-cases bench-mutant-cases

bench-link-pairs:
	@mkdir -p $(POPPY_DIR)/link_pairs
	@log=$(POPPY_DIR)/link_pairs/$$(echo '$(LINK_PAIRS_RUN)' | tr -c 'a-z0-9_=\n' '_').log; \
	poppy sim -f tb/files.f tb/rac_link_pair_census.sv --top rac_link_pair_census --seed 1 --timescale 1ns/1ps \
		--threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache $(LINK_PAIRS_RUN) +period_ns=1.25 > $$log 2>&1; \
	status=$$?; \
	reached=$$(sed -n 's/^LINK PAIRS \([0-9]*\) cycles.*/\1/p' $$log); \
	if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $$log && [ -n "$$reached" ] && [ "$$reached" -ge 1 ]; then \
		echo "link pairs: $$reached cycles reached in $(LINK_PAIRS_RUN)"; \
	else \
		echo "link pairs: FAIL, $${reached:-no} cycles reached or the run failed ($$log)"; exit 1; \
	fi

# the plain random run does not reach the cycle, so the census must refuse it, and a run that asks
# for the bursts without random traffic must fail
bench-link-pairs-cases:
	@if $(MAKE) --no-print-directory bench-link-pairs LINK_PAIRS_RUN='+test=random +seed=1' > $(POPPY_DIR)/link_pairs_case.log 2>&1; then \
		echo "link pairs case plain random run: accepted, but must be refused"; exit 1; \
	elif grep -q 'FAIL, 0 cycles reached' $(POPPY_DIR)/link_pairs_case.log; then \
		echo "link pairs case plain random run: refused as expected"; \
	else \
		echo "link pairs case plain random run: refused for another reason ($(POPPY_DIR)/link_pairs_case.log)"; exit 1; \
	fi
	@log=$(POPPY_DIR)/link_bursts_without_random.log; \
	poppy sim -f tb/files.f --top rac_slice_top --seed 1 --timescale 1ns/1ps --threads $(POPPY_THREADS) \
		--cache $(POPPY_DIR)/cache +test=defer_replay +link_bursts +period_ns=1.25 > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'link_bursts given, but the random traffic ended' $$log; then \
		echo "link bursts case without a random run: refused as expected"; \
	else \
		echo "link bursts case without a random run: not refused ($$log)"; exit 1; \
	fi

# each survivor that a bench run now catches must make that run fail on its mutant copy
MUTANT_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/mutants/*.edit))))

bench-mutant-cases:
	@failed=0; for case in $(MUTANT_CASES); do \
		dir=$(POPPY_DIR)/mutants/$$case; \
		rm -rf $$dir; mkdir -p $$dir; \
		if ! python3 tb/rtl_edit.py tests/cases/mutants/$$case.edit $$dir > $$dir/edit.log 2>&1; then \
			echo "poppy mutant case $$case: edit not applied ($$dir/edit.log)"; failed=1; continue; \
		fi; \
		poppy sim -f $$dir/files.f --top rac_slice_top --seed 1 --timescale 1ns/1ps --threads $(POPPY_THREADS) \
			--cache $(POPPY_DIR)/cache $$(cat $$dir/plusargs) +period_ns=1.25 > $$dir/sim.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q 'BENCH FAIL' $$dir/sim.log; then \
			echo "poppy mutant case $$case: caught, $$(grep -m1 'ERROR' $$dir/sim.log | cut -c1-120)"; \
		else \
			echo "poppy mutant case $$case: not caught ($$dir/sim.log)"; failed=1; \
		fi; \
	done; exit $$failed
