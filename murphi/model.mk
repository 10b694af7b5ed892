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

# The ring handshake model with the design before the reset mend (6a57ba2):
# the four constants of the mend set false. It must fail, and the failures
# must be the four checks that the mend answers and nothing else. The run
# goes on past each error (and then exits 0) and prints no traces;
# murphi/README.rst says how to get one.
MODEL_OLD_CONSTANTS := CORE_SAMPLES_RING_RESET RING_SAMPLES_CORE_RESET \
                       RUNNING_GATED COUNTER_RESET_HIGH
MODEL_OLD_FAILURES  := \
  "core started on a transfer that the ring loaded before its reset" \
  "ring node captured a snapshot loaded before its reset ended" \
  "ring node captured a snapshot that the core loaded before its reset" \
  "STATUS shows the core running before it has started"

.PHONY: model-old

$(MODEL_DIR)/ring_handshake_old.m: murphi/ring_handshake.m murphi/model.mk
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating ring_handshake with the design before the mend"
	sed $(foreach c,$(MODEL_OLD_CONSTANTS),-e 's/^  $(c) : true;/  $(c) : false;/') $< > $@
	@for c in $(MODEL_OLD_CONSTANTS); do \
	  grep -q "^  $$c : false;" $@ || { echo "model: $$c not set false"; exit 1; }; \
	done

$(MODEL_DIR)/ring_handshake_old.c: $(MODEL_DIR)/ring_handshake_old.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --max-errors 1000000 --counterexample-trace off --output $@ $<

$(MODEL_DIR)/ring_handshake_old: $(MODEL_DIR)/ring_handshake_old.c
	@echo "model: compiling ring_handshake with the design before the mend"
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run it once, requiring every expected failure and no other error
model-old: $(MODEL_DIR)/ring_handshake_old
	@echo "model: checking ring_handshake with the design before the mend"
	@log=$(MODEL_DIR)/ring_handshake_old.log; \
	$< > $$log 2>&1; \
	if grep -q "No error found" $$log; then \
	  echo "model: ring_handshake before the mend found no error, see $$log"; \
	  exit 1; \
	fi; \
	grep -q "error(s) found" $$log || { \
	  echo "model: ring_handshake before the mend gave no result, see $$log"; \
	  exit 1; \
	}; \
	for message in $(MODEL_OLD_FAILURES); do \
	  count=$$(grep -c "invariant \"$$message\" failed" $$log); \
	  if [ "$$count" = 0 ]; then \
	    echo "model: ring_handshake before the mend did not fail \"$$message\", see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model: failed as expected, $$count times: $$message"; \
	done; \
	errors=$$(grep -c "error trace for the error" $$log); \
	expected=0; \
	for message in $(MODEL_OLD_FAILURES); do \
	  expected=$$((expected + $$(grep -c "invariant \"$$message\" failed" $$log))); \
	done; \
	if [ "$$errors" != "$$expected" ]; then \
	  echo "model: ring_handshake before the mend had $$((errors - expected)) other errors, see $$log"; \
	  exit 1; \
	fi; \
	grep "states," $$log; \
	echo "model: ring_handshake before the mend failed as expected"

model: model-old
