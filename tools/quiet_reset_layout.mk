# Command lines of the quiet-reset ECO's layout: synthesis of the patched
# RTL, the metal-only ECO on the spare top, its GDS and picture

QUIET_RESET_DIR ?= build/quiet_reset
QUIET_RESET_RTL_DIR = $(QUIET_RESET_DIR)/src/rtl
QUIET_RESET_GRADE := 1ghz
QUIET_RESET_START := build/tse_top_1ghz_spare
QUIET_RESET_BLOCKS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare)
QUIET_RESET_BLOCK_LEFS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/route_views/tse_$(level).lef)
QUIET_RESET_BLOCK_GDS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/final.gds)

.PHONY: quiet-reset-layout quiet-reset-splice-bad

quiet-reset-layout: $(QUIET_RESET_DIR)/final.gds $(QUIET_RESET_DIR)/synth/synth.v runs/quiet_reset_spares.png
	@grep -E "^quiet_reset: [0-9]+ spares rewired|^quiet_reset: touched nets' wire" $(QUIET_RESET_DIR)/quiet_reset.log

# Synthesis of the patched RTL at the grade's clock, which the ECO's
# netlist is proven against
.PRECIOUS: $(QUIET_RESET_DIR)/synth/synth.v
$(QUIET_RESET_DIR)/synth/synth.v: $(QUIET_RESET_DIR)/src/applied tools/synth.tcl constraints/tse_top.sdc \
    flow/tse_top/grade_$(QUIET_RESET_GRADE).tcl
	@mkdir -p $(QUIET_RESET_DIR)/synth
	@echo "synthesis of the quiet-reset tse_top at the $(QUIET_RESET_GRADE) grade into $(QUIET_RESET_DIR)/synth"
	TSE_GRADE=$(QUIET_RESET_GRADE) RTL_DIR=$(QUIET_RESET_RTL_DIR) $(GATESYN) --run-record $(QUIET_RESET_DIR)/synth/synth.run.json \
	  tools/synth.tcl tse_top $(QUIET_RESET_DIR)/synth constraints/tse_top.sdc $(BLACKBOXES_tse_top) \
	  2>&1 | tee $(QUIET_RESET_DIR)/synth/synth.log
	@cat $(QUIET_RESET_DIR)/synth/summary.txt

# The ECO on the spare top's final layout, with the spare base's settings.
# The reset values come from the released package and the patched one. The
# stage fails unless only the touched nets differ from the start and the
# ECO adds no violation.
quiet_reset_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) TSE_GRADE=$(QUIET_RESET_GRADE) TSE_SPARE=1 \
  BUILD_DIR=$(QUIET_RESET_DIR) \
  START_DIR=$(QUIET_RESET_START) SDC_FILE=constraints/tse_top.sdc \
  CLUSTER_VIEWS=$(word 1,$(QUIET_RESET_BLOCKS))/route_views HUB_VIEWS=$(word 2,$(QUIET_RESET_BLOCKS))/route_views \
  PACKAGE_BEFORE=rtl/tse_pkg.sv PACKAGE_AFTER=$(QUIET_RESET_RTL_DIR)/tse_pkg.sv \
  BLOCK_LEFS="$(QUIET_RESET_BLOCK_LEFS)" PNR_COMMAND=$(LAYPNR) PYTHON=$(PYTHON)

QUIET_RESET_OUTPUTS := $(foreach kind,def odb v spef,$(QUIET_RESET_DIR)/final.$(kind))
.PRECIOUS: $(QUIET_RESET_OUTPUTS) $(QUIET_RESET_DIR)/final.gds

