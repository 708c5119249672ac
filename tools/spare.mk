# Command lines of the 1.0 GHz grade's spare base: every level through the
# grade's stages with the spare stage added, into build/tse_LEVEL_1ghz_spare

SPARE_DIR = build/tse_$(1)_1ghz_spare
QUIET_RESET_DIR ?= build/quiet_reset

.PHONY: $(foreach level,$(LEVELS),place-$(level)-1ghz-spare route-$(level)-1ghz-spare) spare-layouts
.PRECIOUS: build/tse_%_1ghz_spare/synth.v build/tse_%_1ghz_spare/floorplan.def build/tse_%_1ghz_spare/place.def \
  build/tse_%_1ghz_spare/cts.def build/tse_%_1ghz_spare/route.def build/tse_%_1ghz_spare/final.def \
  build/tse_%_1ghz_spare/final.gds

spare_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) TSE_GRADE=$(GRADE) TSE_SPARE=1 \
  BUILD_DIR=$(call SPARE_DIR,$(1)) NETLIST=$(call SPARE_DIR,$(1))/synth.v SDC_FILE=constraints/tse_$(1).sdc \
  CLUSTER_DEF=$(call SPARE_DIR,cluster)/floorplan.def \
  CLUSTER_VIEWS=$(call SPARE_DIR,cluster)/route_views HUB_VIEWS=$(call SPARE_DIR,hub)/route_views

# The spare base is synthesized exactly as the grade, so it takes the
# grade's netlist
build/tse_%_1ghz_spare/synth.v: build/tse_%_1ghz/synth.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(<D)/summary.txt $(@D)/summary.txt

define spare_stage
	@echo "$(2) of tse_$(1), spare base of the $(GRADE) grade"
	$(call spare_env,$(1)) $(LAYPNR) -exit flow/tse_$(1)/$(3).tcl 2>&1 | tee $(call SPARE_DIR,$(1))/$(2).log
	@grep -q "^wrote $(call SPARE_DIR,$(1))/$(4).odb" $(call SPARE_DIR,$(1))/$(2).log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(call SPARE_DIR,$(1))/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	@grep "^spare: [0-9]* spare_ cells after" $(call SPARE_DIR,$(1))/$(2).log
endef

SPARE_SETTINGS = $(call GRADE_SETTINGS,$(1)) flow/tse_$(1)/spare_$(GRADE).tcl flow/lib/spare.tcl flow/spare_stage.tcl
SPARE_FLOORPLAN_INPUTS_cluster :=
SPARE_FLOORPLAN_INPUTS_hub := build/tse_cluster_1ghz_spare/floorplan.def
SPARE_FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/route_views/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)_1ghz_spare/route_views/tse_$(level)_$(corner).lib))

build/tse_%_1ghz_spare/floorplan.def: build/tse_%_1ghz_spare/synth.v constraints/tse_%.sdc flow/tse_%/floorplan.tcl \
    $$(call SPARE_SETTINGS,$$*) $$(SPARE_FLOORPLAN_INPUTS_$$*)
	$(call spare_stage,$*,floorplan,floorplan,floorplan)

build/tse_%_1ghz_spare/place.def: build/tse_%_1ghz_spare/floorplan.def flow/tse_%/place.tcl $$(call SPARE_SETTINGS,$$*)
	$(call spare_stage,$*,place,place,place)

build/tse_%_1ghz_spare/cts.def: build/tse_%_1ghz_spare/place.def flow/tse_%/clock.tcl $$(call SPARE_SETTINGS,$$*)
	$(call spare_stage,$*,cts,clock,cts)

build/tse_%_1ghz_spare/route.def: build/tse_%_1ghz_spare/cts.def flow/tse_%/route.tcl $$(call SPARE_SETTINGS,$$*)
	$(call spare_stage,$*,route,route,route)

