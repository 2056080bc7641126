PROTOCOL_DIR := protocol
PROTOCOL_BUILD ?= build/protocol
PROTOCOL_MODELS := ring_messages stop_pipeline
PROTOCOL_THREADS ?= 2
PROTOCOL_TIMEOUT ?= 300
PROTOCOL_CFLAGS := -O2 -mcx16 -std=c11

# RUMUR TO C TO CHECKER
# Deadlock detection stays off because an idle ring repeats its state by design;
# the liveness properties in each model check progress instead.
$(PROTOCOL_BUILD)/%.c: $(PROTOCOL_DIR)/%.m
	mkdir -p $(PROTOCOL_BUILD)
	rumur --threads $(PROTOCOL_THREADS) --deadlock-detection off --output $@ $<

$(PROTOCOL_BUILD)/%.checker: $(PROTOCOL_BUILD)/%.c
	cc $(PROTOCOL_CFLAGS) -o $@ $< -lpthread

# RUN BOTH MODELS
# A run that times out, crashes or prints no verdict fails.
.PHONY: model
model: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.checker)
	set -e; for name in $(PROTOCOL_MODELS); do \
	  echo "model $$name"; \
	  timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$$name.checker > $(PROTOCOL_BUILD)/$$name.log 2>&1 \
	    || { tail -n 40 $(PROTOCOL_BUILD)/$$name.log; exit 1; }; \
	  grep -q 'No error found' $(PROTOCOL_BUILD)/$$name.log; \
	  grep 'states, ' $(PROTOCOL_BUILD)/$$name.log | tail -n 1; \
	done
