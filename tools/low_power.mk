# Command lines of the 1.0 GHz grade's low-power revision: synthesis of the
# patched copy and every level through the spare base's stages with the
# revision's settings, into build/tse_LEVEL_1ghz_lp

LP_DIR = build/tse_$(1)_1ghz_lp
LOW_POWER_DIR ?= build/low_power
LOW_POWER_RTL_DIR := $(LOW_POWER_DIR)/src/rtl

.PHONY: $(foreach level,$(LEVELS),synth-$(level)-1ghz-lp place-$(level)-1ghz-lp cts-$(level)-1ghz-lp route-$(level)-1ghz-lp) \
  lp-layouts
.PRECIOUS: build/tse_%_1ghz_lp/synth.v build/tse_%_1ghz_lp/floorplan.def build/tse_%_1ghz_lp/place.def \
  build/tse_%_1ghz_lp/cts.def build/tse_%_1ghz_lp/route.def build/tse_%_1ghz_lp/final.def \
  build/tse_%_1ghz_lp/final.gds

lp_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) TSE_GRADE=$(GRADE) TSE_SPARE=1 TSE_LP=1 \
  BUILD_DIR=$(call LP_DIR,$(1)) NETLIST=$(call LP_DIR,$(1))/synth.v SDC_FILE=constraints/tse_$(1).sdc \
  CLUSTER_DEF=$(call LP_DIR,cluster)/floorplan.def \
  CLUSTER_VIEWS=$(call LP_DIR,cluster)/route_views HUB_VIEWS=$(call LP_DIR,hub)/route_views \
  PLACE_POWER_VCD=$(LP_WORKLOAD_VCD) PLACE_POWER_SCOPE=$(LP_WORKLOAD_SCOPE)

# Activity of the cluster's ports in the bench's workload run, on the
# patched copy's RTL, which the cluster's placement prices
LP_WORKLOAD_VCD := build/tse_cluster_1ghz_lp/workload.vcd
LP_WORKLOAD_SCOPE := tse_tb/dut/u_cluster0
POPPY ?= poppy

$(LP_WORKLOAD_VCD): $(LOW_POWER_DIR)/src/applied sim/power_dump.sv
	@mkdir -p $(@D)
	( sed -e 's|^rtl/|$(LOW_POWER_DIR)/src/rtl/|' -e 's|^tb/|$(LOW_POWER_DIR)/src/tb/|' $(LOW_POWER_DIR)/src/tb/tse_tb.f; \
	  echo sim/power_dump.sv ) > $(@D)/workload_files.f
	$(POPPY) sim --threads 4 --build-threads 4 -D POWER_SCOPE=$(subst /,.,$(LP_WORKLOAD_SCOPE)) -f $(@D)/workload_files.f \
	  --top tse_tb --top power_dump +test=workload +period_ns=1.0 +power_vcd=$@.partial +power_from_ns=0 \
	  > $(@D)/workload_vcd.log 2>&1 || { tail -20 $(@D)/workload_vcd.log; exit 1; }
	@grep -q "^BENCH PASS" $(@D)/workload_vcd.log || { echo "workload: FAIL the bench did not pass"; exit 1; }
	mv $@.partial $@
	@echo "workload: port activity of $(LP_WORKLOAD_SCOPE) in $@"

build/tse_cluster_1ghz_lp/place.def: $(LP_WORKLOAD_VCD)

# Synthesis of the patched copy at the grade's clock
build/tse_%_1ghz_lp/synth.v: tools/synth.tcl constraints/tse_%.sdc flow/tse_%/grade_$(GRADE).tcl \
    $(LOW_POWER_DIR)/src/applied
	@mkdir -p $(@D)
	@echo "synthesis of the low-power tse_$* at the $(GRADE) grade into $(@D)"
	TSE_GRADE=$(GRADE) RTL_DIR=$(LOW_POWER_RTL_DIR) $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl \
	  tse_$* $(@D) constraints/tse_$*.sdc $(BLACKBOXES_tse_$*) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/summary.txt

