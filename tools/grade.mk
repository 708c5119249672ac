# Command lines of the 1.0 GHz grade: synthesis and layout of every level
# into build/tse_LEVEL_1ghz, from the same RTL, constraints and stage scripts
# as release 1.1 with the grade's settings (flow/tse_LEVEL/grade_1ghz.tcl)

GRADE := 1ghz
GRADE_DIR = build/tse_$(1)_$(GRADE)

.PHONY: $(foreach level,$(LEVELS),synth-$(level)-1ghz floorplan-$(level)-1ghz place-$(level)-1ghz \
          cts-$(level)-1ghz route-$(level)-1ghz eco-$(level)-1ghz) \
        route-views-cluster-1ghz route-views-hub-1ghz grade-layouts
.PRECIOUS: build/tse_%_1ghz/synth.v build/tse_%_1ghz/floorplan.def build/tse_%_1ghz/place.def \
  build/tse_%_1ghz/cts.def build/tse_%_1ghz/route.def build/tse_%_1ghz/final.def build/tse_%_1ghz/final.gds

# Settings of every layout run of one level of the grade
grade_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) TSE_GRADE=$(GRADE) BUILD_DIR=$(call GRADE_DIR,$(1)) \
  NETLIST=$(call GRADE_DIR,$(1))/synth.v SDC_FILE=constraints/tse_$(1).sdc \
  CLUSTER_DEF=$(call GRADE_DIR,cluster)/floorplan.def \
  CLUSTER_VIEWS=$(call GRADE_DIR,cluster)/route_views HUB_VIEWS=$(call GRADE_DIR,hub)/route_views

# Synthesis at the grade's clock. The top is synthesized from the patched
# copy with the mask hold; the copy is remade whenever either patch
# changes, so only the RTL patch is a prerequisite.
build/tse_cluster_1ghz/synth.v build/tse_hub_1ghz/synth.v: build/tse_%_1ghz/synth.v: tools/synth.tcl constraints/tse_%.sdc \
    flow/tse_%/grade_$(GRADE).tcl $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "synthesis of tse_$* at the $(GRADE) grade into $(@D)"
	TSE_GRADE=$(GRADE) $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl tse_$* $(@D) constraints/tse_$*.sdc \
	  2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

build/tse_top_1ghz/synth.v: tools/synth.tcl constraints/tse_top.sdc flow/tse_top/grade_$(GRADE).tcl $(RTL_FILES) \
    eco/mask_hold/rtl.patch | $(MASK_HOLD_DIR)/src/applied
	@mkdir -p $(@D)
	@echo "synthesis of the patched tse_top at the $(GRADE) grade into $(@D)"
	TSE_GRADE=$(GRADE) RTL_DIR=$(MASK_HOLD_RTL_DIR) $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl \
	  tse_top $(@D) constraints/tse_top.sdc $(BLACKBOXES_tse_top) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

# One layout stage: run its script, and stop where it wrote nothing or a
# constraint matched nothing
define grade_stage
	@echo "$(2) of tse_$(1) at the $(GRADE) grade"
	$(call grade_env,$(1)) $(LAYPNR) -exit flow/tse_$(1)/$(3).tcl 2>&1 | tee $(call GRADE_DIR,$(1))/$(2).log
	@grep -q "^wrote $(call GRADE_DIR,$(1))/$(4).odb" $(call GRADE_DIR,$(1))/$(2).log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(call GRADE_DIR,$(1))/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

GRADE_SETTINGS = flow/tse_$(1)/setup.tcl flow/tse_$(1)/grade_$(GRADE).tcl $(FLOW_LIB)
GRADE_FLOORPLAN_INPUTS_cluster :=
GRADE_FLOORPLAN_INPUTS_hub := build/tse_cluster_1ghz/floorplan.def
GRADE_FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)_1ghz/route_views/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)_1ghz/route_views/tse_$(level)_$(corner).lib))

build/tse_%_1ghz/floorplan.def: build/tse_%_1ghz/synth.v constraints/tse_%.sdc flow/tse_%/floorplan.tcl \
    $$(call GRADE_SETTINGS,$$*) $$(GRADE_FLOORPLAN_INPUTS_$$*)
	$(call grade_stage,$*,floorplan,floorplan,floorplan)

build/tse_%_1ghz/place.def: build/tse_%_1ghz/floorplan.def flow/tse_%/place.tcl $$(call GRADE_SETTINGS,$$*)
	$(call grade_stage,$*,place,place,place)

build/tse_%_1ghz/cts.def: build/tse_%_1ghz/place.def flow/tse_%/clock.tcl $$(call GRADE_SETTINGS,$$*)
	$(call grade_stage,$*,cts,clock,cts)

build/tse_%_1ghz/route.def: build/tse_%_1ghz/cts.def flow/tse_%/route.tcl $$(call GRADE_SETTINGS,$$*)
	$(call grade_stage,$*,route,route,route)

