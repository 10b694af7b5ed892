# Shard pipeline model with opcode 3 as peek

PEEK_MODEL_DIR := $(MODEL_DIR)/peek

.PHONY: model-peek

# Generate and compile the verifier from the patched copy
$(PEEK_MODEL_DIR)/shard_pipeline.c: $(STAMPS)/peek_copy.done
	@mkdir -p $(PEEK_MODEL_DIR)
	@echo "model: generating shard_pipeline with the peek"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ \
	  $(PEEK_SRC)/murphi/shard_pipeline.m

$(PEEK_MODEL_DIR)/shard_pipeline: $(PEEK_MODEL_DIR)/shard_pipeline.c
	@echo "model: compiling shard_pipeline with the peek"
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run it, failing on an error, deadlock or missing result
model-peek: $(PEEK_MODEL_DIR)/shard_pipeline
	@echo "model: checking shard_pipeline with the peek"
	@log=$(PEEK_MODEL_DIR)/shard_pipeline.log; \
	if ! $< > $$log 2>&1; then \
	  grep -v "thread [0-9]*:" $$log | tail -80; \
	  echo "model: shard_pipeline with the peek FAILED, see $$log"; \
	  exit 1; \
	fi; \
	if ! grep -q "No error found" $$log; then \
	  echo "model: shard_pipeline with the peek gave no result, see $$log"; \
	  exit 1; \
	fi; \
	grep "states," $$log || exit 1; \
	echo "model: shard_pipeline with the peek passed"

model: model-peek
