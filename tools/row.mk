# Command lines of the row-slot derivative: release 1.4's patched copy
# synthesized again and laid out for the row slot, every level through the
# revision's stages with the row settings over them, into build/tse_LEVEL_row

ROW_DIR = build/tse_$(1)_row

.PHONY: $(foreach level,$(LEVELS),synth-$(level)-row floorplan-$(level)-row place-$(level)-row cts-$(level)-row route-$(level)-row) \
  row-layouts
.PRECIOUS: build/tse_%_row/synth.v build/tse_%_row/floorplan.def build/tse_%_row/place.def \
  build/tse_%_row/cts.def build/tse_%_row/route.def build/tse_%_row/final.def build/tse_%_row/final.gds

row_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) TSE_GRADE=$(GRADE) TSE_SPARE=1 TSE_LP=1 TSE_ROW=1 \
  BUILD_DIR=$(call ROW_DIR,$(1)) NETLIST=$(call ROW_DIR,$(1))/synth.v SDC_FILE=constraints/tse_$(1).sdc \
  CLUSTER_DEF=$(call ROW_DIR,cluster)/floorplan.def \
  CLUSTER_VIEWS=$(call ROW_DIR,cluster)/route_views HUB_VIEWS=$(call ROW_DIR,hub)/route_views \
  PLACE_POWER_VCD=$(ROW_WORKLOAD_VCD) PLACE_POWER_SCOPE=$(LP_WORKLOAD_SCOPE)

# The cluster's placement prices the same workload activity as release 1.4's
ROW_WORKLOAD_VCD := $(LP_WORKLOAD_VCD)
build/tse_cluster_row/place.def: $(ROW_WORKLOAD_VCD)

# Synthesis of the patched copy at the grade's clock
build/tse_%_row/synth.v: tools/synth.tcl constraints/tse_%.sdc flow/tse_%/grade_$(GRADE).tcl \
    $(LOW_POWER_DIR)/src/applied
	@mkdir -p $(@D)
	@echo "synthesis of the row-slot tse_$* at the $(GRADE) grade into $(@D)"
	TSE_GRADE=$(GRADE) RTL_DIR=$(LOW_POWER_RTL_DIR) $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl \
	  tse_$* $(@D) constraints/tse_$*.sdc $(BLACKBOXES_tse_$*) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

define row_stage
	@echo "$(2) of tse_$(1), row-slot derivative"
	$(call row_env,$(1)) $(LAYPNR) -exit flow/tse_$(1)/$(3).tcl 2>&1 | tee $(call ROW_DIR,$(1))/$(2).log
	@grep -q "^wrote $(call ROW_DIR,$(1))/$(4).odb" $(call ROW_DIR,$(1))/$(2).log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(call ROW_DIR,$(1))/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	@grep "^spare: [0-9]* spare_ cells after" $(call ROW_DIR,$(1))/$(2).log
endef

ROW_SETTINGS = $(call LP_SETTINGS,$(1)) flow/tse_$(1)/row.tcl
ROW_FLOORPLAN_INPUTS_cluster :=
ROW_FLOORPLAN_INPUTS_hub := build/tse_cluster_row/floorplan.def
ROW_FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)_row/route_views/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)_row/route_views/tse_$(level)_$(corner).lib))

build/tse_%_row/floorplan.def: build/tse_%_row/synth.v constraints/tse_%.sdc flow/tse_%/floorplan.tcl $(FLOW_LIB) \
    $$(call ROW_SETTINGS,$$*) $$(ROW_FLOORPLAN_INPUTS_$$*)
	$(call row_stage,$*,floorplan,floorplan,floorplan)

build/tse_%_row/place.def: build/tse_%_row/floorplan.def flow/tse_%/place.tcl $$(call ROW_SETTINGS,$$*)
	$(call row_stage,$*,place,place,place)

build/tse_%_row/cts.def: build/tse_%_row/place.def flow/tse_%/clock.tcl $$(call ROW_SETTINGS,$$*)
	$(call row_stage,$*,cts,clock,cts)
	@[ $* = top ] || grep "^clock: all [0-9]* macro clock pins on their gates" $(@D)/cts.log

