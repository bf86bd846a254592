# Murphi models, run outside CI: make model

MODEL_BUILD ?= build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

MODEL_CHECKS := reasm_messages reasm_messages_cap2 reasm_messages_reset reasm_holelist

.PHONY: model $(addprefix model-,$(MODEL_CHECKS)) model-state-queue

model: $(addprefix model-,$(MODEL_CHECKS)) model-state-queue

$(MODEL_BUILD):
	mkdir -p $@

# RUN_CAP 2 lets both scanner ports hold a run at once, which RUN_CAP 1 never does.
$(MODEL_BUILD)/reasm_messages_cap2.m: model/reasm_messages.m | $(MODEL_BUILD)
	sed 's/^  RUN_CAP: 1;/  RUN_CAP: 2;/' $< > $@
	grep -q '^  RUN_CAP: 2;' $@

# The reset costs too many states with two config packets, so this run sends one.
$(MODEL_BUILD)/reasm_messages_reset.m: model/reasm_messages.m | $(MODEL_BUILD)
	sed -e 's/^  RESET_LIMIT: 0;/  RESET_LIMIT: 1;/' -e 's/^  CONFIG_COUNT: 2;/  CONFIG_COUNT: 1;/' $< > $@
	grep -q '^  RESET_LIMIT: 1;' $@
	grep -q '^  CONFIG_COUNT: 1;' $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(foreach check,$(MODEL_CHECKS),$(MODEL_BUILD)/$(check).m $(MODEL_BUILD)/$(check).c)

# A verifier that is stopped at the time limit counts as a failure.
$(addprefix model-,$(MODEL_CHECKS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@status=0; \
	/usr/bin/time -f "  wall %e s, peak memory %M KB" -o $(MODEL_BUILD)/$*.time \
	  timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired|error\(s\) found|No error found|failed|not hit" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	cat $(MODEL_BUILD)/$*.time; \
	if [ $$status -eq 124 ]; then echo "  stopped after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "  FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi

# STATE QUEUE
# Every arrival pattern of accepted returns against the release's state queue, at the depth
# given in the RTL.
$(MODEL_BUILD)/reasm_state_queue: model/reasm_state_queue.c | $(MODEL_BUILD)
	cc -O2 -o $@ $<

model-state-queue: $(MODEL_BUILD)/reasm_state_queue
	@echo "model reasm_state_queue"
	@$(abspath $<) "$$(sed -n 's/^ *localparam int ENTRIES = \([0-9]*\);.*/\1/p' rtl/release_state_queue.sv)"
