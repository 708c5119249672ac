# Command lines of releases 1.1.2 and 1.5.2: the hub of each line laid out
# again from its copy with the flit-mask and bank-wait patches, with the
# settings of the flit-mask hubs, the released tops streamed with the new
# hub, and the sign-off of every level of both lines

BANK_WAIT_SRC := build/bank_wait/src
BANK_WAIT_ROW_SRC := build/bank_wait_row/src
BW_HUB := build/tse_hub_bank_wait
BW_ROW_HUB := build/tse_hub_row_bank_wait
BW_TOP := build/tse_top_bank_wait
BW_ROW_TOP := build/tse_top_row_bank_wait

.PRECIOUS: $(BW_HUB)/% $(BW_ROW_HUB)/% $(BW_TOP)/% $(BW_ROW_TOP)/%
.PHONY: route-hub-bank-wait route-hub-row-bank-wait bank-wait-layouts

# Each hub with the settings of its line, in its own folder
bw_hub_env = $(call pnr_env,hub) TSE_FLIT_MASK=1 TSE_BANK_WAIT=1 BUILD_DIR=$(BW_HUB) NETLIST=$(BW_HUB)/synth.v
bw_row_hub_env = $(call row_env,hub) TSE_FLIT_MASK=1 BUILD_DIR=$(BW_ROW_HUB) NETLIST=$(BW_ROW_HUB)/synth.v

# Synthesis of each patched copy
$(BW_HUB)/synth.v: tools/synth.tcl constraints/tse_hub.sdc $(BANK_WAIT_DIR)/rtl.sum
	@mkdir -p $(@D)
	@echo "synthesis of the mended tse_hub of release 1.1.2 into $(@D)"
	RTL_DIR=$(BANK_WAIT_SRC)/rtl $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl \
	  tse_hub $(@D) constraints/tse_hub.sdc 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

$(BW_ROW_HUB)/synth.v: tools/synth.tcl constraints/tse_hub.sdc flow/tse_hub/grade_$(GRADE).tcl $(BANK_WAIT_ROW_DIR)/rtl.sum
	@mkdir -p $(@D)
	@echo "synthesis of the mended tse_hub of release 1.5.2 into $(@D)"
	TSE_GRADE=$(GRADE) RTL_DIR=$(BANK_WAIT_ROW_SRC)/rtl $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl \
	  tse_hub $(@D) constraints/tse_hub.sdc 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

# One stage of a hub: env, folder, log name, script, database written
define bw_stage
	@echo "$(3) of the mended tse_hub in $(2)"
	$(1) $(LAYPNR) -exit flow/tse_hub/$(4).tcl 2>&1 | tee $(2)/$(3).log
	@grep -q "^wrote $(2)/$(5).odb" $(2)/$(3).log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(2)/$(3).log \
	  || { echo "$(3): a constraint matches nothing"; exit 1; }
endef

# Stages of the 850 MHz hub, as release 1.0's
$(BW_HUB)/floorplan.def: $(BW_HUB)/synth.v constraints/tse_hub.sdc flow/tse_hub/setup.tcl flow/tse_hub/floorplan.tcl \
    flow/tse_hub/flit_mask.tcl $(FLOW_LIB) build/tse_cluster/floorplan.def
	$(call bw_stage,$(bw_hub_env),$(BW_HUB),floorplan,floorplan,floorplan)

$(BW_HUB)/place.def: $(BW_HUB)/floorplan.def flow/tse_hub/place.tcl
	$(call bw_stage,$(bw_hub_env),$(BW_HUB),place,place,place)

$(BW_HUB)/cts.def: $(BW_HUB)/place.def flow/tse_hub/clock.tcl
	$(call bw_stage,$(bw_hub_env),$(BW_HUB),cts,clock,cts)

$(BW_HUB)/route.def: $(BW_HUB)/cts.def flow/tse_hub/route.tcl
	$(call bw_stage,$(bw_hub_env),$(BW_HUB),route,route,route)

$(BW_HUB)/final.def: $(BW_HUB)/route.def flow/tse_hub/eco.tcl flow/eco_steps.tcl
	$(call bw_stage,$(bw_hub_env),$(BW_HUB),eco,eco,final)
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# Stages of the row-slot hub, as release 1.5's
BW_ROW_SETTINGS := $(call ROW_SETTINGS,hub)

