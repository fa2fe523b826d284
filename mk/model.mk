# MURPHI MODELS
MODEL_DIR := build/model-check
MODELS := bank_pipeline apb_handshake
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC ?= gcc

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/%.c

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the rumur package" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | model-tools $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error, and a run past the time limit counts as a failure.
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED (exit $$status, $$seconds s), see $$log" >&2; \
	    grep -A 2 'error trace for' $$log >&2; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed, $$states, $$seconds s"; \
	done
