# MURPHI MODELS
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_NAMES := exchange context_pipeline

# Each variant turns one rule off and must be seen to fail.
MODEL_VARIANTS := context_pipeline:COVER_COMMIT_EDGE context_pipeline:COVER_E3 \
                  context_pipeline:COVER_E2 exchange:UNLINK_ON_DROP

.PHONY: model model-variants

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	  echo "  exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory model-variants

model-variants:
	@mkdir -p $(MODEL_BUILD)
	@for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; switch=$${variant#*:}; \
	  base=$(MODEL_BUILD)/variant_$${name}_$$switch; \
	  grep -q "^  $$switch: true;" $(MODEL_DIR)/$$name.m || { echo "variant $$switch not in $$name.m"; exit 1; }; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  $(MODEL_RUMUR) --output $$base.c $$base.m && $(MODEL_CC) -o $$base $$base.c || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qE 'Assertion failed|invariant .* failed' $$base.log; then \
	    echo "variant $$name $$switch=false did not fail, see $$base.log"; exit 1; \
	  fi; \
	  echo "variant $$name $$switch=false fails as it must:$$(grep -E 'Assertion failed|invariant .* failed' $$base.log | sed 's/.*: //')"; \
	done