$(BW_ROW_HUB)/floorplan.def: $(BW_ROW_HUB)/synth.v constraints/tse_hub.sdc flow/tse_hub/floorplan.tcl $(FLOW_LIB) \
    $(BW_ROW_SETTINGS) build/tse_cluster_row/floorplan.def
	$(call bw_stage,$(bw_row_hub_env),$(BW_ROW_HUB),floorplan,floorplan,floorplan)
	@grep "^spare: [0-9]* spare_ cells after" $(@D)/floorplan.log

$(BW_ROW_HUB)/place.def: $(BW_ROW_HUB)/floorplan.def flow/tse_hub/place.tcl $(BW_ROW_SETTINGS)
	$(call bw_stage,$(bw_row_hub_env),$(BW_ROW_HUB),place,place,place)
	@grep "^spare: [0-9]* spare_ cells after" $(@D)/place.log

$(BW_ROW_HUB)/cts.def: $(BW_ROW_HUB)/place.def flow/tse_hub/clock.tcl $(BW_ROW_SETTINGS)
	$(call bw_stage,$(bw_row_hub_env),$(BW_ROW_HUB),cts,clock,cts)
	@grep "^spare: [0-9]* spare_ cells after" $(@D)/cts.log
	@grep "^clock: all [0-9]* macro clock pins on their gates" $(@D)/cts.log

$(BW_ROW_HUB)/route.def: $(BW_ROW_HUB)/cts.def flow/tse_hub/route.tcl $(BW_ROW_SETTINGS)
	$(call bw_stage,$(bw_row_hub_env),$(BW_ROW_HUB),route,route,route)
	@grep "^spare: [0-9]* spare_ cells after" $(@D)/route.log

$(BW_ROW_HUB)/final.def: $(BW_ROW_HUB)/route.def flow/tse_hub/eco.tcl flow/eco_steps.tcl flow/tse_hub/flit_mask.tcl \
    $(BW_ROW_SETTINGS)
	$(call bw_stage,$(bw_row_hub_env),$(BW_ROW_HUB),eco,eco,final)
	@grep "^spare: [0-9]* spare_ cells after" $(@D)/eco.log
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# GDS of each hub
$(BW_HUB)/final.gds $(BW_ROW_HUB)/final.gds: %/final.gds: %/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

# Views of each hub, one session a corner
define bw_views_rule
$(2)/route_views/tse_hub.lef $(foreach corner,$(VIEW_CORNERS),$(2)/route_views/tse_hub_$(corner).lib) &: \
    $(2)/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of the mended tse_hub in $(2) at $$$$corner"; \
	  $($(1)) LEVEL=tse_hub CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > $(2)/route_views_$$$$corner.log 2>&1 || { tail -20 $(2)/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" $(2)/route_views_$$$$corner.log; \
	done
endef
$(eval $(call bw_views_rule,bw_hub_env,$(BW_HUB)))
$(eval $(call bw_views_rule,bw_row_hub_env,$(BW_ROW_HUB)))

# The released tops are not laid out again. Their final files are copied
# and streamed with the new hub, which must keep the released hub's
# abstract, or the top's wiring would no longer meet its pins.
define bw_top_gds_rule
$(1)/final.gds: $(2)/final.def flow/stream_gds.py $(3)/final.gds $(4)/final.gds $(4)/route_views/tse_hub.lef \
    $(3)/route_views/tse_cluster.lef $(5)/route_views/tse_hub.lef
	@mkdir -p $(1)
	@cmp $(5)/route_views/tse_hub.lef $(4)/route_views/tse_hub.lef \
	  || { echo "bank-wait: FAIL the new hub's abstract differs from the released hub's"; exit 1; }
	for kind in odb def v spef; do cp $(2)/final.$$$$kind $(1)/final.$$$$kind; done
	DEF=$(1)/final.def GDS=$$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(KIT_LEFS) $(3)/route_views/tse_cluster.lef $(4)/route_views/tse_hub.lef" \
	  CELL_GDS="$(KIT_GDS) $(3)/final.gds $(4)/final.gds" ALLOW_EMPTY='^fakeregfile_128x64$$$$' \
	  $(PYTHON) flow/stream_gds.py 2>&1 | tee $(1)/stream.log
endef
$(eval $(call bw_top_gds_rule,$(BW_TOP),$(MASK_HOLD_DIR),build/tse_cluster,$(BW_HUB),build/tse_hub))
$(eval $(call bw_top_gds_rule,$(BW_ROW_TOP),build/tse_top_row,build/tse_cluster_row,$(BW_ROW_HUB),build/tse_hub_row))