define lp_stage
	@echo "$(2) of tse_$(1), low-power revision of the $(GRADE) grade"
	$(call lp_env,$(1)) $(LAYPNR) -exit flow/tse_$(1)/$(3).tcl 2>&1 | tee $(call LP_DIR,$(1))/$(2).log
	@grep -q "^wrote $(call LP_DIR,$(1))/$(4).odb" $(call LP_DIR,$(1))/$(2).log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(call LP_DIR,$(1))/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	@grep "^spare: [0-9]* spare_ cells after" $(call LP_DIR,$(1))/$(2).log
endef

LP_SETTINGS = $(call GRADE_SETTINGS,$(1)) flow/tse_$(1)/spare_$(GRADE).tcl flow/lib/spare.tcl flow/spare_stage.tcl flow/tse_$(1)/lp_$(GRADE).tcl \
  tools/place_power.tcl
LP_FLOORPLAN_INPUTS_cluster :=
LP_FLOORPLAN_INPUTS_hub := build/tse_cluster_1ghz_lp/floorplan.def
LP_FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)_1ghz_lp/route_views/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)_1ghz_lp/route_views/tse_$(level)_$(corner).lib))

build/tse_%_1ghz_lp/floorplan.def: build/tse_%_1ghz_lp/synth.v constraints/tse_%.sdc flow/tse_%/floorplan.tcl \
    $$(call LP_SETTINGS,$$*) $$(LP_FLOORPLAN_INPUTS_$$*)
	$(call lp_stage,$*,floorplan,floorplan,floorplan)

build/tse_%_1ghz_lp/place.def: build/tse_%_1ghz_lp/floorplan.def flow/tse_%/place.tcl $$(call LP_SETTINGS,$$*)
	$(call lp_stage,$*,place,place,place)

build/tse_%_1ghz_lp/cts.def: build/tse_%_1ghz_lp/place.def flow/tse_%/clock.tcl $$(call LP_SETTINGS,$$*)
	$(call lp_stage,$*,cts,clock,cts)
	@[ $* = top ] || grep "^clock: all [0-9]* macro clock pins on their gates" $(@D)/cts.log

build/tse_%_1ghz_lp/route.def: build/tse_%_1ghz_lp/cts.def flow/tse_%/route.tcl $$(call LP_SETTINGS,$$*)
	$(call lp_stage,$*,route,route,route)

build/tse_%_1ghz_lp/final.def: build/tse_%_1ghz_lp/route.def flow/tse_%/eco.tcl flow/eco_steps.tcl $$(call LP_SETTINGS,$$*)
	$(call lp_stage,$*,eco,eco,final)
	@grep -q "^wrote $(@D)/final.spef" $(@D)/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" $(@D)/eco.log

# GDS of the partitions, and of the top with the low-power partitions in it
build/tse_cluster_1ghz_lp/final.gds build/tse_hub_1ghz_lp/final.gds: build/tse_%_1ghz_lp/final.gds: \
    build/tse_%_1ghz_lp/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

LP_PARTITION_LEFS := $(foreach level,cluster hub,build/tse_$(level)_1ghz_lp/route_views/tse_$(level).lef)
LP_TOP_CELL_GDS := $(KIT_GDS) build/tse_cluster_1ghz_lp/final.gds build/tse_hub_1ghz_lp/final.gds

build/tse_top_1ghz_lp/final.gds: build/tse_top_1ghz_lp/final.def flow/stream_gds.py \
    build/tse_cluster_1ghz_lp/final.gds build/tse_hub_1ghz_lp/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS) $(LP_PARTITION_LEFS)" \
	  CELL_GDS="$(LP_TOP_CELL_GDS)" ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(@D)/stream.log

