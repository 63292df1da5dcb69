# proofs that the gated crossing FIFOs, DRAM bridge and deferred queue answer as in release 1.2
EQUIV_DFI_DIR := build/equiv/dfi
EQUIV_RELEASE := tests/cases/release-1.2
EQUIV_LIMIT_S ?= 1800

# Both copies go through prepare.py, which moves each gate's enable onto its flops.
# The release copy of the bridge is pointed at the release copy of the FIFO.
EQUIV_FIFO = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_sync.sv tb/formal/rac_clock_gate_open.sv tb/equiv/fifo_miter.sv tb/equiv/fifo.sby $(1)/ && \
	python3 tb/formal/prepare.py rtl/rac_async_fifo.sv $(1)/rac_async_fifo.sv --gate-enables $(2) && \
	python3 tb/formal/prepare.py $(EQUIV_RELEASE)/rac_async_fifo.sv $(1)/rac_async_fifo_release.sv \
		--rename rac_async_fifo_release --gate-enables && \
	( cd $(1) && timeout $(EQUIV_LIMIT_S) sby -f fifo.sby $(3) > sby.log 2>&1 )

EQUIV_BRIDGE = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_sync.sv tb/formal/rac_clock_gate_open.sv tb/equiv/bridge_miter.sv tb/equiv/bridge.sby $(1)/ && \
	python3 tb/formal/prepare.py rtl/rac_async_fifo.sv $(1)/rac_async_fifo.sv --gate-enables && \
	python3 tb/formal/prepare.py $(EQUIV_RELEASE)/rac_async_fifo.sv $(1)/rac_async_fifo_release.sv \
		--rename rac_async_fifo_release --gate-enables && \
	python3 tb/formal/prepare.py rtl/rac_dfi_bridge.sv $(1)/rac_dfi_bridge.sv --gate-enables && \
	python3 tb/formal/prepare.py $(EQUIV_RELEASE)/rac_dfi_bridge.sv $(1)/rac_dfi_bridge_release.sv \
		--rename rac_dfi_bridge_release --gate-enables && \
	sed -i 's/^\( *\)rac_async_fifo \#(/\1rac_async_fifo_release \#(/' $(1)/rac_dfi_bridge_release.sv && \
	test $$(grep -c '^ *rac_async_fifo_release \#(' $(1)/rac_dfi_bridge_release.sv) -eq 2 && \
	( cd $(1) && timeout $(EQUIV_LIMIT_S) sby -f bridge.sby > sby.log 2>&1 )

# the SRAMs are cut out, so both copies read the same free data and their SRAM pins are compared
EQUIV_DEFER = rm -rf $(1) && mkdir -p $(1) && \
	cp rtl/rac_pkg.sv tb/formal/rac_clock_gate_open.sv tb/equiv/defer_miter.sv tb/equiv/defer.sby $(1)/ && \
	python3 tb/formal/prepare.py rtl/rac_defer.sv $(1)/prepared.sv --gate-enables && \
	python3 tb/equiv/cut_macros.py $(1)/prepared.sv $(1)/rac_defer.sv --macro rtl/rac_sram_defer.sv && \
	python3 tb/formal/prepare.py $(EQUIV_RELEASE)/rac_defer.sv $(1)/prepared_release.sv \
		--rename rac_defer_release --gate-enables && \
	python3 tb/equiv/cut_macros.py $(1)/prepared_release.sv $(1)/rac_defer_release.sv --macro rtl/rac_sram_defer.sv && \
	( cd $(1) && timeout $(EQUIV_LIMIT_S) sby -f defer.sby > sby.log 2>&1 )

# PDR did not decide the deferred queue's miter within its time-out, nor the bridge's on the packed
# FIFO of release 1.3, so ABC's sequential equivalence engine, which finds the matching registers by
# induction, then runs on the same model ($(1) the proof's folder, $(2) its SymbiYosys task)
EQUIV_DPROVE = test -f $(1)/$(2)/model/design_aiger.aig && \
	timeout $(EQUIV_LIMIT_S) yosys-abc -c "read_aiger $(1)/$(2)/model/design_aiger.aig; fold; strash; print_stats; dprove" \
		> $(1)/dprove.log 2>&1 && grep -q '^Networks are equivalent' $(1)/dprove.log