route-hub-bank-wait: $(BW_HUB)/final.gds $(BW_HUB)/route_views/tse_hub.lef
route-hub-row-bank-wait: $(BW_ROW_HUB)/final.gds $(BW_ROW_HUB)/route_views/tse_hub.lef

# Both lines to GDS: the released layouts first, then the new hubs and the tops
bank-wait-layouts: bank-wait-sources
	$(MAKE) --no-print-directory route-cluster route-hub route-views-cluster route-views-hub
	$(MAKE) --no-print-directory mask-hold row-layouts
	$(MAKE) --no-print-directory route-hub-bank-wait route-hub-row-bank-wait
	$(MAKE) --no-print-directory $(BW_TOP)/final.gds $(BW_ROW_TOP)/final.gds

# Sign-off of a line: each level's whole run in turn, then flat timing in
# both modes at SS and FF and the own checks on its layouts. Every step
# runs; any failure fails. The clusters are the released layouts, signed off
# again under the constraints that time scan_en in shift mode.
BW_CHECKS := build/checks-bank-wait
BW_ROW_CHECKS := build/checks-row-bank-wait
SIGNOFF_FLAGS_FM ?= $(SIGNOFF_FLAGS)

bw_check_vars = CHECK_DIR=$(BW_CHECKS) FLAT_DIR=build/flat-bank-wait \
  FLAT_RUN_tse_cluster=build/signoff-tse_cluster-full FLAT_RUN_tse_hub=build/signoff-tse_hub_bank_wait-full \
  FLAT_RUN_tse_top=build/signoff-tse_top_bank_wait-full \
  SCAN_NETLIST_hub=$(BW_HUB)/final.v SCAN_NETLIST_top=$(BW_TOP)/final.v \
  SCAN_BLOCKS_top="build/tse_cluster/final.v $(BW_HUB)/final.v" \
  RESET_NETLIST_hub=$(BW_HUB)/final.v RESET_NETLIST_top=$(BW_TOP)/final.v \
  SHARES_DB_hub=$(BW_HUB)/final.odb SHARES_DB_top=$(BW_TOP)/final.odb CHANNELS_DB=$(BW_TOP)/final.odb \
  SHARES_BLOCK_LEFS_top="build/tse_cluster/route_views/tse_cluster.lef $(BW_HUB)/route_views/tse_hub.lef" \
  RESET_RTL_DIR=$(BANK_WAIT_SRC)/rtl RESET_LOG_SUFFIX=
BW_OWN_CHECKS := own-scan_shift-hub own-scan_shift-top own-four_state_reset-top own-four_state_reset-hub \
  own-four_state_reset-top-netlist own-layout_shares-hub own-layout_shares-top own-channels-top own-clock_tree-top \
  check-floorplan-hub-bank-wait

bw_row_check_vars = TSE_GRADE=$(GRADE) CHECK_DIR=$(BW_ROW_CHECKS) FLAT_DIR=build/flat-row-bank-wait \
  FLAT_RUN_tse_cluster=build/signoff-tse_cluster_row-full FLAT_RUN_tse_hub=build/signoff-tse_hub_row_bank_wait-full \
  FLAT_RUN_tse_top=build/signoff-tse_top_row_bank_wait-full \
  SCAN_NETLIST_cluster=build/tse_cluster_row/final.v SCAN_NETLIST_hub=$(BW_ROW_HUB)/final.v \
  SCAN_NETLIST_top=$(BW_ROW_TOP)/final.v SCAN_BLOCKS_top="build/tse_cluster_row/final.v $(BW_ROW_HUB)/final.v" \
  RESET_NETLIST_cluster=build/tse_cluster_row/final.v RESET_NETLIST_hub=$(BW_ROW_HUB)/final.v \
  RESET_NETLIST_top=$(BW_ROW_TOP)/final.v SHARES_DB_cluster=build/tse_cluster_row/final.odb \
  SHARES_DB_hub=$(BW_ROW_HUB)/final.odb SHARES_DB_top=$(BW_ROW_TOP)/final.odb \
  SHARES_BLOCK_LEFS_top="build/tse_cluster_row/route_views/tse_cluster.lef $(BW_ROW_HUB)/route_views/tse_hub.lef" \
  RESET_RTL_DIR=$(BANK_WAIT_ROW_SRC)/rtl RESET_LOG_SUFFIX= RESET_GATED_SRAM_CLOCKS=1 \
  CLOCK_SKEW_LIMIT=$(LP_SKEW_LIMIT) CLOCK_MACRO_PINS=$(LP_MACRO_CLOCK_PINS)
