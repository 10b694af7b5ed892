# Murphi protocol models

MODEL_DIR     := build/murphi
MODEL_THREADS ?= 2
MODEL_NAMES   := ring_handshake shard_pipeline
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model

# Generate and compile each verifier
$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run both, stopping at the first error, deadlock or missing result
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  log=$(MODEL_DIR)/$$name.log; \
	  if ! $(MODEL_DIR)/$$name > $$log 2>&1; then \
	    grep -v "thread [0-9]*:" $$log | tail -80; \
	    echo "model: $$name FAILED, see $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $$log; then \
	    echo "model: $$name gave no result, see $$log"; \
	    exit 1; \
	  fi; \
	  grep "states," $$log; \
	  echo "model: $$name passed"; \
	done
