# Duiker-TSE build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

LEVELS := cluster hub top
SIGNOFF ?= signoff

# Inputs of the early sign-off run: the synthesized netlist until a level is placed
EARLY_INPUT_tse_cluster ?= build/tse_cluster/synth.v
EARLY_INPUT_tse_hub ?= build/tse_hub/synth.v
EARLY_INPUT_tse_top ?= build/tse_top/synth.v

.PHONY: all synth check ci ci-flow signoff $(addprefix check-,$(LEVELS)) $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) \
        $(addprefix early-,$(LEVELS)) $(addprefix design-,$(LEVELS))

all: synth

include tools/tools.mk
-include tools/pnr.mk
-include model/model.mk
-include tools/checks.mk
include tools/handoff.mk

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/tse_%/synth.v
	@true

# Sign-off on constraints and taps before routing
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_INPUT_tse_$$*)
	$(SIGNOFF) run signoff/tse_$*.toml --early $(EARLY_INPUT_tse_$*) --out build/signoff-tse_$*-early

# Sign-off on the design description alone
$(addprefix design-,$(LEVELS)): design-%:
	$(SIGNOFF) run signoff/tse_$*.toml --only lock,design --out build/signoff-tse_$*-design

# Sign-off on the sources at every level, the levels side by side; every
# level runs, then any failure fails
CHECK_GROUPS ?= lock,design,bench,coverage,mutants

check:
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix check-,$(LEVELS)) check-mask-hold && echo "check: every level passed" \
	  || { echo "check: failed, see build/signoff-tse_LEVEL-check"; exit 1; }