$(QUIET_RESET_OUTPUTS) &: $(QUIET_RESET_START)/final.def $(QUIET_RESET_START)/final.odb $(QUIET_RESET_START)/final.spef \
    flow/tse_top/quiet_reset.tcl flow/route_held.tcl flow/route_held_wires.tcl flow/splice_def.py flow/eco_steps.tcl \
    flow/tse_top/spare_$(QUIET_RESET_GRADE).tcl \
    rtl/tse_pkg.sv $(QUIET_RESET_DIR)/src/applied $(QUIET_RESET_BLOCK_LEFS)
	@mkdir -p $(QUIET_RESET_DIR)
	@echo "quiet-reset ECO on $(QUIET_RESET_START)/final.odb"
	$(quiet_reset_env) $(LAYPNR) -exit flow/tse_top/quiet_reset.tcl 2>&1 | tee $(QUIET_RESET_DIR)/quiet_reset.log
	@grep -q "^quiet_reset: PASS" $(QUIET_RESET_DIR)/quiet_reset.log
	@grep -q "^splice_def: PASS" $(QUIET_RESET_DIR)/quiet_reset.log
	@grep -q "^wrote $(QUIET_RESET_DIR)/final.spef" $(QUIET_RESET_DIR)/quiet_reset.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(QUIET_RESET_DIR)/quiet_reset.log \
	  || { echo "quiet_reset: a constraint matches nothing"; exit 1; }
	@listed=$$(grep '^except = ' signoff/tse_top_1ghz_quiet.toml | tr -d '[]",' | cut -d= -f2 | tr ' ' '\n' | grep . | sort); \
	  touched=$$(sort $(QUIET_RESET_DIR)/touched.nets); \
	  goal=$$(grep -A2 'figure = "nets_rerouted"' signoff/tse_top_1ghz_quiet.toml | grep -o 'max = [0-9]*' | cut -d' ' -f3); \
	  [ "$$listed" = "$$touched" ] && [ "$$goal" = "$$(echo "$$touched" | wc -l)" ] \
	  || { echo "quiet_reset: FAIL signoff/tse_top_1ghz_quiet.toml names other nets than the $$(echo "$$touched" | wc -l) touched"; exit 1; }
	@echo "quiet_reset: the configuration names the $$(wc -l < $(QUIET_RESET_DIR)/touched.nets) touched nets"

$(QUIET_RESET_DIR)/final.gds: $(QUIET_RESET_DIR)/final.def flow/stream_gds.py $(QUIET_RESET_BLOCK_GDS)
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS) $(QUIET_RESET_BLOCK_LEFS)" \
	  CELL_GDS="$(KIT_GDS) $(QUIET_RESET_BLOCK_GDS)" ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py \
	  2>&1 | tee $(QUIET_RESET_DIR)/stream.log

# Picture of the rewired spares (red) among the M2 to M4 wires around them
runs/quiet_reset_spares.png: $(QUIET_RESET_DIR)/final.gds flow/eco_picture.py
	SHOW_LAYERS="20 30 40" $(PYTHON) flow/eco_picture.py $< $(QUIET_RESET_DIR)/final.def $@ \
	  "$$(cat $(QUIET_RESET_DIR)/picture_window.txt)" "^($$(paste -sd'|' $(QUIET_RESET_DIR)/spares.txt))$$"

# The comparison that guards the ECO must fail on a copy of its final DEF
# in which one net that the ECO did not touch has a wire moved by one unit
quiet-reset-splice-bad: $(QUIET_RESET_DIR)/final.def
	@mkdir -p $(QUIET_RESET_DIR)/splice_bad
	awk -v touched="$$(paste -sd' ' $(QUIET_RESET_DIR)/touched.nets)" ' \
	  BEGIN { split(touched, names, " "); for (i in names) skip[names[i]] = 1 } \
	  /^    - / { name = $$2 } \
	  !done && name != "" && !(name in skip) && /\+ ROUTED M[0-9]+ \( [0-9]+ / { \
	    match($$0, /\( [0-9]+ /); value = substr($$0, RSTART + 2, RLENGTH - 3); \
	    $$0 = substr($$0, 1, RSTART + 1) (value + 1) substr($$0, RSTART + RLENGTH - 1); done = 1; \
	    print "quiet-reset-splice-bad: moved a wire of " name > "/dev/stderr" } \
	  { print }' $< > $(QUIET_RESET_DIR)/splice_bad/final.def
	@if $(PYTHON) flow/splice_def.py compare $(QUIET_RESET_START)/final.def $(QUIET_RESET_DIR)/splice_bad/final.def \
	    $(QUIET_RESET_DIR)/touched.nets; then echo "quiet-reset-splice-bad: FAIL the moved wire passed"; exit 1; fi
	@echo "quiet-reset-splice-bad: PASS, the moved wire was found"