BW_ROW_OWN_CHECKS := own-scan_shift-hub own-scan_shift-top own-four_state_reset-top own-four_state_reset-hub \
  own-four_state_reset-top-netlist own-layout_shares-hub own-layout_shares-top own-clock_tree-top \
  check-floorplan-hub-row-bank-wait check-macro-clocks-hub-row-bank-wait

.PHONY: signoff-bank-wait signoff-row-bank-wait flat-timing-bank-wait flat-timing-row-bank-wait \
  own-checks-bank-wait own-checks-row-bank-wait check-floorplan-hub-bank-wait check-floorplan-hub-row-bank-wait \
  check-macro-clocks-hub-row-bank-wait

# Floorplan and scan rules of the new hubs, and their SRAM clock gates
check-floorplan-hub-bank-wait:
	@mkdir -p $(BW_CHECKS)
	@test -f $(BW_HUB)/final.def || { echo "check: FAIL no layout $(BW_HUB)/final.def"; exit 1; }
	$(bw_hub_env) LEVEL=tse_hub CHECK_DEF=$(BW_HUB)/final.def CHECK_STAGE=route $(LAYPNR) -exit flow/check_floorplan.tcl \
	  2>&1 | tee $(BW_CHECKS)/check_floorplan-hub.log
	@grep -q "^check: PASS" $(BW_CHECKS)/check_floorplan-hub.log

check-floorplan-hub-row-bank-wait:
	@mkdir -p $(BW_ROW_CHECKS)
	@test -f $(BW_ROW_HUB)/final.odb || { echo "check: FAIL no layout $(BW_ROW_HUB)/final.odb"; exit 1; }
	$(bw_row_hub_env) $(row_check_views) LEVEL=tse_hub CHECK_DEF=$(BW_ROW_HUB)/final.odb CHECK_STAGE=route \
	  $(LAYPNR) -exit flow/check_floorplan.tcl 2>&1 | tee $(BW_ROW_CHECKS)/check_floorplan-hub.log
	@grep -q "^check: PASS" $(BW_ROW_CHECKS)/check_floorplan-hub.log

check-macro-clocks-hub-row-bank-wait:
	@mkdir -p $(BW_ROW_CHECKS)
	$(bw_row_hub_env) LEVEL=tse_hub CHECK_DB=$(BW_ROW_HUB)/final.odb $(LAYPNR) -exit flow/check_macro_clocks.tcl \
	  2>&1 | tee $(BW_ROW_CHECKS)/check_macro_clocks-hub.log
	@grep -q "^macro clocks: PASS" $(BW_ROW_CHECKS)/check_macro_clocks-hub.log

flat-timing-bank-wait:
	$(MAKE) --no-print-directory flat-timing $(bw_check_vars)

flat-timing-row-bank-wait:
	$(MAKE) --no-print-directory flat-timing $(bw_row_check_vars)

own-checks-bank-wait:
	@mkdir -p $(BW_CHECKS)
	$(MAKE) --no-print-directory -k $(BW_OWN_CHECKS) $(bw_check_vars) > $(BW_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks|check): " $(BW_CHECKS)/own-checks.log; \
	grep -qF "$(MASK_HOLD_CHAIN_23)" $(BW_CHECKS)/own-checks.log || { echo "own-checks-bank-wait: FAIL chain 23"; status=1; }; \
	[ $$status -eq 0 ] && echo "own-checks-bank-wait: PASS" || { echo "own-checks-bank-wait: FAIL, see $(BW_CHECKS)/own-checks.log"; exit 1; }

own-checks-row-bank-wait:
	@mkdir -p $(BW_ROW_CHECKS)
	$(MAKE) --no-print-directory -k $(BW_ROW_OWN_CHECKS) $(bw_row_check_vars) > $(BW_ROW_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks|macro clocks|check): " $(BW_ROW_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-row-bank-wait: PASS" || { echo "own-checks-row-bank-wait: FAIL, see $(BW_ROW_CHECKS)/own-checks.log"; exit 1; }

# One line's whole runs: cluster, hub and top, then flat timing and own checks
define bw_signoff
	@failed=""; \
	for config in $(1); do \
	  echo "signoff: $$config"; \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_FM) --out build/signoff-$$config-full \
	    || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory $(2) || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory $(3) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "$(4): failed at$$failed"; exit 1; fi; \
	echo "$(4): every level and every own check passed"
endef