# Views of the final partitions, one session a corner
define lp_views_rule
build/tse_$(1)_1ghz_lp/route_views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)_1ghz_lp/route_views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)_1ghz_lp/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of tse_$(1), low-power revision of the $(GRADE) grade, at $$$$corner"; \
	  $(call lp_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)_1ghz_lp/route_views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)_1ghz_lp/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)_1ghz_lp/route_views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call lp_views_rule,$(level))))

# Pictures of the low-power revision's final layouts
runs/tse_cluster_1ghz_lp_route.png runs/tse_hub_1ghz_lp_route.png: runs/tse_%_1ghz_lp_route.png: \
    build/tse_%_1ghz_lp/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

runs/tse_top_1ghz_lp_route.png: build/tse_top_1ghz_lp/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(LP_PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > $(<D)/picture_route.log 2>&1 || { tail -20 $(<D)/picture_route.log; exit 1; }
	@echo "picture: $@"

# Stage targets
$(foreach level,$(LEVELS),$(eval synth-$(level)-1ghz-lp: build/tse_$(level)_1ghz_lp/synth.v))
$(foreach level,$(LEVELS),$(eval place-$(level)-1ghz-lp: build/tse_$(level)_1ghz_lp/place.def))
$(foreach level,$(LEVELS),$(eval cts-$(level)-1ghz-lp: build/tse_$(level)_1ghz_lp/cts.def))
$(foreach level,$(LEVELS),$(eval route-$(level)-1ghz-lp: build/tse_$(level)_1ghz_lp/final.gds))

# Every level of the revision to GDS, the partitions first
lp-layouts:
	$(MAKE) --no-print-directory route-cluster-1ghz-lp route-hub-1ghz-lp \
	  build/tse_cluster_1ghz_lp/route_views/tse_cluster.lef build/tse_hub_1ghz_lp/route_views/tse_hub.lef
	$(MAKE) --no-print-directory route-top-1ghz-lp

# Every SRAM clock pin on its own gate, in a stage's database. The spoiled
# case is the revision's placement through the spare base's clock stage,
# which takes the pins off their gates.
.PHONY: check-macro-clocks-cluster-1ghz-lp check-macro-clocks-hub-1ghz-lp check-macro-clocks-bad
LP_CHECK_STAGE ?= final

check-macro-clocks-cluster-1ghz-lp check-macro-clocks-hub-1ghz-lp: check-macro-clocks-%-1ghz-lp: build/tse_%_1ghz_lp/final.def
	$(call lp_env,$*) LEVEL=tse_$* CHECK_DB=$(call LP_DIR,$*)/$(LP_CHECK_STAGE).odb $(LAYPNR) -exit flow/check_macro_clocks.tcl \
	  2>&1 | tee $(call LP_DIR,$*)/check_macro_clocks_$(LP_CHECK_STAGE).log
	@grep -q "^macro clocks: PASS" $(call LP_DIR,$*)/check_macro_clocks_$(LP_CHECK_STAGE).log

MACRO_CLOCKS_BAD_DIR := build/macro-clocks-bad
check-macro-clocks-bad: build/tse_cluster_1ghz_lp/place.def
	@rm -rf $(MACRO_CLOCKS_BAD_DIR) && mkdir -p $(MACRO_CLOCKS_BAD_DIR)
	cp build/tse_cluster_1ghz_lp/place.odb build/tse_cluster_1ghz_lp/synth.v $(MACRO_CLOCKS_BAD_DIR)/
	@echo "macro clocks: the spare base's clock stage on the revision's placed cluster"
	$(call lp_env,cluster) TSE_LP= BUILD_DIR=$(MACRO_CLOCKS_BAD_DIR) NETLIST=$(MACRO_CLOCKS_BAD_DIR)/synth.v \
	  $(LAYPNR) -exit flow/tse_cluster/clock.tcl > $(MACRO_CLOCKS_BAD_DIR)/cts.log 2>&1 \
	  || { tail -5 $(MACRO_CLOCKS_BAD_DIR)/cts.log; exit 1; }
	@grep "^clock: took [0-9]* macro clock pins off the tree" $(MACRO_CLOCKS_BAD_DIR)/cts.log
	@if $(call lp_env,cluster) LEVEL=tse_cluster CHECK_DB=$(MACRO_CLOCKS_BAD_DIR)/cts.odb $(LAYPNR) -exit flow/check_macro_clocks.tcl \
	    > $(MACRO_CLOCKS_BAD_DIR)/check.log 2>&1; then \
	  echo "check-macro-clocks-bad: FAIL, the check passed the spare base's clock stage"; exit 1; fi
	@grep -E "^clock: FAIL|^macro clocks: FAIL" $(MACRO_CLOCKS_BAD_DIR)/check.log
	@echo "check-macro-clocks-bad: the check failed the spare base's clock stage, as it must"

# Checks of the revision: lock, design and bench of its configurations, the
# mutants of its cluster, and its cluster through placement with the
# floorplan check, the early run and the equivalence of the placed netlist
# with the patched copy
LP_CONFIGS := tse_cluster_1ghz_lp tse_hub_1ghz_lp tse_top_1ghz_lp

.PHONY: design-1ghz-lp $(addprefix design-,$(LP_CONFIGS)) check-floorplan-cluster-1ghz-lp early-cluster-1ghz-lp \
  equiv-cluster-1ghz-lp ci-1ghz-lp

LP_DESIGN_GROUPS := lock,design,bench
LP_CLUSTER_GROUPS := $(LP_DESIGN_GROUPS),mutants

design-1ghz-lp: low-power-sources
	$(MAKE) --no-print-directory -j 3 $(addprefix design-,$(LP_CONFIGS))

$(addprefix design-,$(LP_CONFIGS)): design-%:
	@groups=$(LP_DESIGN_GROUPS); [ $* = tse_cluster_1ghz_lp ] && groups=$(LP_CLUSTER_GROUPS); \
	echo "check: $* ($$groups)"; \
	$(SIGNOFF) run signoff/$*.toml --only $$groups -j 4 --out build/signoff-$*-design \
	  > build/signoff-$*-design.log 2>&1 || { cat build/signoff-$*-design.log; exit 1; }; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-$*-design.log

check-floorplan-cluster-1ghz-lp: build/tse_cluster_1ghz_lp/place.def
	$(call lp_env,cluster) LEVEL=tse_cluster CHECK_DEF=$(<D)/place.odb CHECK_STAGE=place $(LAYPNR) -exit flow/check_floorplan.tcl \
	  2>&1 | tee build/tse_cluster_1ghz_lp/check_floorplan.log
	@grep -q "^check: PASS" build/tse_cluster_1ghz_lp/check_floorplan.log

early-cluster-1ghz-lp: build/tse_cluster_1ghz_lp/place.def
	$(SIGNOFF) run signoff/tse_cluster_1ghz_lp.toml --early $< --out build/signoff-tse_cluster_1ghz_lp-early

# The derivative's cluster placement (ci-row) stands in for the revision's
# in CI, which keeps CI near 20 minutes; make place-cluster-1ghz-lp and the
# three targets after it still run the revision's by hand
ci-1ghz-lp: design-1ghz-lp

# Sign-off of the revision: every level to GDS, each level's whole sign-off
# run in turn, then flat timing in both modes at SS and FF and the own checks
# on its layouts. Every step runs; any failure fails. The own checks hold
# the flat skew to the spare base's 87.7 ps and time every gated SRAM clock
# pin of the die (four clusters and the hub, two SRAMs of two pins each).
LP_SIGNOFF_RUN = build/signoff-tse_$(1)_1ghz_lp-full
LP_CHECKS := build/checks-1ghz-lp
LP_SKEW_LIMIT := 87.7
LP_MACRO_CLOCK_PINS := 20
SIGNOFF_FLAGS_LP_cluster ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_LP_hub ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_LP_top ?= $(SIGNOFF_FLAGS)

lp_check_vars = TSE_GRADE=$(GRADE) CHECK_DIR=$(LP_CHECKS) FLAT_DIR=build/flat-1ghz-lp \
  $(foreach level,cluster hub top,FLAT_RUN_tse_$(level)=$(call LP_SIGNOFF_RUN,$(level)) \
    SCAN_NETLIST_$(level)=build/tse_$(level)_1ghz_lp/final.v RESET_NETLIST_$(level)=build/tse_$(level)_1ghz_lp/final.v \
    SHARES_DB_$(level)=build/tse_$(level)_1ghz_lp/final.odb) \
  SCAN_BLOCKS_top="build/tse_cluster_1ghz_lp/final.v build/tse_hub_1ghz_lp/final.v" \
  SHARES_BLOCK_LEFS_top="$(LP_PARTITION_LEFS)" CHANNELS_DB=build/tse_top_1ghz_lp/final.odb \
  RESET_RTL_DIR=$(LOW_POWER_RTL_DIR) RESET_LOG_SUFFIX= RESET_GATED_SRAM_CLOCKS=1 \
  CLOCK_SKEW_LIMIT=$(LP_SKEW_LIMIT) CLOCK_MACRO_PINS=$(LP_MACRO_CLOCK_PINS)
LP_OWN_CHECKS := $(GRADE_OWN_CHECKS) check-macro-clocks-cluster-1ghz-lp check-macro-clocks-hub-1ghz-lp \
  check-macro-clocks-bad own-four_state_reset-cluster-gate-bad

.PHONY: signoff-1ghz-lp flat-timing-1ghz-lp own-checks-1ghz-lp

signoff-1ghz-lp: low-power-sources
	$(MAKE) --no-print-directory lp-layouts
	@mkdir -p $(LP_CHECKS)
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: tse_$${level}_1ghz_lp"; \
	  flags="$(SIGNOFF_FLAGS_LP_cluster)"; \
	  [ $$level = hub ] && flags="$(SIGNOFF_FLAGS_LP_hub)"; \
	  [ $$level = top ] && flags="$(SIGNOFF_FLAGS_LP_top)"; \
	  $(SIGNOFF) run signoff/tse_$${level}_1ghz_lp.toml -j $(SIGNOFF_THREADS) $$flags \
	    --out $(call LP_SIGNOFF_RUN,$${level}) || failed="$$failed tse_$${level}_1ghz_lp"; \
	done; \
	$(MAKE) --no-print-directory flat-timing-1ghz-lp || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory own-checks-1ghz-lp || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz-lp: failed at$$failed"; exit 1; fi; \
	echo "signoff-1ghz-lp: every level of the revision and every own check passed"

flat-timing-1ghz-lp:
	$(MAKE) --no-print-directory flat-timing $(lp_check_vars)

own-checks-1ghz-lp:
	@mkdir -p $(LP_CHECKS)
	$(MAKE) --no-print-directory -k $(LP_OWN_CHECKS) $(lp_check_vars) > $(LP_CHECKS)/own-checks.log 2>&1 \
	  && status=0 || status=1; \
	grep -E "^(scan|reset|shares|channels|clocks|macro clocks|bad|check-macro-clocks-bad): " $(LP_CHECKS)/own-checks.log; \
	[ $$status -eq 0 ] && echo "own-checks-1ghz-lp: PASS" || { echo "own-checks-1ghz-lp: FAIL, see $(LP_CHECKS)/own-checks.log"; exit 1; }

# Equivalence of the revision's placed cluster with the patched copy, as
# equiv-cluster proves the released one. The placed netlist carries scan:
# scan_en is held at 0 and scan_out is taken off both designs.
LP_EQUIV_DIR := build/equiv-tse_cluster_1ghz_lp

equiv-cluster-1ghz-lp: build/tse_cluster_1ghz_lp/place.v low-power-sources
	@rm -rf $(LP_EQUIV_DIR) && mkdir -p $(LP_EQUIV_DIR)/inputs
	@echo "equivalence of the revision's tse_cluster: writing the reference of the patched copy"
	$(GATESYN) ref --top tse_cluster $(foreach lib,$(SS_LIBS) $(SRAM_LIB),--lib $(lib)) --remove-port scan_out \
	  --threads $(TOOL_THREADS) --findings $(LP_EQUIV_DIR)/inputs/ref.findings \
	  -o $(LP_EQUIV_DIR)/inputs/ref.v $(LOW_POWER_RTL_DIR)/tse_pkg.sv \
	  $$(ls $(LOW_POWER_RTL_DIR)/*.sv | grep -v /tse_pkg.sv) 2>&1 | tee $(LP_EQUIV_DIR)/ref.log
	@echo "equivalence of the revision's tse_cluster: netlist $<"
	tclsh tools/remove_port.tcl $< $(LP_EQUIV_DIR)/inputs/net.v tse_cluster scan_out
	cp -r build/tse_cluster_1ghz_lp/stages $(LP_EQUIV_DIR)/inputs/stages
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
	  "log_file: equiv.log" > $(LP_EQUIV_DIR)/job.yaml
	@echo "equivalence of the revision's tse_cluster: proving"
	cd $$(realpath $(LP_EQUIV_DIR)) && $(EQCHECK) --config job.yaml
	@echo "equivalence of the revision's tse_cluster: PASS"

# Hand-off set of release 1.4, written and read back like release 1.3's, with
# every level's spare table. Its pin tables must equal the grade's.
HANDOFF_1_4_DIR := build/handoff-1.4

.PHONY: handoff-1.4

handoff-1.4: $(foreach level,$(LEVELS),build/tse_$(level)_1ghz/final.def)
	@mkdir -p $(HANDOFF_1_4_DIR)/grade_pins
	@for level in $(LEVELS); do \
	  $(HANDOFF_PYTHON) flow/pin_table.py build/tse_$${level}_1ghz/final.def $(HANDOFF_1_4_DIR)/grade_pins/tse_$${level}_pins.csv \
	    || exit 1; \
	done
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1_4_DIR)/low_power HANDOFF_TOP_ROUTED=build/tse_top_1ghz_lp \
	  HANDOFF_SUFFIX=_1ghz_lp HANDOFF_GRADE_ENV=TSE_GRADE=$(GRADE) HANDOFF_ECO_SOURCES=eco HANDOFF_SPARES=1
	@set=$(HANDOFF_1_4_DIR)/low_power; \
	echo "handoff-1.4: tracing the scan chains of build/tse_top_1ghz_lp/final.v"; \
	$(HANDOFF_PYTHON) checks/scan_chains.py build/tse_top_1ghz_lp/final.v \
	  $(foreach level,cluster hub,--block build/tse_$(level)_1ghz_lp/final.v) > $$set/logs/tse_top_scan_chains.log \
	  || { tail -5 $$set/logs/tse_top_scan_chains.log; exit 1; }; \
	grep -E "^scan: ([0-9]+ scan flops|.*spare)" $$set/logs/tse_top_scan_chains.log; \
	for level in $(LEVELS); do \
	  grade=$(HANDOFF_1_4_DIR)/grade_pins/tse_$${level}_pins.csv; current=$$set/tse_$$level/tse_$${level}_pins.csv; \
	  for table in $$grade $$current; do [ -s $$table ] || { echo "handoff-1.4: FAIL no pin table $$table"; exit 1; }; done; \
	  cmp -s $$grade $$current || { echo "handoff-1.4: FAIL $$current differs from the grade's pins"; exit 1; }; \
	  [ -s $$set/tse_$$level/tse_$${level}_spares.csv ] || { echo "handoff-1.4: FAIL no spare table of tse_$$level"; exit 1; }; \
	done; \
	echo "handoff-1.4: pin tables of $$set identical to the grade's, spare tables written"
	@echo "handoff-1.4: the low-power revision under $(HANDOFF_1_4_DIR)/low_power"