build/tse_%_row/route.def: build/tse_%_row/cts.def flow/tse_%/route.tcl $$(call ROW_SETTINGS,$$*)
	$(call row_stage,$*,route,route,route)

build/tse_%_row/final.def: build/tse_%_row/route.def flow/tse_%/eco.tcl flow/eco_steps.tcl $$(call ROW_SETTINGS,$$*)
	$(call row_stage,$*,eco,eco,final)
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# GDS of the partitions, and of the top with the row-slot partitions in it
build/tse_cluster_row/final.gds build/tse_hub_row/final.gds: build/tse_%_row/final.gds: \
    build/tse_%_row/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

ROW_PARTITION_LEFS := $(foreach level,cluster hub,build/tse_$(level)_row/route_views/tse_$(level).lef)
ROW_TOP_CELL_GDS := $(KIT_GDS) build/tse_cluster_row/final.gds build/tse_hub_row/final.gds

build/tse_top_row/final.gds: build/tse_top_row/final.def flow/stream_gds.py \
    build/tse_cluster_row/final.gds build/tse_hub_row/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS) $(ROW_PARTITION_LEFS)" \
	  CELL_GDS="$(ROW_TOP_CELL_GDS)" ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

# Views of the final partitions, one session a corner
define row_views_rule
build/tse_$(1)_row/route_views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)_row/route_views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)_row/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of tse_$(1), row-slot derivative, at $$$$corner"; \
	  $(call row_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)_row/route_views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)_row/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)_row/route_views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call row_views_rule,$(level))))

# Pictures of the placed and the final layouts
runs/tse_cluster_row_place.png runs/tse_hub_row_place.png: runs/tse_%_row_place.png: \
    build/tse_%_row/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_place.log 2>&1 || { tail -20 $(<D)/picture_place.log; exit 1; }
	@echo "picture: $@"

runs/tse_top_row_place.png: build/tse_top_row/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(ROW_PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_place.log 2>&1 || { tail -20 $(<D)/picture_place.log; exit 1; }
	@echo "picture: $@"

runs/tse_cluster_row_route.png runs/tse_hub_row_route.png: runs/tse_%_row_route.png: \
    build/tse_%_row/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

runs/tse_top_row_route.png: build/tse_top_row/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(ROW_PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

# Stage targets
$(foreach level,$(LEVELS),$(eval synth-$(level)-row: build/tse_$(level)_row/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level)-row: build/tse_$(level)_row/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level)-row: build/tse_$(level)_row/place.def))
$(foreach level,$(LEVELS),$(eval cts-$(level)-row: build/tse_$(level)_row/cts.def))
$(foreach level,$(LEVELS),$(eval route-$(level)-row: build/tse_$(level)_row/final.gds))

# Every level of the derivative to GDS, the partitions first
row-layouts:
	$(MAKE) --no-print-directory route-cluster-row route-hub-row \
	  build/tse_cluster_row/route_views/tse_cluster.lef build/tse_hub_row/route_views/tse_hub.lef
	$(MAKE) --no-print-directory route-top-row

# Every SRAM clock pin on its own gate, in the final partitions
.PHONY: check-macro-clocks-cluster-row check-macro-clocks-hub-row
ROW_CHECK_STAGE ?= final

check-macro-clocks-cluster-row check-macro-clocks-hub-row: check-macro-clocks-%-row: build/tse_%_row/final.def
	$(call row_env,$*) LEVEL=tse_$* CHECK_DB=$(call ROW_DIR,$*)/$(ROW_CHECK_STAGE).odb $(LAYPNR) -exit flow/check_macro_clocks.tcl \
	  2>&1 | tee $(call ROW_DIR,$*)/check_macro_clocks_$(ROW_CHECK_STAGE).log
	@grep -q "^macro clocks: PASS" $(call ROW_DIR,$*)/check_macro_clocks_$(ROW_CHECK_STAGE).log