signoff-bank-wait: bank-wait-layouts
	$(call bw_signoff,tse_cluster tse_hub_bank_wait tse_top_bank_wait,flat-timing-bank-wait,own-checks-bank-wait,signoff-bank-wait)

signoff-row-bank-wait: bank-wait-layouts
	$(call bw_signoff,tse_cluster_row tse_hub_row_bank_wait tse_top_row_bank_wait,flat-timing-row-bank-wait,own-checks-row-bank-wait,signoff-row-bank-wait)

# Hand-off sets of releases 1.1.2 and 1.5.2: the released clusters, the new
# hub and the released top with the new hub in its GDS
.PHONY: handoff-1.1.2 handoff-1.5.2

handoff-1.1.2: $(BW_TOP)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff-1.1.2 HANDOFF_TOP_ROUTED=$(BW_TOP) \
	  HANDOFF_HUB_ROUTED=$(BW_HUB) HANDOFF_ECO_SOURCES=eco
	$(HANDOFF_PYTHON) checks/scan_chains.py $(BW_TOP)/final.v --block build/tse_cluster/final.v --block $(BW_HUB)/final.v \
	  > build/handoff-1.1.2/logs/tse_top_scan_chains.log
	@grep -E "^scan: (chain 2[0-3]:|[0-9]+ scan flops)" build/handoff-1.1.2/logs/tse_top_scan_chains.log
	@grep -qF "$(MASK_HOLD_CHAIN_23)" build/handoff-1.1.2/logs/tse_top_scan_chains.log \
	  || { echo "handoff-1.1.2: FAIL chain 23 is not \"$(MASK_HOLD_CHAIN_23)\""; exit 1; }
	@echo "handoff-1.1.2: release 1.1's top and cluster with the mended hub under build/handoff-1.1.2"

handoff-1.5.2: $(BW_ROW_TOP)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff-1.5.2 HANDOFF_TOP_ROUTED=$(BW_ROW_TOP) \
	  HANDOFF_HUB_ROUTED=$(BW_ROW_HUB) HANDOFF_SUFFIX=_row HANDOFF_GRADE_ENV="TSE_GRADE=$(GRADE) TSE_ROW=1" \
	  HANDOFF_ECO_SOURCES=eco HANDOFF_SPARES=1
	$(HANDOFF_PYTHON) checks/scan_chains.py $(BW_ROW_TOP)/final.v --block build/tse_cluster_row/final.v \
	  --block $(BW_ROW_HUB)/final.v > build/handoff-1.5.2/logs/tse_top_scan_chains.log
	@grep -E "^scan: ([0-9]+ scan flops|.*spare)" build/handoff-1.5.2/logs/tse_top_scan_chains.log
	@for level in $(LEVELS); do \
	  for table in pins spares; do \
	    [ -s build/handoff-1.5.2/tse_$$level/tse_$${level}_$$table.csv ] || { echo "handoff-1.5.2: FAIL no $$table table of tse_$$level"; exit 1; }; \
	  done; \
	done
	@echo "handoff-1.5.2: release 1.5's top and cluster with the mended hub under build/handoff-1.5.2"

# Checks of both lines in CI: lock and design of the four new
# configurations, every bench run on both patched copies, the bank-wait
# plays failing on both copies without the bank-wait RTL patch, and the
# held-entry passes failing on the flit-mask copies without theirs
BW_CONFIGS := tse_hub_bank_wait tse_top_bank_wait tse_hub_row_bank_wait tse_top_row_bank_wait

.PHONY: design-bank-wait $(addprefix design-,$(BW_CONFIGS)) ci-bank-wait

design-bank-wait: bank-wait-sources
	$(MAKE) --no-print-directory -j 4 $(addprefix design-,$(BW_CONFIGS))

$(addprefix design-,$(BW_CONFIGS)): design-%:
	@echo "check: $* (lock,design)"
	@$(SIGNOFF) run signoff/$*.toml --only lock,design -j 2 --out build/signoff-$*-design \
	  > build/signoff-$*-design.log 2>&1 || { cat build/signoff-$*-design.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-$*-design.log

ci-bank-wait: design-bank-wait
	$(MAKE) --no-print-directory bank-wait-bench
	$(MAKE) --no-print-directory bank-wait-bad
	$(MAKE) --no-print-directory flit-mask-bad

# Pictures of the new hubs' final layouts
runs/tse_hub_bank_wait_route.png runs/tse_hub_row_bank_wait_route.png: runs/%_route.png: build/%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"
