# Protocol models

MODEL_BUILD ?= build/model
MODEL_SOURCES := model/murphi/mac_merge.m model/murphi/tx_decision.m
MODEL_CHECKERS := $(patsubst model/murphi/%.m,$(MODEL_BUILD)/%,$(MODEL_SOURCES))
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model

model: $(MODEL_CHECKERS)
	@for checker in $(MODEL_CHECKERS); do \
	  echo "model: checking $$(basename $$checker), limit $(MODEL_TIME_LIMIT) s"; \
	  timeout $(MODEL_TIME_LIMIT) $$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired|No error found|error\(s\) found' $$checker.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$(basename $$checker) timed out"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$checker.log; then \
	    echo "model: $$(basename $$checker) failed, trace in $$checker.log"; exit 1; \
	  fi; \
	done
	@echo "model: all checks passed"

.PRECIOUS: $(MODEL_BUILD)/%.c

# Generate single-threaded verifiers
$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