# a proof passes only when every task of it ends in PASS; a time-out or an unknown is a failure
EQUIV_VERDICT = if [ $(2) -eq 0 ] && [ "$$(grep -c 'DONE (PASS' $(1)/sby.log)" -eq $(3) ]; then \
		echo "equiv $(4): pass ($(5))"; \
	elif grep -q 'DONE (FAIL' $(1)/sby.log; then \
		echo "equiv $(4): FAIL, the copies differ ($(1)/sby.log)"; failed=1; \
	else \
		echo "equiv $(4): FAIL, undecided or not run ($(1)/sby.log)"; failed=1; \
	fi

.PHONY: equiv-dfi equiv-dfi-cases

equiv-dfi:
	@failed=0; \
	$(call EQUIV_FIFO,$(EQUIV_DFI_DIR)/fifo,,); status=$$?; \
	$(call EQUIV_VERDICT,$(EQUIV_DFI_DIR)/fifo,$$status,2,rac_async_fifo,48 and 7 bits by 8 words with both clocks free); \
	$(call EQUIV_BRIDGE,$(EQUIV_DFI_DIR)/bridge); status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(EQUIV_DFI_DIR)/bridge/sby.log; then \
		echo "equiv rac_dfi_bridge: pass (command and completion FIFOs inside with both clocks free)"; \
	elif grep -q 'DONE (FAIL' $(EQUIV_DFI_DIR)/bridge/sby.log; then \
		echo "equiv rac_dfi_bridge: FAIL, the copies differ ($(EQUIV_DFI_DIR)/bridge/sby.log)"; failed=1; \
	elif $(call EQUIV_DPROVE,$(EQUIV_DFI_DIR)/bridge,bridge); then \
		echo "equiv rac_dfi_bridge: pass (command and completion FIFOs inside with both clocks free, by dprove after PDR was undecided)"; \
	else \
		echo "equiv rac_dfi_bridge: FAIL, not proved ($(EQUIV_DFI_DIR)/bridge/sby.log, $(EQUIV_DFI_DIR)/bridge/dprove.log)"; failed=1; \
	fi; \
	$(call EQUIV_DEFER,$(EQUIV_DFI_DIR)/defer); status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(EQUIV_DFI_DIR)/defer/sby.log; then \
		echo "equiv rac_defer: pass (48 entries with the SRAMs cut out)"; \
	elif grep -q 'DONE (FAIL' $(EQUIV_DFI_DIR)/defer/sby.log; then \
		echo "equiv rac_defer: FAIL, the copies differ ($(EQUIV_DFI_DIR)/defer/sby.log)"; failed=1; \
	elif $(call EQUIV_DPROVE,$(EQUIV_DFI_DIR)/defer,defer); then \
		echo "equiv rac_defer: pass (48 entries with the SRAMs cut out, by dprove after PDR was undecided)"; \
	else \
		echo "equiv rac_defer: FAIL, not proved ($(EQUIV_DFI_DIR)/defer/sby.log, $(EQUIV_DFI_DIR)/defer/dprove.log)"; failed=1; \
	fi; \
	exit $$failed

# a word that loads on write_valid alone overwrites an unread word when the FIFO is full
equiv-dfi-cases:
	@dir=$(EQUIV_DFI_DIR)/cases/fifo_load_when_full; \
	$(call EQUIV_FIFO,$$dir,--edit tests/cases/equiv/fifo_load_when_full.edit,command); \
	if grep -q 'DONE (FAIL' $$dir/sby.log; then \
		echo "equiv case fifo_load_when_full: told apart as expected"; \
	else \
		echo "equiv case fifo_load_when_full: not told apart ($$dir/sby.log)"; exit 1; \
	fi
