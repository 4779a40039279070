# MURPHI MODELS
MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES = ordering tag_pipeline
RUMUR_FLAGS = --deadlock-detection stuttering --threads 2

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  states=$$(grep -E '[0-9]+ states,' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: ran past $(MODEL_TIME_LIMIT) s ($$states)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAILED ($$states), trace in $$log"; status=1; \
	  else \
	    echo "$$name: no error, $$states"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
