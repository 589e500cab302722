# Murphi protocol models

MODEL_DIR   := $(BUILD)/model
MODEL_NAMES := link_protocol release_pipeline

# fetch the checker on a fresh machine
$(MODEL_DIR)/.rumur:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@touch $@

# generate and compile each verifier
$(MODEL_DIR)/%: model/murphi/%.m $(MODEL_DIR)/.rumur
	rumur --threads 4 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# run each to the end within five minutes and fail on any error
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v 'thread\|further liveness' $(MODEL_DIR)/$$name.log | tail -4; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done
	@echo "model: all models passed"