build/tse_%_1ghz/final.def: build/tse_%_1ghz/route.def flow/tse_%/eco.tcl flow/eco_steps.tcl $$(call GRADE_SETTINGS,$$*)
	$(call grade_stage,$*,eco,eco,final)
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# GDS of the partitions, and of the top with the grade's partitions in it
build/tse_cluster_1ghz/final.gds build/tse_hub_1ghz/final.gds: build/tse_%_1ghz/final.gds: build/tse_%_1ghz/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

GRADE_PARTITION_LEFS := $(foreach level,cluster hub,build/tse_$(level)_1ghz/route_views/tse_$(level).lef)
GRADE_TOP_CELL_GDS := $(KIT_GDS) build/tse_cluster_1ghz/final.gds build/tse_hub_1ghz/final.gds

build/tse_top_1ghz/final.gds: build/tse_top_1ghz/final.def flow/stream_gds.py build/tse_cluster_1ghz/final.gds build/tse_hub_1ghz/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS) $(GRADE_PARTITION_LEFS)" CELL_GDS="$(GRADE_TOP_CELL_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

# Views of the final partitions, one session a corner
define grade_views_rule
build/tse_$(1)_1ghz/route_views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)_1ghz/route_views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)_1ghz/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of tse_$(1) at the $(GRADE) grade at $$$$corner"; \
	  $(call grade_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)_1ghz/route_views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)_1ghz/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)_1ghz/route_views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call grade_views_rule,$(level))))

# Pictures of the grade's final layouts
runs/tse_cluster_1ghz_route.png runs/tse_hub_1ghz_route.png: runs/tse_%_1ghz_route.png: build/tse_%_1ghz/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

runs/tse_top_1ghz_route.png: build/tse_top_1ghz/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(GRADE_PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

# Stage targets
$(foreach level,$(LEVELS),$(eval synth-$(level)-1ghz: build/tse_$(level)_1ghz/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level)-1ghz: build/tse_$(level)_1ghz/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level)-1ghz: build/tse_$(level)_1ghz/place.def))
$(foreach level,$(LEVELS),$(eval cts-$(level)-1ghz: build/tse_$(level)_1ghz/cts.def))
$(foreach level,$(LEVELS),$(eval eco-$(level)-1ghz: build/tse_$(level)_1ghz/final.def))
$(foreach level,$(LEVELS),$(eval route-$(level)-1ghz: build/tse_$(level)_1ghz/final.gds))
route-views-cluster-1ghz: build/tse_cluster_1ghz/route_views/tse_cluster.lef
route-views-hub-1ghz: build/tse_hub_1ghz/route_views/tse_hub.lef

# Every level of the grade to GDS, the partitions first
grade-layouts:
	$(MAKE) --no-print-directory route-cluster-1ghz route-hub-1ghz route-views-cluster-1ghz route-views-hub-1ghz
	$(MAKE) --no-print-directory route-top-1ghz

# Sign-off of the grade: every level to GDS, each level's whole sign-off run
# in turn, then flat timing and the own checks on the grade's layouts. Every
# step runs; any failure fails. A level that stays open after three
# attempts runs without the release bars (SIGNOFF_FLAGS_1GHZ_LEVEL).
GRADE_SIGNOFF_RUN = build/signoff-tse_$(1)_1ghz-full
GRADE_CHECKS := build/checks-1ghz
SIGNOFF_FLAGS_1GHZ_cluster ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1GHZ_hub ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1GHZ_top ?= $(SIGNOFF_FLAGS)
GRADE_OWN_CHECKS := own-scan_shift-cluster own-scan_shift-hub own-scan_shift-top own-four_state_reset-top \
  own-four_state_reset-cluster own-four_state_reset-hub own-four_state_reset-top-netlist \
  own-layout_shares-cluster own-layout_shares-hub own-layout_shares-top own-channels-top own-clock_tree-top

grade_check_vars = TSE_GRADE=$(GRADE) CHECK_DIR=$(GRADE_CHECKS) FLAT_DIR=build/flat-1ghz \
  $(foreach level,cluster hub top,FLAT_RUN_tse_$(level)=$(call GRADE_SIGNOFF_RUN,$(level)) \
    SCAN_NETLIST_$(level)=build/tse_$(level)_1ghz/final.v RESET_NETLIST_$(level)=build/tse_$(level)_1ghz/final.v \
    SHARES_DB_$(level)=build/tse_$(level)_1ghz/final.odb) \
  SCAN_BLOCKS_top="build/tse_cluster_1ghz/final.v build/tse_hub_1ghz/final.v" \
  SHARES_BLOCK_LEFS_top="$(GRADE_PARTITION_LEFS)" CHANNELS_DB=build/tse_top_1ghz/final.odb \
  RESET_RTL_DIR=$(MASK_HOLD_RTL_DIR) RESET_LOG_SUFFIX=

.PHONY: signoff-1ghz flat-timing-1ghz own-checks-1ghz

