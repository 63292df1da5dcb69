# the bench in the four-state simulator, beside the sign-off's own runs
POPPY_DIR := build/poppy
POPPY_THREADS ?= 4
POPPY_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-four-state

bench-four-state:
	@mkdir -p $(POPPY_DIR)
	@failed=0; for run in $(POPPY_RUNS); do \
		args="$$(echo $$run | tr ',' ' ')"; \
		seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		log=$(POPPY_DIR)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
		poppy sim -f tb/files.f --top rac_slice_tb --seed $${seed:-1} --timescale 1ns/1ps \
			--threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache $$args +period_ns=1.25 > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 20 $$log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "poppy $$run: pass"; \
		else \
			echo "poppy $$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; exit $$failed
