MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS := -O2 -mcx16

# the messages model with the link layer holding its ready instead of the home agent (two probes, four
# deferred slots and three requests, so that a request can wait behind a waiting probe), and pipeline
# sizes beyond the file's own: three entries without the hold, and two sets of one way with three
# requests. The enable runs let software change the enable twice and have three requests, and the
# pipeline's loses the cover of a waiter refused behind a refused owner, which needs four.
MODEL_RUNS := messages messages_link_holds pipeline pipeline_three_entries pipeline_two_sets \
  messages_enable messages_link_holds_enable pipeline_enable

# each run that must fail, and the error that it must stop on; the two hold runs drop the hold
# conditions that counterexamples 16 and 17 call for
MODEL_BAD_RUNS := messages_no_refusal pipeline_no_refusal messages_completions_wait \
  messages_hold_as_before pipeline_hold_as_before \
  messages_enable_port_closed messages_enable_fill_behind_retry messages_enable_no_retry
messages_no_refusal_ERROR := sent earlier to its line
pipeline_no_refusal_ERROR := sent earlier to its line
messages_completions_wait_ERROR := ^[[:space:]]*deadlock$$
messages_hold_as_before_ERROR := ^[[:space:]]*deadlock$$
pipeline_hold_as_before_ERROR := liveness property .every table drains. violated
messages_enable_port_closed_ERROR := ^[[:space:]]*deadlock$$
messages_enable_fill_behind_retry_ERROR := ^[[:space:]]*deadlock$$
messages_enable_no_retry_ERROR := no DRAM command for a request taken while disabled

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)) $(addsuffix .fail,$(MODEL_BAD_RUNS)))

$(MODEL_DIR)/messages.m: model/messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline.m: model/pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/messages_link_holds.m: model/messages.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  HOME_HOLDS: true;/  HOME_HOLDS: false;/' -e 's/^  LINK_HOLDS: false;/  LINK_HOLDS: true;/' \
	  -e 's/^  SLOTS: 2;/  SLOTS: 4;/' -e 's/^  PROBE_LIMIT: 1;/  PROBE_LIMIT: 2;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/' $< > $@
	grep -q '^  HOME_HOLDS: false;' $@ && grep -q '^  LINK_HOLDS: true;' $@
	grep -q '^  SLOTS: 4;' $@ && grep -q '^  PROBE_LIMIT: 2;' $@ && grep -q '^  REQUESTS: 3;' $@

$(MODEL_DIR)/messages_hold_as_before.m: model/messages.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  EARLIER_PROBES: true;/  EARLIER_PROBES: false;/' -e 's/^  FILL_COUNTS: true;/  FILL_COUNTS: false;/' $< > $@
	grep -q '^  EARLIER_PROBES: false;' $@ && grep -q '^  FILL_COUNTS: false;' $@

$(MODEL_DIR)/pipeline_hold_as_before.m: model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  FILL_COUNTS: true;/  FILL_COUNTS: false;/' $< > $@
	grep -q '^  FILL_COUNTS: false;' $@

# completions wait for room in both response queues, as before responses could be owed
$(MODEL_DIR)/messages_completions_wait.m: model/messages.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  OWED_RESPONSES: true;/  OWED_RESPONSES: false;/' $< > $@
	grep -q '^  OWED_RESPONSES: false;' $@

$(MODEL_DIR)/pipeline_three_entries.m: model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' -e 's/^  HOME_HOLDS: true;/  HOME_HOLDS: false;/' $< > $@
	grep -q '^  ENTRIES: 3;' $@ && grep -q '^  HOME_HOLDS: false;' $@

$(MODEL_DIR)/pipeline_two_sets.m: model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  SETS: 1;/  SETS: 2;/' -e 's/^  WAYS: 2;/  WAYS: 1;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/' $< > $@
	grep -q '^  SETS: 2;' $@ && grep -q '^  WAYS: 1;' $@ && grep -q '^  REQUESTS: 3;' $@

# enable runs
ENABLE_SED := -e 's/^  ENABLE_CHANGES: 0;/  ENABLE_CHANGES: 2;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/'

$(MODEL_DIR)/messages_enable.m: model/messages.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed $(ENABLE_SED) $< > $@
	grep -q '^  ENABLE_CHANGES: 2;' $@ && grep -q '^  REQUESTS: 3;' $@

$(MODEL_DIR)/messages_link_holds_enable.m: $(MODEL_DIR)/messages_link_holds.m model/model.mk
	sed -e 's/^  ENABLE_CHANGES: 0;/  ENABLE_CHANGES: 2;/' $< > $@
	grep -q '^  ENABLE_CHANGES: 2;' $@ && grep -q '^  LINK_HOLDS: true;' $@

$(MODEL_DIR)/pipeline_enable.m: model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed $(ENABLE_SED) -e '/cover "waiter refused behind a refused owner"/d' $< > $@
	grep -q '^  ENABLE_CHANGES: 2;' $@ && grep -q '^  REQUESTS: 3;' $@
	! grep -q 'waiter refused behind a refused owner' $@

# the port closed while disabled even with a FILL owed, a home agent that keeps a FILL behind a
# refused request of its line, and requests taken while disabled looked up as usual
$(MODEL_DIR)/messages_enable_port_closed.m: $(MODEL_DIR)/messages_enable.m model/model.mk
	sed -e 's/^  FILL_OPENS_PORT: true;/  FILL_OPENS_PORT: false;/' $< > $@
	grep -q '^  FILL_OPENS_PORT: false;' $@

$(MODEL_DIR)/messages_enable_fill_behind_retry.m: $(MODEL_DIR)/messages_enable.m model/model.mk
	sed -e 's/^  FILL_BEHIND_RETRY: false;/  FILL_BEHIND_RETRY: true;/' $< > $@
	grep -q '^  FILL_BEHIND_RETRY: true;' $@

$(MODEL_DIR)/messages_enable_no_retry.m: $(MODEL_DIR)/messages_enable.m model/model.mk
	sed -e 's/^  DISABLED_RETRY: true;/  DISABLED_RETRY: false;/' $< > $@
	grep -q '^  DISABLED_RETRY: false;' $@

$(MODEL_DIR)/%_no_refusal.m: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  LINE_REFUSAL: true;/  LINE_REFUSAL: false;/' $< > $@
	grep -q '^  LINE_REFUSAL: false;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only when the verifier exits 0 within the time limit and reports no error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL"; exit 1; }
	! grep -q 'not hit' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL"; exit 1; }
	grep 'rules fired in' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*/model $*: PASS, /' | tee $@

# a run that must fail passes only when the verifier stops on its own error
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	@rm -f $@
	test -n '$($*_ERROR)' || { echo "model $*: FAIL, no expected error given"; exit 1; }
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { echo "model $*: FAIL, no error found"; exit 1; }
	grep -q 'error trace for the error\|liveness property .* violated:' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL, no error trace"; exit 1; }
	grep -q '$($*_ERROR)' $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL, not the expected error"; exit 1; }
	grep 'rules fired in' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*/model $*: expected error found, /' | tee $@
