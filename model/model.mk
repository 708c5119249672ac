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
