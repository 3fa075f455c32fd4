# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := llc_messages bank_install

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

# Use stuck detection, because an idle model legitimately loops on itself.
# Each model proves progress with its own liveness property instead.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: generating the verifier for $*"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run every model before failing, so that one report covers both.
model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name (limit $(MODEL_TIMEOUT) s)"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  result=$$?; \
	  grep -h "states, .* rules fired in" $$log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$result -eq 124 ]; then \
	    echo "model: $$name ran past $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$result -ne 0 ]; then \
	    grep -h -A2 "error trace for" $$log | tail -1 | sed "s/^[[:space:]]*/model: $$name: /"; \
	    echo "model: $$name failed, trace in $$log"; status=1; \
	  else \
	    echo "model: $$name passed"; \
	  fi; \
	done; \
	exit $$status
