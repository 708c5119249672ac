# Command lines of the mask-hold ECO on the released top

MASK_HOLD_RTL_DIR := $(MASK_HOLD_DIR)/src/rtl
MASK_HOLD_SIGNOFF := build/signoff-tse_top_mask_hold-full

.PHONY: mask-hold signoff-mask-hold

mask-hold: $(MASK_HOLD_DIR)/final.gds $(MASK_HOLD_DIR)/synth/synth.v
	@grep -E "^mask_hold: [0-9]+ cells added" $(MASK_HOLD_DIR)/mask_hold.log

# Synthesis of the patched RTL, which the ECO's netlist is proven against
.PRECIOUS: $(MASK_HOLD_DIR)/synth/synth.v
$(MASK_HOLD_DIR)/synth/synth.v: $(MASK_HOLD_DIR)/src/applied tools/synth.tcl constraints/tse_top.sdc
	@mkdir -p $(MASK_HOLD_DIR)/synth
	@echo "synthesis of the patched tse_top into $(MASK_HOLD_DIR)/synth"
	RTL_DIR=$(MASK_HOLD_RTL_DIR) $(GATESYN) --run-record $(MASK_HOLD_DIR)/synth/synth.run.json tools/synth.tcl \
	  tse_top $(MASK_HOLD_DIR)/synth constraints/tse_top.sdc $(BLACKBOXES_tse_top) 2>&1 | tee $(MASK_HOLD_DIR)/synth/synth.log
	@cat $(MASK_HOLD_DIR)/synth/summary.txt

# The ECO on the released top's final layout. It fails while any violation
# remains or any released cell has moved.
.PRECIOUS: $(MASK_HOLD_DIR)/final.def $(MASK_HOLD_DIR)/final.gds
$(MASK_HOLD_DIR)/final.def: build/tse_top/final.def flow/tse_top/mask_hold.tcl flow/eco_steps.tcl eco/mask_hold/rtl.patch \
    $(PARTITION_LEFS)
	@mkdir -p $(MASK_HOLD_DIR)
	@echo "mask-hold ECO on build/tse_top/final.odb"
	$(call pnr_env,top) BUILD_DIR=$(MASK_HOLD_DIR) START_DIR=build/tse_top $(LAYPNR) -exit flow/tse_top/mask_hold.tcl \
	  2>&1 | tee $(MASK_HOLD_DIR)/mask_hold.log
	@grep -q "^mask_hold: PASS" $(MASK_HOLD_DIR)/mask_hold.log
	@grep -q "^wrote $(MASK_HOLD_DIR)/final.spef" $(MASK_HOLD_DIR)/mask_hold.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(MASK_HOLD_DIR)/mask_hold.log || { echo "mask_hold: a constraint matches nothing"; exit 1; }