# Sign-off of the derivative: every level to GDS, each level's whole
# sign-off run in turn, then flat timing in both modes at SS and FF and the
# own checks on its layouts. Every step runs; any failure fails. The flat
# skew is held to 87.7 ps, and every gated SRAM clock pin of the die is
# timed. The reset check's spoiled gate cases read release 1.3's spare
# cluster, which check-releases rebuilds beside this run, so they run with
# release 1.4's checks there and not here.
ROW_SIGNOFF_RUN = build/signoff-tse_$(1)_row-full
ROW_CHECKS := build/checks-row
SIGNOFF_FLAGS_ROW_cluster ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_ROW_hub ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_ROW_top ?= $(SIGNOFF_FLAGS)

row_check_vars = TSE_GRADE=$(GRADE) CHECK_DIR=$(ROW_CHECKS) FLAT_DIR=build/flat-row \
  $(foreach level,cluster hub top,FLAT_RUN_tse_$(level)=$(call ROW_SIGNOFF_RUN,$(level)) \
    SCAN_NETLIST_$(level)=build/tse_$(level)_row/final.v RESET_NETLIST_$(level)=build/tse_$(level)_row/final.v \
    SHARES_DB_$(level)=build/tse_$(level)_row/final.odb) \
  SCAN_BLOCKS_top="build/tse_cluster_row/final.v build/tse_hub_row/final.v" \
  SHARES_BLOCK_LEFS_top="$(ROW_PARTITION_LEFS)" CHANNELS_DB=build/tse_top_row/final.odb \
  RESET_RTL_DIR=$(LOW_POWER_RTL_DIR) RESET_LOG_SUFFIX= RESET_GATED_SRAM_CLOCKS=1 \
  CLOCK_SKEW_LIMIT=$(LP_SKEW_LIMIT) CLOCK_MACRO_PINS=$(LP_MACRO_CLOCK_PINS)
ROW_OWN_CHECKS := $(filter-out own-channels-top,$(GRADE_OWN_CHECKS)) own-channels-top-row \
  check-floorplan-cluster-row check-floorplan-hub-row check-floorplan-top-row check-floorplan-row-bad own-channels-top-row-bad \
  check-macro-clocks-cluster-row check-macro-clocks-hub-row

.PHONY: signoff-row flat-timing-row own-checks-row

signoff-row: low-power-sources
	$(MAKE) --no-print-directory row-layouts
	@mkdir -p $(ROW_CHECKS)
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: tse_$${level}_row"; \
	  flags="$(SIGNOFF_FLAGS_ROW_cluster)"; \
	  [ $$level = hub ] && flags="$(SIGNOFF_FLAGS_ROW_hub)"; \
	  [ $$level = top ] && flags="$(SIGNOFF_FLAGS_ROW_top)"; \
	  $(SIGNOFF) run signoff/tse_$${level}_row.toml -j $(SIGNOFF_THREADS) $$flags \
	    --out $(call ROW_SIGNOFF_RUN,$${level}) || failed="$$failed tse_$${level}_row"; \
	done; \
	$(MAKE) --no-print-directory flat-timing-row || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory own-checks-row || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-row: failed at$$failed"; exit 1; fi; \
	echo "signoff-row: every level of the derivative and every own check passed"

flat-timing-row:
	$(MAKE) --no-print-directory flat-timing $(row_check_vars)

own-checks-row:
	@mkdir -p $(ROW_CHECKS)
	$(MAKE) --no-print-directory -k $(ROW_OWN_CHECKS) $(row_check_vars) > $(ROW_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks|macro clocks|check|bad): " $(ROW_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-row: PASS" || { echo "own-checks-row: FAIL, see $(ROW_CHECKS)/own-checks.log"; exit 1; }

# Hand-off set of release 1.5, written and read back like release 1.4's,
# with every level's spare table and its own pin tables
HANDOFF_1_5_DIR := build/handoff-1.5

.PHONY: handoff-1.5

