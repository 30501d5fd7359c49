MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../build/model
MODEL_NAMES := frer_messages frer_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# each line turns one rule off and names the error that must then be found
define MODEL_COUNTEREXAMPLES
frer_messages RING_BLOCK false unchecked frame forwarded around the ring again
frer_messages ROLLBACK_MEMORY false frame forwarded around the ring again
frer_messages ROLLBACK_ONCE false frame forwarded around the ring again
frer_messages ROLLBACK_EXPIRY false intact copy of an undelivered frame discarded
frer_messages ROLLBACK_WINDOW_END false intact copy of an undelivered frame discarded
frer_messages ROLLBACK_RESTART_DROP false intact copy of an undelivered frame discarded
frer_messages ROLLBACK_FAR_DROP false intact copy of an undelivered frame discarded
frer_messages RESTART_KEEPS_AHEAD false frame forwarded around the ring again
frer_messages UNDO_TAKE_ANY 0 intact copy of an undelivered frame discarded
frer_messages UNDO_TAKE_ANY 1 frame delivered twice
frer_messages UNDO_TAKE_ANY 2 intact copy of an undelivered frame discarded
frer_messages BACKGROUND_SCAN false intact copy of an undelivered frame discarded
frer_messages PROVISIONAL_ACCEPT false intact copy of an undelivered frame discarded
frer_messages NEAR_CORRUPTION true intact copy of an undelivered frame discarded
frer_messages RECORD_WITHIN_REACH true intact copy of an undelivered frame discarded
frer_pipeline RTAG_SPACING false lookup read before the previous write-back
frer_pipeline INTERNAL_WAITS_FOR_FLIGHT false lookup read before the previous write-back
frer_pipeline LOOKUP_TURN false lookup request starved
frer_pipeline UNDO_TURN false undo request starved
endef
export MODEL_COUNTEREXAMPLES

.PHONY: model model-check model-counterexamples
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-check model-counterexamples

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@

model-check: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)
	@for name in $(MODEL_NAMES); do \
	  printf '%-16s %s\n' $$name "$$(grep 'states, .* rules fired in' $(MODEL_BUILD)/$$name.log)"; \
	done

# a variant that passes means the model no longer sees the case its rule answers
model-counterexamples: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).m)
	@mkdir -p $(MODEL_BUILD)/variants
	@echo "$$MODEL_COUNTEREXAMPLES" | while read model constant value expected; do \
	  base=$(MODEL_BUILD)/variants/$${model}_$${constant}_$${value}; \
	  sed "s/^  $$constant : .*;/  $$constant : $$value;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	  grep -q "^  $$constant : $$value;" $$base.m || { echo "$$model has no constant $$constant"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; then \
	    echo "$$model $$constant=$$value: no error found"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$base.log || { echo "$$model $$constant=$$value: other error"; tail -20 $$base.log; exit 1; }; \
	  printf '%-16s %-34s %s after %s steps\n' $$model "$$constant=$$value" "$$expected" \
	    "$$(grep -c '^Rule' $$base.log)"; \
	done