build/tse_%_1ghz_spare/final.def: build/tse_%_1ghz_spare/route.def flow/tse_%/eco.tcl flow/eco_steps.tcl $$(call SPARE_SETTINGS,$$*)
	$(call spare_stage,$*,eco,eco,final)
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# GDS of the partitions, and of the top with the spare partitions in it
build/tse_cluster_1ghz_spare/final.gds build/tse_hub_1ghz_spare/final.gds: build/tse_%_1ghz_spare/final.gds: \
    build/tse_%_1ghz_spare/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

SPARE_PARTITION_LEFS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/route_views/tse_$(level).lef)
SPARE_TOP_CELL_GDS := $(KIT_GDS) build/tse_cluster_1ghz_spare/final.gds build/tse_hub_1ghz_spare/final.gds

build/tse_top_1ghz_spare/final.gds: build/tse_top_1ghz_spare/final.def flow/stream_gds.py \
    build/tse_cluster_1ghz_spare/final.gds build/tse_hub_1ghz_spare/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS) $(SPARE_PARTITION_LEFS)" \
	  CELL_GDS="$(SPARE_TOP_CELL_GDS)" ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

# Views of the final partitions, one session a corner
define spare_views_rule
build/tse_$(1)_1ghz_spare/route_views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)_1ghz_spare/route_views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)_1ghz_spare/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of tse_$(1), spare base of the $(GRADE) grade, at $$$$corner"; \
	  $(call spare_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)_1ghz_spare/route_views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)_1ghz_spare/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)_1ghz_spare/route_views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call spare_views_rule,$(level))))

# Pictures of the spare base's final layouts
runs/tse_cluster_1ghz_spare_route.png runs/tse_hub_1ghz_spare_route.png: runs/tse_%_1ghz_spare_route.png: \
    build/tse_%_1ghz_spare/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

