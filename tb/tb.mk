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