$(addprefix check-,$(LEVELS)): check-%:
	@echo "check: tse_$* ($(CHECK_GROUPS))"
	$(SIGNOFF) run signoff/tse_$*.toml --only $(CHECK_GROUPS) --out build/signoff-tse_$*-check \
	  > build/signoff-tse_$*-check.log 2>&1 || { cat build/signoff-tse_$*-check.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-tse_$*-check.log

# Continuous integration: sign-off on the sources at every level, the
# protocol models, the cluster through placement with its equivalence and
# floorplan checks, and the early sign-off run on every level (the cluster
# on its placed layout)
ci:
	@echo "ci: sign-off on the sources ($(CHECK_GROUPS))"
	$(MAKE) --no-print-directory check CHECK_GROUPS=$(CHECK_GROUPS)
	@echo "ci: protocol models, and each refusing its broken rule"
	$(MAKE) --no-print-directory model model-bad
	@echo "ci: cluster through placement"
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: early sign-off of the hub and the top on their netlists"
	$(MAKE) --no-print-directory early-hub early-top
	@echo "ci: the 1.0 GHz grade's configurations, and its cluster through placement"
	$(MAKE) --no-print-directory ci-1ghz
	@echo "ci: the spare base's and the ECO's configurations"
	$(MAKE) --no-print-directory ci-1ghz-spare
	@echo "ci: the low-power revision's configurations with its cluster's mutants"
	$(MAKE) --no-print-directory ci-1ghz-lp
	@echo "ci: the row-slot derivative's configurations, and its cluster through placement"
	$(MAKE) --no-print-directory ci-row
	@echo "ci: releases 1.1.2 and 1.5.2: the mended configurations and both patched benches"
	$(MAKE) --no-print-directory ci-bank-wait
	@echo "ci: PASS"

ci-flow:
	$(MAKE) --no-print-directory place-cluster
	$(MAKE) --no-print-directory check-floorplan-cluster
	$(MAKE) --no-print-directory equiv-cluster EQUIV_NETLIST_tse_cluster=build/tse_cluster/place.v
	$(MAKE) --no-print-directory early-cluster EARLY_INPUT_tse_cluster=build/tse_cluster/place.def

# Sign-off of the whole design from a clean checkout: every level to GDS, one
# whole sign-off run at a time (each needs much memory), then flat timing and
# the project's own checks. Every step runs; any failure fails. A release
# runs it with SIGNOFF_FLAGS=--release, under which nothing may stay open.
SIGNOFF_THREADS := 4
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory route-cluster route-hub route-views-cluster route-views-hub
	$(MAKE) --no-print-directory route-top
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: tse_$$level"; \
	  $(SIGNOFF) run signoff/tse_$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-tse_$$level-full || failed="$$failed tse_$$level"; \
	done; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# Mask-hold ECO on the released top. Its RTL and bench changes are patches,
# applied to a copy of the released sources.
MASK_HOLD_DIR := build/mask_hold
MASK_HOLD_PATCHES := eco/mask_hold/rtl.patch $(wildcard eco/mask_hold/bench.patch)

.PHONY: mask-hold-sources check-mask-hold

mask-hold-sources: $(MASK_HOLD_DIR)/src/applied

$(MASK_HOLD_DIR)/src/applied: $(MASK_HOLD_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	rm -rf $(MASK_HOLD_DIR)/src && mkdir -p $(MASK_HOLD_DIR)/src
	cp -r rtl tb $(MASK_HOLD_DIR)/src/
	@for patch in $(MASK_HOLD_PATCHES); do \
	  echo "mask-hold: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MASK_HOLD_DIR)/src < $$patch || exit 1; \
	done
	touch $@

# Sign-off of the ECO's sources: lock, design, bench and mutants
MASK_HOLD_CHECK_GROUPS := lock,design,bench,mutants

check-mask-hold: mask-hold-sources
	@echo "check: tse_top_mask_hold ($(MASK_HOLD_CHECK_GROUPS))"
	$(SIGNOFF) run signoff/tse_top_mask_hold.toml --only $(MASK_HOLD_CHECK_GROUPS) --out build/signoff-tse_top_mask_hold-check \
	  > build/signoff-tse_top_mask_hold-check.log 2>&1 || { cat build/signoff-tse_top_mask_hold-check.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff-tse_top_mask_hold-check.log

# The ECO's bench on spoiled copies of the patched RTL, each of which must
# fail it (tests/cases/mask_hold-*.sed)
MASK_HOLD_BAD_CASES := $(patsubst tests/cases/mask_hold-%.sed,%,$(wildcard tests/cases/mask_hold-*.sed))

.PHONY: check-mask-hold-bad

check-mask-hold-bad: mask-hold-sources
	@for case in $(MASK_HOLD_BAD_CASES); do \
	  folder=$(MASK_HOLD_DIR)/bad/$$case; rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(MASK_HOLD_DIR)/src $$folder/src; \
	  sed -i -f tests/cases/mask_hold-$$case.sed $$folder/src/rtl/*.sv; \
	  ! diff -rq $(MASK_HOLD_DIR)/src/rtl $$folder/src/rtl > /dev/null || { echo "bad: FAIL $$case spoils nothing"; exit 1; }; \
	  sed "s|$(MASK_HOLD_DIR)/src/|$$folder/src/|" designs/tse_top_mask_hold.json > $$folder/design.json; \
	  sed "s|^design = .*|design = \"$$folder/design.json\"|" signoff/tse_top_mask_hold.toml > $$folder/signoff.toml; \
	  echo "bad: bench on $$case"; \
	  if $(SIGNOFF) run $$folder/signoff.toml --only bench -j 4 --out $$folder/signoff > $$folder/signoff.log 2>&1; then \
	    echo "bad: FAIL the bench passed $$case"; exit 1; fi; \
	  grep -E "^(FAIL|ERROR) +bench" $$folder/signoff.log || { echo "bad: FAIL no bench finding for $$case"; exit 1; }; \
	done
	@echo "check-mask-hold-bad: the bench failed every spoiled copy"

# DRC of the windows that sign-off's seeded draw never reached: the flow's
# deck on a tile with 31 um of its surroundings, or on every tile left with
# 2 um, judged against the rules that sign-off's judged windows break (run
# folders build/drc/), and latch-up on regions of the die
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_THREADS := 2
DRC_STAND_IN_cluster := --grid 12x6 --tile 0,2
DRC_STAND_IN_hub := --grid 20x5 --tile 1,0 --tile 1,4 --tile 18,2 --tile 18,3 --tile 19,3

# Layout, sign-off config and seeded runs of a level, by its run folder prefix
DRC_GDS_mh := build/mask_hold/final.gds
DRC_CONFIG_mh := signoff/tse_top_mask_hold.toml
DRC_LEVEL = $(or $(LEVEL),top)
DRC_GDS = $(or $(GDS),$(DRC_GDS_$(DRC_LEVEL)),build/tse_$(DRC_LEVEL)/final.gds)
DRC_CONFIG = $(or $(CONFIG),$(DRC_CONFIG_$(DRC_LEVEL)),signoff/tse_$(DRC_LEVEL).toml)
DRC_RUNS = $(or $(RUNS),$(filter-out %.log,$(wildcard build/drc/$(DRC_LEVEL)-*)))
DRC_SEED = $(or $(SEED),1)
DRC_JOBS = $(or $(JOBS),2)
DRC_OUT = build/drc-stand-in-$(DRC_LEVEL)

.PHONY: drc-stand-in drc-stand-in-bad drc-all drc-seed drc-latchup drc-latchup-bad

drc-stand-in:
	$(foreach level,cluster hub,$(PYTHON) checks/drc_stand_in.py build/tse_$(level)/final.gds $(DRC_STAND_IN_$(level)) \
	  --runs $$(ls -d build/drc/$(level)-* | grep -v '\.log$$') --deck $(DRC_DECK) --threads $(DRC_THREADS) \
	  --out build/drc-stand-in/$(level) &&) true

# Every window of one layout: sign-off's seeded runs, the stand-in on the
# tiles they left, then latch-up on regions of the die
drc-all:
	@mkdir -p $(DRC_OUT)
	$(PYTHON) checks/drc_stand_in.py $(DRC_GDS) --whole --runs $(DRC_RUNS) --cache build/drc/windows.cache.json \
	  --deck $(DRC_DECK) --jobs $(DRC_JOBS) --out $(DRC_OUT) 2>&1 | tee $(DRC_OUT)/drc-all.log
	$(MAKE) --no-print-directory drc-latchup

# Latch-up (ACTIVE.LUP.1) of one layout on a grid of regions, each cut with
# 31 um of layout around it, four at a time
LATCHUP_GRID = $(or $(GRID),2x2)
LATCHUP_HALO := 31
LATCHUP_OUT = build/drc-latchup/$(DRC_LEVEL)$(if $(GRID),-$(GRID))

drc-latchup:
	@mkdir -p $(LATCHUP_OUT)
	$(PYTHON) checks/latchup.py $(DRC_GDS) --deck $(DRC_DECK) --grid $(LATCHUP_GRID) --halo $(LATCHUP_HALO) --jobs 4 \
	  --out $(LATCHUP_OUT) 2>&1 | tee $(LATCHUP_OUT).log

# One more seeded sign-off drc run of a level (SEED=default for none)
drc-seed:
	$(SIGNOFF) run $(DRC_CONFIG) --only drc $(if $(filter default,$(DRC_SEED)),,--seed $(DRC_SEED)) -j 2 \
	  --out build/drc/$(DRC_LEVEL)-$(DRC_SEED) 2>&1 | tee build/drc/$(DRC_LEVEL)-$(DRC_SEED).log

# A 10 nm M4 wire drawn in the cluster's tile, and in the first tile of the
# cluster's die that no seed reached, must fail the stand-in in both modes
drc-stand-in-bad:
	@mkdir -p build/drc-stand-in build/drc-stand-in-bad
	@if $(PYTHON) checks/drc_stand_in.py build/tse_cluster/final.gds $(DRC_STAND_IN_cluster) \
	    --runs $$(ls -d build/drc/cluster-* | grep -v '\.log$$') --deck $(DRC_DECK) --threads $(DRC_THREADS) \
	    --out build/drc-stand-in/cluster-bad --spoil > build/drc-stand-in/cluster-bad.log 2>&1; \
	  then cat build/drc-stand-in/cluster-bad.log; echo "bad: FAIL the stand-in passed a 10 nm M4 wire in a tile"; exit 1; fi
	@grep -E "FAIL .*markers of M4.W.1" build/drc-stand-in/cluster-bad.log || { echo "bad: FAIL no M4.W.1 marker in the tile"; exit 1; }
	@if $(PYTHON) checks/drc_stand_in.py build/tse_cluster/final.gds --whole \
	    --runs $$(ls -d build/drc/cluster-* | grep -v '\.log$$') --cache build/drc/windows.cache.json \
	    --deck $(DRC_DECK) --jobs 2 --out build/drc-stand-in-bad/cluster --spoil \
	    > build/drc-stand-in-bad/cluster.log 2>&1; \
	  then cat build/drc-stand-in-bad/cluster.log; echo "bad: FAIL the stand-in passed a 10 nm M4 wire on the whole die"; exit 1; fi
	@grep -E "FAIL .*markers of M4.W.1" build/drc-stand-in-bad/cluster.log || { echo "bad: FAIL no M4.W.1 marker on the whole die"; exit 1; }
	@grep -E "tile \([0-9]+,[0-9]+\) .*M4.W.1 [0-9]" build/drc-stand-in-bad/cluster.log || { echo "bad: FAIL the M4.W.1 marker lies on no tile"; exit 1; }
	@echo "bad: the spoiled tile and the spoiled die failed the stand-in"

# Release 1.0's top without the top cell's tap cells within 31 um of a point
# on the die's left edge must fail on the devices left beyond 30 um of a tap,
# and the cluster without any tap cell on markers of ACTIVE.LUP.1. Removing
# one tap cell would not do, because every point of either top lies within
# 30 um of two taps of each kind or more.
LATCHUP_BAD := build/drc-latchup-bad

drc-latchup-bad:
	@mkdir -p $(LATCHUP_BAD)
	$(PYTHON) checks/latchup.py build/tse_top/final.gds --spoiled $(LATCHUP_BAD)/top_left_edge.gds --tap 0.5,86.4 --within 31
	@if $(PYTHON) checks/latchup.py $(LATCHUP_BAD)/top_left_edge.gds --deck $(DRC_DECK) --out $(LATCHUP_BAD)/top_left_edge \
	    > $(LATCHUP_BAD)/top_left_edge.log 2>&1; \
	  then cat $(LATCHUP_BAD)/top_left_edge.log; echo "bad: FAIL the latch-up check passed the top without its left edge's taps"; exit 1; fi
	@grep -E "FAIL [0-9]+ markers of ACTIVE.LUP.1 and [1-9][0-9]* devices beyond" $(LATCHUP_BAD)/top_left_edge.log \
	  || { echo "bad: FAIL no device beyond reach on the top without its left edge's taps"; exit 1; }
	$(PYTHON) checks/latchup.py build/tse_cluster/final.gds --spoiled $(LATCHUP_BAD)/cluster_no_taps.gds --every-tap
	@if $(PYTHON) checks/latchup.py $(LATCHUP_BAD)/cluster_no_taps.gds --deck $(DRC_DECK) --out $(LATCHUP_BAD)/cluster_no_taps \
	    > $(LATCHUP_BAD)/cluster_no_taps.log 2>&1; \
	  then cat $(LATCHUP_BAD)/cluster_no_taps.log; echo "bad: FAIL the latch-up check passed the cluster without taps"; exit 1; fi
	@grep -E "FAIL [1-9][0-9]* markers of ACTIVE.LUP.1" $(LATCHUP_BAD)/cluster_no_taps.log \
	  || { echo "bad: FAIL no marker of ACTIVE.LUP.1 on the cluster without taps"; exit 1; }
	@echo "bad: both spoiled dies failed the latch-up check"

include tools/mask_hold.mk
include tools/quiet_reset.mk
include tools/quiet_reset_layout.mk
include tools/grade.mk
include tools/spare.mk
include tools/low_power.mk
include tools/releases.mk
include tools/low_power_rtl.mk
include tools/power.mk
include tools/lp_trials.mk
include tools/row.mk
include tools/row_checks.mk
include tools/flit_mask_layout.mk
include tools/flit_mask.mk
include tools/bank_wait.mk
include tools/bank_wait_layout.mk