handoff-1.5: $(foreach level,$(LEVELS),build/tse_$(level)_row/final.def)
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1_5_DIR) HANDOFF_TOP_ROUTED=build/tse_top_row \
	  HANDOFF_SUFFIX=_row HANDOFF_GRADE_ENV="TSE_GRADE=$(GRADE) TSE_ROW=1" HANDOFF_ECO_SOURCES=eco HANDOFF_SPARES=1
	@echo "handoff-1.5: tracing the scan chains of build/tse_top_row/final.v"
	$(HANDOFF_PYTHON) checks/scan_chains.py build/tse_top_row/final.v \
	  $(foreach level,cluster hub,--block build/tse_$(level)_row/final.v) > $(HANDOFF_1_5_DIR)/logs/tse_top_scan_chains.log \
	  || { tail -5 $(HANDOFF_1_5_DIR)/logs/tse_top_scan_chains.log; exit 1; }
	@grep -E "^scan: ([0-9]+ scan flops|.*spare)" $(HANDOFF_1_5_DIR)/logs/tse_top_scan_chains.log
	@for level in $(LEVELS); do \
	  for table in pins spares; do \
	    [ -s $(HANDOFF_1_5_DIR)/tse_$$level/tse_$${level}_$$table.csv ] || { echo "handoff-1.5: FAIL no $$table table of tse_$$level"; exit 1; }; \
	  done; \
	done
	@echo "handoff-1.5: the row-slot derivative under $(HANDOFF_1_5_DIR)"

# Checks of the derivative in CI: lock and design of its configurations,
# and its cluster through placement with the floorplan check, the early run
# and the equivalence of the placed netlist with the patched copy. Its
# cluster placement stands in for release 1.4's.
ROW_CONFIGS := tse_cluster_row tse_hub_row tse_top_row

.PHONY: design-row $(addprefix design-,$(ROW_CONFIGS)) early-cluster-row equiv-cluster-row ci-row

design-row: low-power-sources
	$(MAKE) --no-print-directory -j 3 $(addprefix design-,$(ROW_CONFIGS))

$(addprefix design-,$(ROW_CONFIGS)): design-%:
	@echo "check: $* (lock,design)"
	@$(SIGNOFF) run signoff/$*.toml --only lock,design -j 4 --out build/signoff-$*-design \
	  > build/signoff-$*-design.log 2>&1 || { cat build/signoff-$*-design.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-$*-design.log

early-cluster-row: build/tse_cluster_row/place.def
	$(SIGNOFF) run signoff/tse_cluster_row.toml --early $< --out build/signoff-tse_cluster_row-early

ROW_EQUIV_DIR := build/equiv-tse_cluster_row

equiv-cluster-row: build/tse_cluster_row/place.v low-power-sources
	@rm -rf $(ROW_EQUIV_DIR) && mkdir -p $(ROW_EQUIV_DIR)/inputs
	@echo "equivalence of the derivative's tse_cluster: writing the reference of the patched copy"
	$(GATESYN) ref --top tse_cluster $(foreach lib,$(SS_LIBS) $(SRAM_LIB),--lib $(lib)) --remove-port scan_out \
	  --threads $(TOOL_THREADS) --findings $(ROW_EQUIV_DIR)/inputs/ref.findings \
	  -o $(ROW_EQUIV_DIR)/inputs/ref.v $(LOW_POWER_RTL_DIR)/tse_pkg.sv \
	  $$(ls $(LOW_POWER_RTL_DIR)/*.sv | grep -v /tse_pkg.sv) 2>&1 | tee $(ROW_EQUIV_DIR)/ref.log
	@echo "equivalence of the derivative's tse_cluster: netlist $<"
	tclsh tools/remove_port.tcl $< $(ROW_EQUIV_DIR)/inputs/net.v tse_cluster scan_out
	cp -r build/tse_cluster_row/stages $(ROW_EQUIV_DIR)/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'tse_cluster'" \
	  "verilog_design2_top: 'tse_cluster'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(SRAM_LIB),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: equiv.json" \
	  "log_file: equiv.log" > $(ROW_EQUIV_DIR)/job.yaml
	@echo "equivalence of the derivative's tse_cluster: proving"
	cd $$(realpath $(ROW_EQUIV_DIR)) && $(EQCHECK) --config job.yaml
	@echo "equivalence of the derivative's tse_cluster: PASS"

ci-row: design-row
	$(MAKE) --no-print-directory place-cluster-row
	$(MAKE) --no-print-directory check-floorplan-cluster-row
	$(MAKE) --no-print-directory early-cluster-row
	$(MAKE) --no-print-directory equiv-cluster-row
