# the deferred queue and the crossing FIFO against their release 1.2 copies
EQUIV_CROSSING_DIR := build/equiv/crossing
EQUIV_CROSSING_RELEASE := tests/cases/release-1.2

# $(1) is the run folder, $(2) optional arguments for the current copy (an edit)
EQUIV_CROSSING_DEFER = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/equiv/rac_sram_defer_stub.sv tb/equiv/defer.ys $(1)/ && \
	python3 tb/formal/prepare.py $(EQUIV_CROSSING_RELEASE)/rac_defer.sv $(1)/release.sv \
		--rename rac_defer_release --gate-enables && \
	python3 tb/formal/prepare.py rtl/rac_defer.sv $(1)/current.sv --gate-enables $(2) && \
	cd $(1) && timeout 300 yosys -q -l equiv.log defer.ys > /dev/null 2>&1

# Release 1.2 loaded a word only at a push, and release 1.3 also while scan_en opens the
# word gates, so the words are compared with scan_en low.
EQUIV_CROSSING_FIFO = rm -rf $(1) && mkdir -p $(1) && \
	cp tb/formal/rac_clock_gate_open.sv rtl/rac_sync.sv tb/equiv/async_fifo.ys $(1)/ && \
	python3 tb/formal/prepare.py $(EQUIV_CROSSING_RELEASE)/rac_async_fifo.sv $(1)/release.sv \
		--rename rac_async_fifo_release --gate-enables --edit tb/equiv/async_fifo_release_port.edit \
		--edit tb/equiv/async_fifo_release_packed.edit && \
	python3 tb/formal/prepare.py rtl/rac_async_fifo.sv $(1)/current.sv --gate-enables \
		--edit tb/equiv/async_fifo_scan_low.edit && \
	cd $(1) && timeout 300 yosys -q -l equiv.log async_fifo.ys > /dev/null 2>&1

.PHONY: equiv-crossing equiv-crossing-cases

equiv-crossing:
	@( $(call EQUIV_CROSSING_DEFER,$(EQUIV_CROSSING_DIR)/defer,) ); status=$$?; \
	log=$(EQUIV_CROSSING_DIR)/defer/equiv.log; \
	if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $$log; then \
		echo "equiv rac_defer: equal to release 1.2, $$(grep -o '[0-9]* are proven and 0 are unproven' $$log)"; \
	elif [ $$status -eq 124 ]; then \
		echo "equiv rac_defer: undecided, timed out after 300 s ($$log)"; exit 1; \
	else \
		echo "equiv rac_defer: FAIL ($$log)"; exit 1; \
	fi
	@( $(call EQUIV_CROSSING_FIFO,$(EQUIV_CROSSING_DIR)/fifo) ); status=$$?; \
	log=$(EQUIV_CROSSING_DIR)/fifo/equiv.log; \
	if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $$log; then \
		echo "equiv rac_async_fifo: equal to release 1.2 with scan_en low, $$(grep -o '[0-9]* are proven and 0 are unproven' $$log)"; \
	elif [ $$status -eq 124 ]; then \
		echo "equiv rac_async_fifo: undecided, timed out after 300 s ($$log)"; exit 1; \
	else \
		echo "equiv rac_async_fifo: FAIL ($$log)"; exit 1; \
	fi

# a deferred queue whose occupancy gate misses the pop must be told apart
equiv-crossing-cases:
	@( $(call EQUIV_CROSSING_DEFER,$(EQUIV_CROSSING_DIR)/pop_dropped,--edit tests/cases/equiv/defer_pop_dropped.edit) ); \
	status=$$?; log=$(EQUIV_CROSSING_DIR)/pop_dropped/equiv.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq '^ *Unproven .*(slot_free|free_slots|list_nonempty)' $$log; then \
		echo "equiv case defer_pop_dropped: told apart as expected"; \
	else \
		echo "equiv case defer_pop_dropped: not told apart ($$log)"; exit 1; \
	fi