signoff-1ghz: mask-hold-sources
	$(MAKE) --no-print-directory grade-layouts
	@mkdir -p $(GRADE_CHECKS)
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: tse_$${level}_1ghz"; \
	  flags="$(SIGNOFF_FLAGS_1GHZ_cluster)"; \
	  [ $$level = hub ] && flags="$(SIGNOFF_FLAGS_1GHZ_hub)"; \
	  [ $$level = top ] && flags="$(SIGNOFF_FLAGS_1GHZ_top)"; \
	  $(SIGNOFF) run signoff/tse_$${level}_1ghz.toml -j $(SIGNOFF_THREADS) $$flags --out build/signoff-tse_$${level}_1ghz-full \
	    || failed="$$failed tse_$${level}_1ghz"; \
	done; \
	$(MAKE) --no-print-directory flat-timing-1ghz || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory own-checks-1ghz || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz: failed at$$failed"; exit 1; fi; \
	echo "signoff-1ghz: every level of the grade and every own check passed"

flat-timing-1ghz:
	$(MAKE) --no-print-directory flat-timing $(grade_check_vars)

own-checks-1ghz:
	@mkdir -p $(GRADE_CHECKS)
	$(MAKE) --no-print-directory -k $(GRADE_OWN_CHECKS) $(grade_check_vars) > $(GRADE_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks): " $(GRADE_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-1ghz: PASS" || { echo "own-checks-1ghz: FAIL, see $(GRADE_CHECKS)/own-checks.log"; exit 1; }

# Hand-off set of the grade, written and read back like release 1.1's. The
# pin tables must equal release 1.1's, so that the die takes either grade.
HANDOFF_1GHZ_DIR := build/handoff-1ghz

.PHONY: handoff-1ghz handoff-1ghz-pins

handoff-1ghz:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1GHZ_DIR) HANDOFF_TOP_ROUTED=build/tse_top_1ghz \
	  HANDOFF_SUFFIX=_1ghz HANDOFF_GRADE_ENV=TSE_GRADE=$(GRADE) HANDOFF_ECO_SOURCES=eco
	@echo "handoff-1ghz: tracing the scan chains of build/tse_top_1ghz/final.v"
	$(HANDOFF_PYTHON) checks/scan_chains.py build/tse_top_1ghz/final.v \
	  $(foreach level,cluster hub,--block build/tse_$(level)_1ghz/final.v) > $(HANDOFF_1GHZ_DIR)/logs/tse_top_scan_chains.log
	@grep -E "^scan: (chain [0-9]+:|[0-9]+ scan flops)" $(HANDOFF_1GHZ_DIR)/logs/tse_top_scan_chains.log
	$(MAKE) --no-print-directory handoff-1ghz-pins
	@echo "handoff-1ghz: every level of the grade written and read back under $(HANDOFF_1GHZ_DIR)"

handoff-1ghz-pins:
	@for level in $(LEVELS); do \
	  released=$(HANDOFF_1_1_DIR)/tse_$$level/tse_$${level}_pins.csv; grade=$(HANDOFF_1GHZ_DIR)/tse_$$level/tse_$${level}_pins.csv; \
	  for table in $$released $$grade; do [ -s $$table ] || { echo "handoff-1ghz: FAIL no pin table $$table"; exit 1; }; done; \
	  cmp -s $$released $$grade || { diff $$released $$grade | head -5; echo "handoff-1ghz: FAIL tse_$$level pins differ from release 1.1"; exit 1; }; \
	  echo "handoff-1ghz: tse_$$level, $$(($$(wc -l < $$grade) - 1)) pins, table identical to release 1.1's"; \
	done

# Checks of the grade in CI: lock and design of every configuration, and the
# cluster through placement with its floorplan check and early sign-off run
.PHONY: design-1ghz check-floorplan-cluster-1ghz early-cluster-1ghz ci-1ghz

design-1ghz: mask-hold-sources
	@for level in $(LEVELS); do \
	  echo "check: tse_$${level}_1ghz (lock,design)"; \
	  $(SIGNOFF) run signoff/tse_$${level}_1ghz.toml --only lock,design --out build/signoff-tse_$${level}_1ghz-design \
	    > build/signoff-tse_$${level}_1ghz-design.log 2>&1 || { cat build/signoff-tse_$${level}_1ghz-design.log; exit 1; }; \
	  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-tse_$${level}_1ghz-design.log; \
	done

check-floorplan-cluster-1ghz: build/tse_cluster_1ghz/place.def
	$(call grade_env,cluster) LEVEL=tse_cluster CHECK_DEF=$< CHECK_STAGE=place $(LAYPNR) -exit flow/check_floorplan.tcl \
	  2>&1 | tee build/tse_cluster_1ghz/check_floorplan.log
	@grep -q "^check: PASS" build/tse_cluster_1ghz/check_floorplan.log

early-cluster-1ghz: build/tse_cluster_1ghz/place.def
	$(SIGNOFF) run signoff/tse_cluster_1ghz.toml --early $< --out build/signoff-tse_cluster_1ghz-early

ci-1ghz: design-1ghz
	$(MAKE) --no-print-directory place-cluster-1ghz
	$(MAKE) --no-print-directory check-floorplan-cluster-1ghz
	$(MAKE) --no-print-directory early-cluster-1ghz