# Masks that the ECO changed, against the spare top. Only V1, M2, V2, M3, V3
# and M4 may change.
$(QUIET_RESET_DIR)/changed_masks.txt: $(QUIET_RESET_DIR)/final.gds $(QUIET_RESET_START)/final.gds flow/compare_masks.py
	$(PYTHON) flow/compare_masks.py compare $(QUIET_RESET_START)/final.gds $< $@.partial \
	  > $(QUIET_RESET_DIR)/compare_masks.log 2>&1 || { cat $(QUIET_RESET_DIR)/compare_masks.log; rm -f $@.partial; exit 1; }
	@grep "^masks:" $(QUIET_RESET_DIR)/compare_masks.log
	@mv $@.partial $@

# Sign-off of the ECO's top: its whole sign-off run, flat timing with the
# spare partitions' runs, the own checks on its layout and the mask list.
# The partitions' whole runs come from make signoff-1ghz-spare.
QUIET_RESET_SIGNOFF := build/signoff-tse_top_1ghz_quiet-full
QUIET_RESET_CHECKS := build/checks-quiet-reset
QUIET_RESET_PARTITION_RUNS := $(foreach level,cluster hub,build/signoff-tse_$(level)_1ghz_spare-full)
QUIET_RESET_OWN_CHECKS := own-scan_shift-top own-four_state_reset-top own-four_state_reset-top-netlist \
  own-layout_shares-top own-channels-top own-clock_tree-top

quiet_reset_check_vars = TSE_GRADE=$(QUIET_RESET_GRADE) CHECK_DIR=$(QUIET_RESET_CHECKS) FLAT_DIR=build/flat-quiet-reset \
  FLAT_RUN_tse_top=$(QUIET_RESET_SIGNOFF) \
  $(foreach level,cluster hub,FLAT_RUN_tse_$(level)=build/signoff-tse_$(level)_1ghz_spare-full \
    SCAN_NETLIST_$(level)=build/tse_$(level)_1ghz_spare/final.v RESET_NETLIST_$(level)=build/tse_$(level)_1ghz_spare/final.v) \
  SCAN_NETLIST_top=$(QUIET_RESET_DIR)/final.v RESET_NETLIST_top=$(QUIET_RESET_DIR)/final.v \
  SCAN_BLOCKS_top="$(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/final.v)" \
  SHARES_DB_top=$(QUIET_RESET_DIR)/final.odb SHARES_BLOCK_LEFS_top="$(QUIET_RESET_BLOCK_LEFS)" \
  CHANNELS_DB=$(QUIET_RESET_DIR)/final.odb RESET_RTL_DIR=$(QUIET_RESET_DIR)/src/rtl RESET_LOG_SUFFIX=

.PHONY: signoff-quiet-reset flat-timing-quiet-reset own-checks-quiet-reset

signoff-quiet-reset: quiet-reset-sources
	@for run in $(QUIET_RESET_PARTITION_RUNS); do \
	  test -f $$run/report.json || { echo "signoff-quiet-reset: FAIL no partition run $$run (make signoff-1ghz-spare makes it)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory quiet-reset-layout $(QUIET_RESET_DIR)/changed_masks.txt
	@mkdir -p $(QUIET_RESET_CHECKS)
	@failed=""; \
	echo "signoff: tse_top_1ghz_quiet"; \
	$(SIGNOFF) run signoff/tse_top_1ghz_quiet.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(QUIET_RESET_SIGNOFF) \
	  || failed="$$failed tse_top_1ghz_quiet"; \
	$(MAKE) --no-print-directory flat-timing-quiet-reset || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory own-checks-quiet-reset || failed="$$failed own-checks"; \
	echo "signoff-quiet-reset: changed masks $$(paste -sd' ' $(QUIET_RESET_DIR)/changed_masks.txt)"; \
	if [ -n "$$failed" ]; then echo "signoff-quiet-reset: failed at$$failed"; exit 1; fi; \
	echo "signoff-quiet-reset: the ECO's top and every own check passed"

flat-timing-quiet-reset:
	$(MAKE) --no-print-directory flat-timing $(quiet_reset_check_vars)

own-checks-quiet-reset:
	@mkdir -p $(QUIET_RESET_CHECKS)
	$(MAKE) --no-print-directory -k $(QUIET_RESET_OWN_CHECKS) $(quiet_reset_check_vars) > $(QUIET_RESET_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks): " $(QUIET_RESET_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-quiet-reset: PASS" || { echo "own-checks-quiet-reset: FAIL, see $(QUIET_RESET_CHECKS)/own-checks.log"; exit 1; }
