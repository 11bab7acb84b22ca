# Protocol models

MODEL_DIR := build/protocol
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := shard_messages shard_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

# Generate the checker, compile it and run it; a time-out or any error fails
$(MODEL_DIR)/%.pass: protocol/%.m protocol/model.mk
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$*.c $<
	@echo "model: compiling $*"
	$(CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model: checking $*"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(MODEL_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model: $* gave no verdict"; exit 1; }
	@touch $@
	@echo "model: $* passed"
