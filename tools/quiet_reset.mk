# Command lines of the quiet-time reset ECO

QUIET_RESET_DIR := build/quiet_reset
QUIET_RESET_PATCHES := eco/quiet_reset/rtl.patch eco/quiet_reset/bench.patch
QUIET_RESET_DESIGN := designs/tse_top_1ghz_quiet.json
QUIET_RESET_JOBS := 2
POPPY ?= poppy

.PHONY: quiet-reset-sources quiet-reset-bench quiet-reset-bad

# Copy of the released RTL and bench with the mask-hold patches, then the
# ECO's. The mask-hold patches are applied here again rather than copied
# from build/mask_hold/src, so that this copy never remakes that one.
quiet-reset-sources: $(QUIET_RESET_DIR)/src/applied

$(QUIET_RESET_DIR)/src/applied: $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	rm -rf $(QUIET_RESET_DIR)/src && mkdir -p $(QUIET_RESET_DIR)/src
	cp -r rtl tb $(QUIET_RESET_DIR)/src/
	@for patch in $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES); do \
	  echo "quiet-reset: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(QUIET_RESET_DIR)/src < $$patch || exit 1; \
	done
	touch $@

# Every bench run of the ECO's design in the simulator, QUIET_RESET_JOBS at
# a time, on the sources in $(1) with the logs in $(2). The runs and their
# plusargs are the design's own. A run passes only on exit 0 with its
# "BENCH PASS" line.
define quiet_reset_runs
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tb/|$(1)/tb/|' $(1)/tb/tse_tb.f > $(2)/tse_tb.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(QUIET_RESET_DESIGN) > $(2)/runs.txt
	@[ -s $(2)/runs.txt ] || { echo "bench: FAIL no runs in $(QUIET_RESET_DESIGN)"; exit 1; }
	@while read -r plusargs; do \
	  name=$${plusargs%% *}; name=$${name#+test=}; \
	  echo "bench: $$name $$plusargs"; \
	  ( start=$$(date +%s%N); status=0; \
	    $(POPPY) sim --threads 1 --build-threads 1 -f $(2)/tse_tb.f --top tse_tb $$plusargs > $(2)/$$name.log 2>&1 || status=$$?; \
	    echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(2)/$$name.status ) & \
	  while [ $$(jobs -r | wc -l) -ge $(QUIET_RESET_JOBS) ]; do sleep 0.2; done; \
	done < $(2)/runs.txt; \
	wait
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$${plusargs%% *}; name=$${name#+test=}; \
	  read -r status ms < $(2)/$$name.status; \
	  if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $(2)/$$name.log; then \
	    passed=$$((passed + 1)); echo "bench: PASS $$name, $$ms ms"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: FAIL $$name, exit $$status, $$(grep -c '^ERROR' $(2)/$$name.log) errors, $$ms ms"; \
	  fi; \
	done < $(2)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed" | tee $(2)/summary.txt
endef

quiet-reset-bench: quiet-reset-sources
	$(call quiet_reset_runs,$(QUIET_RESET_DIR)/src,$(QUIET_RESET_DIR)/bench)
	@grep -q " 0 failed$$" $(QUIET_RESET_DIR)/bench/summary.txt \
	  || { echo "quiet-reset-bench: FAIL, logs in $(QUIET_RESET_DIR)/bench"; exit 1; }

# The patched bench on a copy whose RTL still resets QUIET_CYCLES to 512.
# The bench must fail, and the reset runs must fail on the quiet time and
# on the CONTROL read after presetn, not only on the boot read.
QUIET_RESET_BAD := $(QUIET_RESET_DIR)/bad

quiet-reset-bad: quiet-reset-sources
	rm -rf $(QUIET_RESET_BAD) && mkdir -p $(QUIET_RESET_BAD)
	cp -r $(QUIET_RESET_DIR)/src $(QUIET_RESET_BAD)/src
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $(QUIET_RESET_BAD)/src < eco/quiet_reset/rtl.patch
	@grep -q "QUIET_CYCLES_DEFAULT = 16'd512;" $(QUIET_RESET_BAD)/src/rtl/tse_pkg.sv \
	  || { echo "bad: FAIL the copy does not reset QUIET_CYCLES to 512"; exit 1; }
	$(call quiet_reset_runs,$(QUIET_RESET_BAD)/src,$(QUIET_RESET_BAD)/bench)
	@! grep -q " 0 failed$$" $(QUIET_RESET_BAD)/bench/summary.txt || { echo "bad: FAIL the bench passed the 512 copy"; exit 1; }
	@for run in reset_clk reset_both; do \
	  grep -m 1 "quiet time of 512 cycles after rst_n, expected the reset value 602" $(QUIET_RESET_BAD)/bench/$$run.log \
	    || { echo "bad: FAIL $$run did not fail on the quiet time"; exit 1; }; \
	done
	@for run in reset_clk reset_apb reset_both; do \
	  grep -m 1 "CONTROL read in the first pclk cycle after presetn gave 00000200" $(QUIET_RESET_BAD)/bench/$$run.log \
	    || { echo "bad: FAIL $$run did not fail on CONTROL after presetn"; exit 1; }; \
	done
	@echo "quiet-reset-bad: the bench failed the copy that resets QUIET_CYCLES to 512"
