# rac_pending against its release 1.2 copy with the fixes of release 1.3.1, at the
# full 48 entries; the copy's phase array is declared packed, as in the RTL, so
# that its registers pair by name
EQUIV_PENDING_DIR := build/equiv/pending

# $(1) is the run folder, $(2) optional arguments for the current copy (an edit)
EQUIV_PENDING = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/equiv/pending.ys tests/cases/release-1.2/rac_pending.sv $(1)/ && \
	patch -s -d $(1) -p1 < tests/cases/release-1.2/fixes.patch && \
	python3 tb/formal/prepare.py $(1)/rac_pending.sv $(1)/release.sv \
		--rename rac_pending_release --gate-enables --edit tb/equiv/pending_release_packed.edit && \
	python3 tb/formal/prepare.py rtl/rac_pending.sv $(1)/current.sv --gate-enables $(2) && \
	cd $(1) && timeout 900 yosys -q -l equiv.log pending.ys > /dev/null 2>&1

.PHONY: equiv-pending equiv-pending-cases

equiv-pending:
	@( $(call EQUIV_PENDING,$(EQUIV_PENDING_DIR)/proof,) ); status=$$?; \
	log=$(EQUIV_PENDING_DIR)/proof/equiv.log; \
	if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $$log; then \
		echo "equiv rac_pending: equal to release 1.2 with the fixes of release 1.3.1 at every output, $$(grep -o '[0-9]* are proven and 0 are unproven' $$log)"; \
	elif [ $$status -eq 124 ]; then \
		echo "equiv rac_pending: undecided, timed out after 900 s ($$log)"; exit 1; \
	else \
		echo "equiv rac_pending: FAIL ($$log)"; exit 1; \
	fi

# a gate that misses the repair of a lost command must be told apart
equiv-pending-cases:
	@( $(call EQUIV_PENDING,$(EQUIV_PENDING_DIR)/repair_dropped,--edit tests/cases/equiv/pending_repair_dropped.edit) ); \
	status=$$?; log=$(EQUIV_PENDING_DIR)/repair_dropped/equiv.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq '^ *Unproven .*(lost|scrub)_gold \[' $$log; then \
		echo "equiv case pending_repair_dropped: told apart as expected"; \
	else \
		echo "equiv case pending_repair_dropped: not told apart ($$log)"; exit 1; \
	fi