runs/tse_top_1ghz_spare_route.png: build/tse_top_1ghz_spare/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(SPARE_PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

# Stage targets
$(foreach level,$(LEVELS),$(eval place-$(level)-1ghz-spare: build/tse_$(level)_1ghz_spare/place.def))
$(foreach level,$(LEVELS),$(eval route-$(level)-1ghz-spare: build/tse_$(level)_1ghz_spare/final.gds))

# Every level of the spare base to GDS, the partitions first
spare-layouts:
	$(MAKE) --no-print-directory route-cluster-1ghz-spare route-hub-1ghz-spare \
	  build/tse_cluster_1ghz_spare/route_views/tse_cluster.lef build/tse_hub_1ghz_spare/route_views/tse_hub.lef
	$(MAKE) --no-print-directory route-top-1ghz-spare

# Checks of the spare base: lock and design of its configurations and of the
# ECO's in CI, and the spare cluster through placement with its floorplan
# check, which counts the spare groups, and its early sign-off run. The check
# reads the database, since a DEF keeps no dont_touch.
.PHONY: design-1ghz-spare check-floorplan-cluster-1ghz-spare early-cluster-1ghz-spare ci-1ghz-spare

SPARE_CONFIGS := tse_cluster_1ghz_spare tse_hub_1ghz_spare tse_top_1ghz_spare tse_top_1ghz_quiet

design-1ghz-spare: mask-hold-sources quiet-reset-sources
	@for config in $(SPARE_CONFIGS); do \
	  echo "check: $$config (lock,design)"; \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design --out build/signoff-$$config-design \
	    > build/signoff-$$config-design.log 2>&1 || { cat build/signoff-$$config-design.log; exit 1; }; \
	  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-$$config-design.log; \
	done

check-floorplan-cluster-1ghz-spare: build/tse_cluster_1ghz_spare/place.def
	$(call spare_env,cluster) LEVEL=tse_cluster CHECK_DEF=$(<D)/place.odb CHECK_STAGE=place $(LAYPNR) -exit flow/check_floorplan.tcl \
	  2>&1 | tee build/tse_cluster_1ghz_spare/check_floorplan.log
	@grep -q "^check: PASS" build/tse_cluster_1ghz_spare/check_floorplan.log

early-cluster-1ghz-spare: build/tse_cluster_1ghz_spare/place.def
	$(SIGNOFF) run signoff/tse_cluster_1ghz_spare.toml --early $< --out build/signoff-tse_cluster_1ghz_spare-early

# The low-power revision's cluster placement, with its floorplan check and
# early run, stands in for the spare cluster's in CI, which kept CI near 20
# minutes once the revision's checks were added
ci-1ghz-spare: design-1ghz-spare

# Hand-off sets of release 1.3: the spare base, and the ECO's top over the
# same partitions. Every level's set carries its spare table, and the ECO's
# top the masks that it changed. The ECO's partitions must equal the spare
# base's file for file, and the pin tables those of release 1.2's grade,
# which equal release 1.1's.
HANDOFF_1_3_DIR := build/handoff-1.3
HANDOFF_1_3_SPARE := $(HANDOFF_1_3_DIR)/spare_base
HANDOFF_1_3_QUIET := $(HANDOFF_1_3_DIR)/quiet_reset

.PHONY: handoff-1.3 handoff-1.3-partitions

handoff-1.3: $(foreach level,$(LEVELS),build/tse_$(level)_1ghz/final.def)
	@mkdir -p $(HANDOFF_1_3_DIR)/grade_pins
	@for level in $(LEVELS); do \
	  $(HANDOFF_PYTHON) flow/pin_table.py build/tse_$${level}_1ghz/final.def $(HANDOFF_1_3_DIR)/grade_pins/tse_$${level}_pins.csv \
	    || exit 1; \
	done
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1_3_SPARE) HANDOFF_TOP_ROUTED=build/tse_top_1ghz_spare \
	  HANDOFF_SUFFIX=_1ghz_spare HANDOFF_GRADE_ENV=TSE_GRADE=$(GRADE) HANDOFF_ECO_SOURCES=eco HANDOFF_SPARES=1
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1_3_QUIET) HANDOFF_TOP_ROUTED=$(QUIET_RESET_DIR) \
	  HANDOFF_SUFFIX=_1ghz_spare HANDOFF_GRADE_ENV=TSE_GRADE=$(GRADE) HANDOFF_ECO_SOURCES=eco HANDOFF_SPARES=1 \
	  HANDOFF_MASKS=$(QUIET_RESET_DIR)/changed_masks.txt
	@for set in $(HANDOFF_1_3_SPARE) $(HANDOFF_1_3_QUIET); do \
	  top=build/tse_top_1ghz_spare; [ $$set = $(HANDOFF_1_3_QUIET) ] && top=$(QUIET_RESET_DIR); \
	  echo "handoff-1.3: tracing the scan chains of $$top/final.v"; \
	  $(HANDOFF_PYTHON) checks/scan_chains.py $$top/final.v \
	    $(foreach level,cluster hub,--block build/tse_$(level)_1ghz_spare/final.v) > $$set/logs/tse_top_scan_chains.log \
	    || { tail -5 $$set/logs/tse_top_scan_chains.log; exit 1; }; \
	  grep -E "^scan: ([0-9]+ scan flops|.*spare)" $$set/logs/tse_top_scan_chains.log; \
	  for level in $(LEVELS); do \
	    released=$(HANDOFF_1_3_DIR)/grade_pins/tse_$${level}_pins.csv; current=$$set/tse_$$level/tse_$${level}_pins.csv; \
	    for table in $$released $$current; do [ -s $$table ] || { echo "handoff-1.3: FAIL no pin table $$table"; exit 1; }; done; \
	    cmp -s $$released $$current || { echo "handoff-1.3: FAIL $$current differs from the grade's pins"; exit 1; }; \
	  done; \
	  echo "handoff-1.3: pin tables of $$set identical to release 1.2's grade"; \
	done
	$(MAKE) --no-print-directory handoff-1.3-partitions
	@echo "handoff-1.3: the spare base under $(HANDOFF_1_3_SPARE), the ECO's set under $(HANDOFF_1_3_QUIET)"

