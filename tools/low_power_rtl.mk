# Command lines of the low-power revision's sources and bench

LOW_POWER_DIR := build/low_power
LOW_POWER_PATCHES := eco/low_power/rtl.patch $(wildcard eco/low_power/bench.patch)
LOW_POWER_DESIGN := designs/tse_top_1ghz_lp.json
LOW_POWER_JOBS := 4

.PHONY: low-power-sources low-power-bench

# Copy the released RTL and bench, then apply the mask-hold, quiet-reset
# and low-power patches in that order. The SRAM wrapper's x5 clock gate
# needs its model in this copy's file list only.
low-power-sources: $(LOW_POWER_DIR)/src/applied

$(LOW_POWER_DIR)/src/applied: $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(LOW_POWER_PATCHES) \
                              $(RTL_FILES) $(wildcard tb/*) sim/ICGx5_ASAP7_75t_R.sv
	rm -rf $(LOW_POWER_DIR)/src && mkdir -p $(LOW_POWER_DIR)/src
	cp -r rtl tb $(LOW_POWER_DIR)/src/
	@for patch in $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(LOW_POWER_PATCHES); do \
	  echo "low-power: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LOW_POWER_DIR)/src < $$patch || exit 1; \
	done
	sed -i 's|^sim/ICGx1_ASAP7_75t_R.sv$$|&\nsim/ICGx5_ASAP7_75t_R.sv|' $(LOW_POWER_DIR)/src/tb/tse_tb.f
	@grep -qx "sim/ICGx5_ASAP7_75t_R.sv" $(LOW_POWER_DIR)/src/tb/tse_tb.f \
	  || { echo "low-power: FAIL no ICGx5 model in the bench file list"; exit 1; }
	touch $@

# Run every bench run of the design on the patched copy, with the runs
# and their plusargs taken from LOW_POWER_DESIGN.
low-power-bench: QUIET_RESET_DESIGN := $(LOW_POWER_DESIGN)
low-power-bench: QUIET_RESET_JOBS := $(LOW_POWER_JOBS)
low-power-bench: low-power-sources
	$(call quiet_reset_runs,$(LOW_POWER_DIR)/src,$(LOW_POWER_DIR)/bench)
	@[ "$$(wc -l < $(LOW_POWER_DIR)/bench/runs.txt)" -eq 12 ] \
	  || { echo "low-power-bench: FAIL expected 12 runs in $(LOW_POWER_DESIGN)"; exit 1; }
	@grep -q "^bench: 12 passed, 0 failed$$" $(LOW_POWER_DIR)/bench/summary.txt \
	  || { echo "low-power-bench: FAIL, logs in $(LOW_POWER_DIR)/bench"; exit 1; }