$(MASK_HOLD_DIR)/final.gds: $(MASK_HOLD_DIR)/final.def flow/stream_gds.py build/tse_cluster/final.gds build/tse_hub/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(TOP_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(MASK_HOLD_DIR)/stream.log

# Sign-off of the ECO's top: its whole sign-off run, flat timing with the
# released partitions' runs, and the own checks on its layout. The
# partitions' whole runs come from make signoff.
MASK_HOLD_CHECKS := build/checks-mask-hold
MASK_HOLD_PARTITION_RUNS := build/signoff-tse_cluster-full build/signoff-tse_hub-full
MASK_HOLD_OWN_CHECKS := own-scan_shift-top own-four_state_reset-top own-four_state_reset-top-netlist \
  own-layout_shares-top own-channels-top own-clock_tree-top

mask_hold_check_vars = CHECK_DIR=$(MASK_HOLD_CHECKS) FLAT_DIR=build/flat-mask-hold FLAT_RUN_tse_top=$(MASK_HOLD_SIGNOFF) \
  SCAN_NETLIST_top=$(MASK_HOLD_DIR)/final.v RESET_NETLIST_top=$(MASK_HOLD_DIR)/final.v \
  SHARES_DB_top=$(MASK_HOLD_DIR)/final.odb CHANNELS_DB=$(MASK_HOLD_DIR)/final.odb \
  RESET_RTL_DIR=$(MASK_HOLD_RTL_DIR) RESET_LOG_SUFFIX=

# Chain 23 gains the MASK_HOLD register, one more inversion
MASK_HOLD_CHAIN_23 := scan: chain 23: 472 flops, output true, clock pclk

signoff-mask-hold: mask-hold
	@for run in $(MASK_HOLD_PARTITION_RUNS); do \
	  test -f $$run/report.json || { echo "signoff-mask-hold: FAIL no partition run $$run (make signoff makes it)"; exit 1; }; \
	done
	@mkdir -p $(MASK_HOLD_CHECKS)
	@failed=""; \
	echo "signoff: tse_top_mask_hold"; \
	$(SIGNOFF) run signoff/tse_top_mask_hold.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(MASK_HOLD_SIGNOFF) \
	  || failed="$$failed tse_top_mask_hold"; \
	$(MAKE) --no-print-directory flat-timing $(mask_hold_check_vars) || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory -k $(MASK_HOLD_OWN_CHECKS) $(mask_hold_check_vars) > $(MASK_HOLD_CHECKS)/own-checks.log 2>&1 \
	  || failed="$$failed own-checks"; \
	grep -E "^(scan|reset|shares|channels|clocks): " $(MASK_HOLD_CHECKS)/own-checks.log; \
	grep -qF "$(MASK_HOLD_CHAIN_23)" $(MASK_HOLD_CHECKS)/own-checks.log || failed="$$failed chain-23"; \
	if [ -n "$$failed" ]; then echo "signoff-mask-hold: failed at$$failed"; exit 1; fi; \
	echo "signoff-mask-hold: the ECO's top and every own check passed"

# Picture of the new cells (red) among the M2 and M3 wires of the APB block
runs/tse_top_mask_hold_cells.png: $(MASK_HOLD_DIR)/final.gds flow/eco_picture.py
	$(PYTHON) flow/eco_picture.py $< $(MASK_HOLD_DIR)/final.def $@ "5 85 40 108" '^(eco_|u_apb\.mask_hold_q)'

# The ECO stage's repair and failure, each on a copy: a hold bound on the
# new register that delay cells can meet must be repaired, and one that
# they cannot must stop the stage
.PHONY: mask-hold-repair-test

mask-hold-repair-test: build/tse_top/final.def
	@for case in slow_hold hold_unmet; do \
	  folder=build/mask_hold-$$case; rm -rf $$folder; mkdir -p $$folder; \
	  echo "mask-hold-repair-test: $$case"; \
	  status=0; $(call pnr_env,top) BUILD_DIR=$$folder START_DIR=build/tse_top EXTRA_SDC=$(CASES_DIR)/mask_hold_$$case.sdc \
	    $(LAYPNR) -exit flow/tse_top/mask_hold.tcl > $$folder/mask_hold.log 2>&1 || status=$$?; \
	  echo $$status > $$folder/status; \
	  grep -E "^mask_hold: [0-9]+ cells|^eco: (routed|repair|final)|^Error" $$folder/mask_hold.log || true; \
	done
	@[ "$$(cat build/mask_hold-slow_hold/status)" = 0 ] && grep -q "^eco: repair round 1" build/mask_hold-slow_hold/mask_hold.log \
	  && grep -q "^mask_hold: PASS" build/mask_hold-slow_hold/mask_hold.log \
	  || { echo "mask-hold-repair-test: FAIL the reachable hold bound was not repaired"; exit 1; }
	@[ "$$(cat build/mask_hold-hold_unmet/status)" != 0 ] && grep -q "mask_hold: violations remain" build/mask_hold-hold_unmet/mask_hold.log \
	  || { echo "mask-hold-repair-test: FAIL the stage passed an unmet hold bound"; exit 1; }
	@echo "mask-hold-repair-test: PASS, repaired the reachable bound and stopped on the unmet one"
