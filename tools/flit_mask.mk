# Command lines of the flit-mask ECO

FLIT_MASK_DIR := build/flit_mask
FLIT_MASK_ROW_DIR := build/flit_mask_row
FLIT_MASK_PATCHES := eco/flit_mask/rtl.patch eco/flit_mask/bench.patch
FLIT_MASK_DESIGN := designs/tse_top_flit_mask.json
FLIT_MASK_ROW_DESIGN := designs/tse_top_row_flit_mask.json
FLIT_MASK_JOBS := 4
POPPY ?= poppy

.PHONY: flit-mask-sources flit-mask-bench flit-mask-bench-1.1 flit-mask-bench-1.5 flit-mask-bad

# Copy the released RTL and bench twice. Release 1.1's line takes the
# mask-hold patches, release 1.5's line the mask-hold, quiet-reset and
# low-power patches with the ICGx5 model, and both then take the ECO's.
flit-mask-sources: $(FLIT_MASK_DIR)/src/applied $(FLIT_MASK_ROW_DIR)/src/applied

$(FLIT_MASK_DIR)/src/applied: $(MASK_HOLD_PATCHES) $(FLIT_MASK_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	rm -rf $(FLIT_MASK_DIR)/src && mkdir -p $(FLIT_MASK_DIR)/src
	cp -r rtl tb $(FLIT_MASK_DIR)/src/
	@for patch in $(MASK_HOLD_PATCHES) $(FLIT_MASK_PATCHES); do \
	  echo "flit-mask: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FLIT_MASK_DIR)/src < $$patch || exit 1; \
	done
	touch $@

$(FLIT_MASK_ROW_DIR)/src/applied: $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(LOW_POWER_PATCHES) $(FLIT_MASK_PATCHES) \
                                  $(RTL_FILES) $(wildcard tb/*) sim/ICGx5_ASAP7_75t_R.sv
	rm -rf $(FLIT_MASK_ROW_DIR)/src && mkdir -p $(FLIT_MASK_ROW_DIR)/src
	cp -r rtl tb $(FLIT_MASK_ROW_DIR)/src/
	@for patch in $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(LOW_POWER_PATCHES) $(FLIT_MASK_PATCHES); do \
	  echo "flit-mask-row: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FLIT_MASK_ROW_DIR)/src < $$patch || exit 1; \
	done
	sed -i 's|^sim/ICGx1_ASAP7_75t_R.sv$$|&\nsim/ICGx5_ASAP7_75t_R.sv|' $(FLIT_MASK_ROW_DIR)/src/tb/tse_tb.f
	@grep -qx "sim/ICGx5_ASAP7_75t_R.sv" $(FLIT_MASK_ROW_DIR)/src/tb/tse_tb.f \
	  || { echo "flit-mask-row: FAIL no ICGx5 model in the bench file list"; exit 1; }
	touch $@

# Run every bench run of each copy's design, FLIT_MASK_JOBS at a time, one
# copy after the other. Both copies run, then any failure fails.
flit-mask-bench: flit-mask-sources
	@failed=""; \
	$(MAKE) --no-print-directory flit-mask-bench-1.1 || failed="$$failed 1.1"; \
	$(MAKE) --no-print-directory flit-mask-bench-1.5 || failed="$$failed 1.5"; \
	if [ -n "$$failed" ]; then echo "flit-mask-bench: FAIL on the line of release$$failed"; exit 1; fi; \
	echo "flit-mask-bench: every run passed on both lines"

flit-mask-bench-1.1: QUIET_RESET_DESIGN := $(FLIT_MASK_DESIGN)
flit-mask-bench-1.1: QUIET_RESET_JOBS := $(FLIT_MASK_JOBS)
flit-mask-bench-1.1: $(FLIT_MASK_DIR)/src/applied
	$(call quiet_reset_runs,$(FLIT_MASK_DIR)/src,$(FLIT_MASK_DIR)/bench)
	@grep -c "^\[[0-9]*\] flit_mask, \(plain writes\|MASK_HOLD\): tag" $(FLIT_MASK_DIR)/bench/egress_stall.log | grep -qx 2 \
	  || { echo "flit-mask-bench-1.1: FAIL the egress_stall run did not play both held-entry passes"; exit 1; }
	@grep -q " 0 failed$$" $(FLIT_MASK_DIR)/bench/summary.txt \
	  || { echo "flit-mask-bench-1.1: FAIL, logs in $(FLIT_MASK_DIR)/bench"; exit 1; }

flit-mask-bench-1.5: QUIET_RESET_DESIGN := $(FLIT_MASK_ROW_DESIGN)
flit-mask-bench-1.5: QUIET_RESET_JOBS := $(FLIT_MASK_JOBS)
flit-mask-bench-1.5: $(FLIT_MASK_ROW_DIR)/src/applied
	$(call quiet_reset_runs,$(FLIT_MASK_ROW_DIR)/src,$(FLIT_MASK_ROW_DIR)/bench)
	@grep -c "^\[[0-9]*\] flit_mask, \(plain writes\|MASK_HOLD\): tag" $(FLIT_MASK_ROW_DIR)/bench/egress_stall.log | grep -qx 2 \
	  || { echo "flit-mask-bench-1.5: FAIL the egress_stall run did not play both held-entry passes"; exit 1; }
	@grep -q " 0 failed$$" $(FLIT_MASK_ROW_DIR)/bench/summary.txt \
	  || { echo "flit-mask-bench-1.5: FAIL, logs in $(FLIT_MASK_ROW_DIR)/bench"; exit 1; }

# The patched bench on each copy with the RTL patch taken back out. The
# egress_stall run must fail, in both held-entry passes, on the held entry and on
# its sync reaching core 23 on cluster 1 instead of core 47.
flit-mask-bad: flit-mask-sources
	@for line in $(FLIT_MASK_DIR):1.176 $(FLIT_MASK_ROW_DIR):1.0; do \
	  copy=$${line%:*}; period=$${line##*:}; folder=$$copy/bad; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp -r $$copy/src $$folder/src; \
	  patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder/src < eco/flit_mask/rtl.patch || exit 1; \
	  grep -q "flit_targets_q <= targets;" $$folder/src/rtl/tse_hub_mcast.sv \
	    || { echo "bad: FAIL $$folder does not hold the released multicast"; exit 1; }; \
	  sed -e "s|^rtl/|$$folder/src/rtl/|" -e "s|^tb/|$$folder/src/tb/|" $$folder/src/tb/tse_tb.f > $$folder/tse_tb.f; \
	  echo "bad: egress_stall with the held entries on $$folder at $$period ns"; \
	  if $(POPPY) sim --threads 1 --build-threads 1 -f $$folder/tse_tb.f --top tse_tb +test=egress_stall +period_ns=$$period \
	      > $$folder/flit_mask.log 2>&1; then \
	    echo "bad: FAIL the bench passed the released multicast in $$folder"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$folder/flit_mask.log || { echo "bad: FAIL the run in $$folder did not finish"; exit 1; }; \
	  for pass in "plain writes" "MASK_HOLD"; do \
	    grep -m 1 "^ERROR .* flit_mask, $$pass: held entry 520003e9d3826a3c reached cluster 1 with mask 0080," \
	      $$folder/flit_mask.log || { echo "bad: FAIL no finding on the held entry ($$pass) in $$folder"; exit 1; }; \
	    grep -m 1 "^ERROR .* flit_mask, $$pass: sync of core 18's batch (tag [0-9]*) reached cluster 1 with mask 0080," \
	      $$folder/flit_mask.log || { echo "bad: FAIL no finding on the sync ($$pass) in $$folder"; exit 1; }; \
	  done; \
	done
	@echo "flit-mask-bad: the bench failed the released multicast on both lines"
