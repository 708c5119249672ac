# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := tse_messages tse_retire

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The retire model steps one clock edge per rule and never stops, so its
# deadlock check is off; the message model keeps it.
$(MODEL_BUILD)/tse_retire.c: $(MODEL_DIR)/tse_retire.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model $*: checking"
	@timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	  grep "states, " $@.run; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    echo "model $*: FAIL (exit $$status, see $@.run)"; exit 1; \
	  fi; \
	  mv $@.run $@; \
	  echo "model $*: PASS"

# Counterexample cases: each flips one rule under test in a copy of its
# model, which must then stop on the error named here
MODEL_CASES_DIR := $(abspath $(MODEL_DIR)/../tests/cases)
MODEL_BAD_ERROR_tse_messages-flush_first_post := completion before every target invalidated
MODEL_BAD_ERROR_tse_messages-quiet_covers_acks := sync for a tag the core has not acked yet
MODEL_BAD_ERROR_tse_messages-same_origin_order := completion out of order
MODEL_BAD_ERROR_tse_messages-cores_mark_last := cluster and core close the batch at different posts
MODEL_BAD_ERROR_tse_retire-same_origin_order := completion out of order for its originator
MODEL_BAD_ERROR_tse_retire-credit_condition := flit without a credit
MODEL_BAD_ERROR_tse_retire-free_tag_bypass := tag freed with pending bits
MODEL_BAD_CASES := tse_messages-flush_first_post tse_messages-quiet_covers_acks tse_messages-same_origin_order \
  tse_messages-cores_mark_last tse_retire-same_origin_order tse_retire-credit_condition tse_retire-free_tag_bypass
model_of = $(firstword $(subst -, ,$(1)))

.PHONY: model-bad $(addprefix model-bad-,$(MODEL_BAD_CASES))
model-bad:
	@$(MAKE) --no-print-directory -k $(addprefix model-bad-,$(MODEL_BAD_CASES)) \
	  && echo "model-bad: every broken rule refused" || { echo "model-bad: FAIL"; exit 1; }

$(addprefix model-bad-,$(MODEL_BAD_CASES)): model-bad-%:
	@mkdir -p $(MODEL_BUILD)/bad
	sed -f $(MODEL_CASES_DIR)/$*.sed $(MODEL_DIR)/$(call model_of,$*).m > $(MODEL_BUILD)/bad/$*.m
	@! cmp -s $(MODEL_DIR)/$(call model_of,$*).m $(MODEL_BUILD)/bad/$*.m || { echo "model $*: FAIL the rule was not changed"; exit 1; }
	rumur --threads $(MODEL_THREADS) $(if $(filter tse_retire,$(call model_of,$*)),--deadlock-detection off) \
	  --output $(MODEL_BUILD)/bad/$*.c $(MODEL_BUILD)/bad/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/bad/$*.bin $(MODEL_BUILD)/bad/$*.c -lpthread
	@echo "model $*: checking, expecting \"$(MODEL_BAD_ERROR_$*)\""
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/bad/$*.bin > $(MODEL_BUILD)/bad/$*.log 2>&1 || status=$$?; \
	  grep "states, " $(MODEL_BUILD)/bad/$*.log || true; \
	  found=$$(grep -A2 "error trace for the error" $(MODEL_BUILD)/bad/$*.log | sed -n '3s/^\t//p' || true); \
	  echo "model $*: exit $$status, error: $${found:-none}"; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ "$$found" != "$(MODEL_BAD_ERROR_$*)" ]; then \
	    echo "model $*: FAIL the model did not refuse the broken rule as expected"; exit 1; \
	  fi; \
	  echo "model $*: broken rule refused"
