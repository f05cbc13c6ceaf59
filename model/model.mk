# Murphi models of the protocol (make model); not part of CI

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD := build/model
MODEL_NAMES := zae_messages zae_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --colour off --threads $(MODEL_THREADS)

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "make model: rumur not found; install it with: apt-get install rumur" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run fails on any error, deadlock or liveness violation, and on the time limit.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name: running (limit $(MODEL_TIME_LIMIT) s)"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time limit reached (see $$log)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name: FAIL (see $$log)"; \
	    grep -A2 "error trace for" $$log | tail -1; status=1; \
	  else \
	    echo "model $$name: pass, $$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