handoff-1.3-partitions:
	@for level in cluster hub; do \
	  base=$(HANDOFF_1_3_SPARE)/tse_$$level; eco=$(HANDOFF_1_3_QUIET)/tse_$$level; \
	  for folder in $$base $$eco; do \
	    [ -s $$folder/manifest.sha256 ] || { echo "handoff-1.3: FAIL no hand-off of tse_$$level in $$folder"; exit 1; }; \
	  done; \
	  unpaired=$$({ ls $$base; ls $$eco; } | sort | uniq -u | tr '\n' ' '); \
	  [ -z "$$unpaired" ] || { echo "handoff-1.3: FAIL tse_$$level files in one set only: $$unpaired"; exit 1; }; \
	  cmp -s <(grep -v '^#' $$base/manifest.sha256) <(grep -v '^#' $$eco/manifest.sha256) \
	    || { echo "handoff-1.3: FAIL tse_$$level of the ECO's set differs from the spare base's"; exit 1; }; \
	  echo "handoff-1.3: tse_$$level, $$(grep -vc '^#' $$eco/manifest.sha256) files identical to the spare base's (sha256)"; \
	done

# Sign-off of the spare base: every level to GDS, each level's whole sign-off
# run in turn, then flat timing in both modes at SS and FF and the own checks
# on its layouts. Every step runs; any failure fails.
SPARE_SIGNOFF_RUN = build/signoff-tse_$(1)_1ghz_spare-full
SPARE_CHECKS := build/checks-1ghz-spare
SPARE_PARTITION_VIEWS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_spare/route_views)

spare_check_vars = TSE_GRADE=$(GRADE) CHECK_DIR=$(SPARE_CHECKS) FLAT_DIR=build/flat-1ghz-spare \
  $(foreach level,cluster hub top,FLAT_RUN_tse_$(level)=$(call SPARE_SIGNOFF_RUN,$(level)) \
    SCAN_NETLIST_$(level)=build/tse_$(level)_1ghz_spare/final.v RESET_NETLIST_$(level)=build/tse_$(level)_1ghz_spare/final.v \
    SHARES_DB_$(level)=build/tse_$(level)_1ghz_spare/final.odb) \
  SCAN_BLOCKS_top="build/tse_cluster_1ghz_spare/final.v build/tse_hub_1ghz_spare/final.v" \
  SHARES_BLOCK_LEFS_top="$(SPARE_PARTITION_LEFS)" CHANNELS_DB=build/tse_top_1ghz_spare/final.odb \
  RESET_RTL_DIR=$(MASK_HOLD_RTL_DIR) RESET_LOG_SUFFIX=

.PHONY: signoff-1ghz-spare flat-timing-1ghz-spare own-checks-1ghz-spare

signoff-1ghz-spare: mask-hold-sources
	$(MAKE) --no-print-directory spare-layouts
	@mkdir -p $(SPARE_CHECKS)
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: tse_$${level}_1ghz_spare"; \
	  $(SIGNOFF) run signoff/tse_$${level}_1ghz_spare.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(call SPARE_SIGNOFF_RUN,$${level}) || failed="$$failed tse_$${level}_1ghz_spare"; \
	done; \
	$(MAKE) --no-print-directory flat-timing-1ghz-spare || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory own-checks-1ghz-spare || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz-spare: failed at$$failed"; exit 1; fi; \
	echo "signoff-1ghz-spare: every level of the spare base and every own check passed"

flat-timing-1ghz-spare:
	$(MAKE) --no-print-directory flat-timing $(spare_check_vars)

own-checks-1ghz-spare:
	@mkdir -p $(SPARE_CHECKS)
	$(MAKE) --no-print-directory -k $(GRADE_OWN_CHECKS) $(spare_check_vars) > $(SPARE_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks): " $(SPARE_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-1ghz-spare: PASS" || { echo "own-checks-1ghz-spare: FAIL, see $(SPARE_CHECKS)/own-checks.log"; exit 1; }
