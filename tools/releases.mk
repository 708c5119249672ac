# Release layouts: rebuilt, held against their recorded hashes, and checked

RELEASE_HASHES ?= runs/release_hashes.csv
RELEASE_COMMIT := 3131c41
RELEASE_HASHES_1.3 ?= runs/release_hashes_1.3.csv
RELEASE_COMMIT_1.3 := d85dece
RELEASE_HASHES_1.4 ?= runs/release_hashes_1.4.csv
RELEASE_COMMIT_1.4 := 5cde444
RELEASE_BUILD ?= build
RELEASE_CHECKS ?= build/checks-releases
HASH_PYTHON ?= python3

.PHONY: check-releases check-releases-bad release-hashes compare-release-hashes release-hashes-1.3 compare-release-hashes-1.3 \
  release-hashes-1.4 compare-release-hashes-1.4 compare-masks-bad

# Tables of the releases' final GDS and DEF, one for releases 1.0 to 1.2,
# one for release 1.3 and one for release 1.4. RELEASE_BUILD must be a build
# of the table's commit made from an empty build folder, with its hand-off
# sets, whose manifests must name that commit.
release-hashes:
	$(HASH_PYTHON) checks/release_hashes.py write $(RELEASE_BUILD) --commit $(RELEASE_COMMIT) --table $(RELEASE_HASHES)

compare-release-hashes:
	@mkdir -p $(RELEASE_CHECKS)
	$(HASH_PYTHON) checks/release_hashes.py compare $(RELEASE_BUILD) --table $(RELEASE_HASHES) 2>&1 | tee $(RELEASE_CHECKS)/hashes.log

release-hashes-1.3:
	$(HASH_PYTHON) checks/release_hashes.py write $(RELEASE_BUILD) --releases 1.3 --commit $(RELEASE_COMMIT_1.3) \
	  --table $(RELEASE_HASHES_1.3)

compare-release-hashes-1.3:
	@mkdir -p $(RELEASE_CHECKS)
	$(HASH_PYTHON) checks/release_hashes.py compare $(RELEASE_BUILD) --releases 1.3 --table $(RELEASE_HASHES_1.3) 2>&1 \
	  | tee $(RELEASE_CHECKS)/hashes-1.3.log

release-hashes-1.4:
	$(HASH_PYTHON) checks/release_hashes.py write $(RELEASE_BUILD) --releases 1.4 --commit $(RELEASE_COMMIT_1.4) \
	  --table $(RELEASE_HASHES_1.4)

compare-release-hashes-1.4:
	@mkdir -p $(RELEASE_CHECKS)
	$(HASH_PYTHON) checks/release_hashes.py compare $(RELEASE_BUILD) --releases 1.4 --table $(RELEASE_HASHES_1.4) 2>&1 \
	  | tee $(RELEASE_CHECKS)/hashes-1.4.log

# Own checks on the rebuilt layouts. Flat timing and the clock tree check
# read the netlists and parasitics of each level's whole sign-off run, so
# they stay with the sign-off targets. Release 1.1's partitions are release
# 1.0's and are checked there. Release 1.3 is checked in two sets, the spare
# base's three levels and the quiet-reset ECO's top, because each set takes
# its own netlists, layouts and RTL. Release 1.4 adds the macro clock checks
# of its partitions and their spoiled cases, and its gated-clock reset case
# reads release 1.3's spare cluster, which is rebuilt before it.
RELEASE_OWN_CHECKS_1.0 := own-scan_shift-cluster own-scan_shift-hub own-scan_shift-top own-four_state_reset-top \
  own-four_state_reset-cluster own-four_state_reset-hub own-four_state_reset-top-netlist \
  own-layout_shares-cluster own-layout_shares-hub own-layout_shares-top own-channels-top
RELEASE_OWN_CHECKS_1.1 := $(filter %-top %-top-netlist,$(RELEASE_OWN_CHECKS_1.0))
RELEASE_OWN_CHECKS_1.2 := $(RELEASE_OWN_CHECKS_1.0)
RELEASE_CHECK_VARS_1.0 :=
RELEASE_CHECK_VARS_1.1 = $(filter-out CHECK_DIR=%,$(mask_hold_check_vars))
RELEASE_CHECK_VARS_1.2 = $(filter-out CHECK_DIR=%,$(grade_check_vars))
RELEASE_OWN_CHECKS_1.3-spare := $(filter-out own-clock_tree-top,$(GRADE_OWN_CHECKS))
RELEASE_OWN_CHECKS_1.3-quiet := $(filter-out own-clock_tree-top,$(QUIET_RESET_OWN_CHECKS))
RELEASE_CHECK_VARS_1.3-spare = $(filter-out CHECK_DIR=%,$(spare_check_vars))
RELEASE_CHECK_VARS_1.3-quiet = $(filter-out CHECK_DIR=%,$(quiet_reset_check_vars))
RELEASE_OWN_CHECKS_1.4 := $(filter-out own-clock_tree-top,$(LP_OWN_CHECKS))
RELEASE_CHECK_VARS_1.4 = $(filter-out CHECK_DIR=%,$(lp_check_vars))
RELEASE_CHECK_SETS := 1.0 1.1 1.2 1.3-spare 1.3-quiet 1.4

release_checks = $(MAKE) --no-print-directory -k $(RELEASE_OWN_CHECKS_$(1)) $(RELEASE_CHECK_VARS_$(1)) \
  CHECK_DIR=$(RELEASE_CHECKS)/$(1) > $(RELEASE_CHECKS)/own-checks-$(1).log 2>&1

# Rebuild the final layouts of releases 1.0 to 1.4 through their own
# targets, compare every GDS and DEF with the committed tables, then run the
# own checks of each release in its own folder. Make redoes only what is out
# of date, so a layout edited in place is caught by its hash. Every step
# runs; any failure fails.
check-releases:
	@mkdir -p $(RELEASE_CHECKS)
	@failed=""; \
	echo "check-releases: rebuilding release 1.0, log $(RELEASE_CHECKS)/rebuild-1.0.log"; \
	{ $(MAKE) --no-print-directory route-cluster route-hub route-views-cluster route-views-hub \
	  && $(MAKE) --no-print-directory route-top; } > $(RELEASE_CHECKS)/rebuild-1.0.log 2>&1 \
	  || { tail -5 $(RELEASE_CHECKS)/rebuild-1.0.log; failed="$$failed rebuild-1.0"; }; \
	echo "check-releases: rebuilding release 1.1, log $(RELEASE_CHECKS)/rebuild-1.1.log"; \
	$(MAKE) --no-print-directory mask-hold-sources $(MASK_HOLD_DIR)/final.gds > $(RELEASE_CHECKS)/rebuild-1.1.log 2>&1 \
	  || { tail -5 $(RELEASE_CHECKS)/rebuild-1.1.log; failed="$$failed rebuild-1.1"; }; \
	echo "check-releases: rebuilding release 1.2, log $(RELEASE_CHECKS)/rebuild-1.2.log"; \
	$(MAKE) --no-print-directory grade-layouts > $(RELEASE_CHECKS)/rebuild-1.2.log 2>&1 \
	  || { tail -5 $(RELEASE_CHECKS)/rebuild-1.2.log; failed="$$failed rebuild-1.2"; }; \
	echo "check-releases: rebuilding release 1.3, log $(RELEASE_CHECKS)/rebuild-1.3.log"; \
	{ $(MAKE) --no-print-directory spare-layouts \
	  && $(MAKE) --no-print-directory $(QUIET_RESET_DIR)/final.gds; } > $(RELEASE_CHECKS)/rebuild-1.3.log 2>&1 \
	  || { tail -5 $(RELEASE_CHECKS)/rebuild-1.3.log; failed="$$failed rebuild-1.3"; }; \
	echo "check-releases: rebuilding release 1.4, log $(RELEASE_CHECKS)/rebuild-1.4.log"; \
	{ $(MAKE) --no-print-directory low-power-sources \
	  && $(MAKE) --no-print-directory lp-layouts; } > $(RELEASE_CHECKS)/rebuild-1.4.log 2>&1 \
	  || { tail -5 $(RELEASE_CHECKS)/rebuild-1.4.log; failed="$$failed rebuild-1.4"; }; \
	echo "check-releases: hashes against $(RELEASE_HASHES)"; \
	$(MAKE) --no-print-directory compare-release-hashes > $(RELEASE_CHECKS)/compare.log 2>&1 || failed="$$failed hashes"; \
	grep -E "^hashes: (FAIL|PASS)" $(RELEASE_CHECKS)/compare.log || tail -5 $(RELEASE_CHECKS)/compare.log; \
	echo "check-releases: hashes of release 1.3 against $(RELEASE_HASHES_1.3)"; \
	$(MAKE) --no-print-directory compare-release-hashes-1.3 > $(RELEASE_CHECKS)/compare-1.3.log 2>&1 || failed="$$failed hashes-1.3"; \
	grep -E "^hashes: (FAIL|PASS)" $(RELEASE_CHECKS)/compare-1.3.log || tail -5 $(RELEASE_CHECKS)/compare-1.3.log; \
	echo "check-releases: hashes of release 1.4 against $(RELEASE_HASHES_1.4)"; \
	$(MAKE) --no-print-directory compare-release-hashes-1.4 > $(RELEASE_CHECKS)/compare-1.4.log 2>&1 || failed="$$failed hashes-1.4"; \
	grep -E "^hashes: (FAIL|PASS)" $(RELEASE_CHECKS)/compare-1.4.log || tail -5 $(RELEASE_CHECKS)/compare-1.4.log; \
	for release in $(RELEASE_CHECK_SETS); do \
	  echo "check-releases: own checks of release $$release in $(RELEASE_CHECKS)/$$release"; \
	  case $$release in \
	    1.0) $(call release_checks,1.0) || failed="$$failed own-checks-1.0";; \
	    1.1) $(call release_checks,1.1) || failed="$$failed own-checks-1.1";; \
	    1.2) $(call release_checks,1.2) || failed="$$failed own-checks-1.2";; \
	    1.3-spare) $(call release_checks,1.3-spare) || failed="$$failed own-checks-1.3-spare";; \
	    1.3-quiet) $(call release_checks,1.3-quiet) || failed="$$failed own-checks-1.3-quiet";; \
	    1.4) $(call release_checks,1.4) || failed="$$failed own-checks-1.4"; \
	      grep -E "^(macro clocks|bad|check-macro-clocks-bad): " $(RELEASE_CHECKS)/own-checks-1.4.log \
	        || echo "check-releases: no macro clock finding in $(RELEASE_CHECKS)/own-checks-1.4.log";; \
	  esac; \
	  grep -E "^(scan|reset|shares|channels): " $(RELEASE_CHECKS)/own-checks-$$release.log \
	    || tail -5 $(RELEASE_CHECKS)/own-checks-$$release.log; \
	done; \
	grep -qF "$(MASK_HOLD_CHAIN_23)" $(RELEASE_CHECKS)/own-checks-1.1.log || failed="$$failed chain-23-1.1"; \
	if [ -n "$$failed" ]; then echo "check-releases: FAIL at$$failed"; exit 1; fi; \
	echo "check-releases: PASS, releases 1.0 to 1.4 rebuilt, every final GDS and DEF equal to $(RELEASE_HASHES), $(RELEASE_HASHES_1.3) and $(RELEASE_HASHES_1.4), every own check passed"

# The comparison must fail a table with one hash changed, a table without
# that row, and a build folder without the layouts, release 1.3's table
# with one hash changed, and release 1.4's layouts with one byte of a DEF
# changed. The committed tables must pass first, or those failures prove
# nothing. Release 1.4's spoiled folder links the build's layouts and holds
# a copy of the one it changes, so the build is never written.
RELEASE_BAD := $(RELEASE_CHECKS)/bad
RELEASE_BAD_ROW := 1.1,tse_top_mask_hold,mask_hold/final.gds
RELEASE_BAD_NAME = $(subst $(comma),$(space),$(RELEASE_BAD_ROW))
RELEASE_BAD_ROW_1.3 := 1.3,tse_top_1ghz_quiet,quiet_reset/final.gds
RELEASE_BAD_NAME_1.3 = $(subst $(comma),$(space),$(RELEASE_BAD_ROW_1.3))
RELEASE_BAD_FILE_1.4 := tse_hub_1ghz_lp/final.def
RELEASE_BAD_NAME_1.4 := 1.4 tse_hub_1ghz_lp $(RELEASE_BAD_FILE_1.4)
RELEASE_BAD_BUILD_1.4 := $(RELEASE_BAD)/spoiled-1.4
change_hash = awk -F, -v row="$(1)" 'BEGIN { OFS = "," } $$1 "," $$2 "," $$3 == row { $$4 = sprintf("%064d", 0) } { print }' \
  $(2) > $(3)

check-releases-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/no-layouts
	@$(MAKE) --no-print-directory compare-release-hashes RELEASE_CHECKS=$(RELEASE_BAD)/clean > $(RELEASE_BAD)/clean.log 2>&1 \
	  || { tail -5 $(RELEASE_BAD)/clean.log; echo "bad: FAIL $(RELEASE_BUILD) does not match $(RELEASE_HASHES)"; exit 1; }
	@grep "^hashes: PASS" $(RELEASE_BAD)/clean.log
	@$(MAKE) --no-print-directory compare-release-hashes-1.3 RELEASE_CHECKS=$(RELEASE_BAD)/clean-1.3 > $(RELEASE_BAD)/clean-1.3.log 2>&1 \
	  || { tail -5 $(RELEASE_BAD)/clean-1.3.log; echo "bad: FAIL $(RELEASE_BUILD) does not match $(RELEASE_HASHES_1.3)"; exit 1; }
	@grep "^hashes: PASS" $(RELEASE_BAD)/clean-1.3.log
	$(call change_hash,$(RELEASE_BAD_ROW),$(RELEASE_HASHES),$(RELEASE_BAD)/changed.csv)
	$(call change_hash,$(RELEASE_BAD_ROW_1.3),$(RELEASE_HASHES_1.3),$(RELEASE_BAD)/changed-1.3.csv)
	grep -vF "$(RELEASE_BAD_ROW)," $(RELEASE_HASHES) > $(RELEASE_BAD)/dropped.csv
	@for table in changed dropped; do \
	  ! cmp -s $(RELEASE_HASHES) $(RELEASE_BAD)/$$table.csv || { echo "bad: FAIL the $$table table equals the committed one"; exit 1; }; \
	done
	@! cmp -s $(RELEASE_HASHES_1.3) $(RELEASE_BAD)/changed-1.3.csv || { echo "bad: FAIL the changed-1.3 table equals the committed one"; exit 1; }
	@for case in changed:$(RELEASE_BAD)/changed.csv:$(RELEASE_BUILD):differs \
	    dropped:$(RELEASE_BAD)/dropped.csv:$(RELEASE_BUILD):"has no row" \
	    empty:$(RELEASE_HASHES):$(RELEASE_BAD)/no-layouts:missing; do \
	  IFS=: read name table folder finding <<< "$$case"; \
	  echo "bad: comparing $$folder with $$table"; \
	  if $(MAKE) --no-print-directory compare-release-hashes RELEASE_HASHES=$$table RELEASE_BUILD=$$folder \
	      RELEASE_CHECKS=$(RELEASE_BAD)/$$name > $(RELEASE_BAD)/$$name.log 2>&1; then \
	    echo "bad: FAIL the comparison passed the $$name case"; exit 1; fi; \
	  grep -E "^hashes: FAIL" $(RELEASE_BAD)/$$name.log | head -3; \
	  grep -qF "hashes: FAIL $(RELEASE_BAD_NAME) $$finding" $(RELEASE_BAD)/$$name.log \
	    || { echo "bad: FAIL no finding \"$$finding\" for $(RELEASE_BAD_NAME)"; exit 1; }; \
	done
	@echo "bad: comparing $(RELEASE_BUILD) with $(RELEASE_BAD)/changed-1.3.csv"
	@if $(MAKE) --no-print-directory compare-release-hashes-1.3 RELEASE_HASHES_1.3=$(RELEASE_BAD)/changed-1.3.csv \
	    RELEASE_CHECKS=$(RELEASE_BAD)/changed-1.3 > $(RELEASE_BAD)/changed-1.3.log 2>&1; then \
	  echo "bad: FAIL the comparison passed the changed-1.3 case"; exit 1; fi
	@grep -E "^hashes: FAIL" $(RELEASE_BAD)/changed-1.3.log | head -3
	@grep -qF "hashes: FAIL $(RELEASE_BAD_NAME_1.3) differs" $(RELEASE_BAD)/changed-1.3.log \
	  || { echo "bad: FAIL no finding \"differs\" for $(RELEASE_BAD_NAME_1.3)"; exit 1; }
	@grep -qF "of release 1.3 differ" $(RELEASE_BAD)/changed-1.3.log || { echo "bad: FAIL the finding does not name release 1.3"; exit 1; }
	@$(MAKE) --no-print-directory compare-release-hashes-1.4 RELEASE_CHECKS=$(RELEASE_BAD)/clean-1.4 > $(RELEASE_BAD)/clean-1.4.log 2>&1 \
	  || { tail -5 $(RELEASE_BAD)/clean-1.4.log; echo "bad: FAIL $(RELEASE_BUILD) does not match $(RELEASE_HASHES_1.4)"; exit 1; }
	@grep "^hashes: PASS" $(RELEASE_BAD)/clean-1.4.log
	@for name in $$(awk -F, '$$1 == "1.4" { print $$3 }' $(RELEASE_HASHES_1.4)); do \
	  mkdir -p $(RELEASE_BAD_BUILD_1.4)/$$(dirname $$name) && ln -s $(abspath $(RELEASE_BUILD))/$$name $(RELEASE_BAD_BUILD_1.4)/$$name; \
	done
	rm $(RELEASE_BAD_BUILD_1.4)/$(RELEASE_BAD_FILE_1.4)
	cp $(RELEASE_BUILD)/$(RELEASE_BAD_FILE_1.4) $(RELEASE_BAD_BUILD_1.4)/$(RELEASE_BAD_FILE_1.4)
	printf Z | dd of=$(RELEASE_BAD_BUILD_1.4)/$(RELEASE_BAD_FILE_1.4) bs=1 conv=notrunc status=none \
	  seek=$$(($$(stat -c %s $(RELEASE_BUILD)/$(RELEASE_BAD_FILE_1.4)) / 2))
	@[ "$$(cmp -l $(RELEASE_BUILD)/$(RELEASE_BAD_FILE_1.4) $(RELEASE_BAD_BUILD_1.4)/$(RELEASE_BAD_FILE_1.4) | wc -l)" -eq 1 ] \
	  || { echo "bad: FAIL the spoiled $(RELEASE_BAD_FILE_1.4) does not differ in exactly one byte"; exit 1; }
	@echo "bad: comparing $(RELEASE_BAD_BUILD_1.4) with $(RELEASE_HASHES_1.4)"
	@if $(MAKE) --no-print-directory compare-release-hashes-1.4 RELEASE_BUILD=$(RELEASE_BAD_BUILD_1.4) \
	    RELEASE_CHECKS=$(RELEASE_BAD)/spoiled-1.4-checks > $(RELEASE_BAD)/spoiled-1.4.log 2>&1; then \
	  echo "bad: FAIL the comparison passed the spoiled-1.4 case"; exit 1; fi
	@grep -E "^hashes: FAIL" $(RELEASE_BAD)/spoiled-1.4.log | head -3
	@grep -qF "hashes: FAIL $(RELEASE_BAD_NAME_1.4) differs" $(RELEASE_BAD)/spoiled-1.4.log \
	  || { echo "bad: FAIL no finding \"differs\" for $(RELEASE_BAD_NAME_1.4)"; exit 1; }
	@grep -qE "^hashes: FAIL, 1 of [0-9]+ files of release 1.4 differ" $(RELEASE_BAD)/spoiled-1.4.log \
	  || { echo "bad: FAIL the spoiled folder did not fail on exactly one file of release 1.4"; exit 1; }
	@echo "check-releases-bad: releases 1.0 to 1.2 failed on the changed hash, the dropped row and the missing layouts, release 1.3 on the changed hash and release 1.4 on the spoiled DEF"

# Mask list of a metal-only ECO, tried on the grade's top and spoiled copies
# of it. An added M3 box and a moved M3-M4 via must pass with exactly their
# masks listed, and an M1 box inside a pin must pass with M1 unchanged. A box
# on M1 or Active, an M1 box reaching past a pin, a moved standard cell and a
# file cut in half must fail, with no list written.
MASKS_BASE ?= build/tse_top_1ghz/final.gds
MASKS_DIR ?= build/compare-masks
MASKS_PASS := m3:M3 via:M3,V3,M4 m1pin:
MASKS_FAIL := m1:M1 m1edge:M1 active:Active move:Active
compare_masks = $(PYTHON) flow/compare_masks.py compare $(MASKS_BASE) $(MASKS_DIR)/$(1).gds $(MASKS_DIR)/$(1).masks \
  > $(MASKS_DIR)/$(1).log 2>&1

compare-masks-bad:
	@test -f $(MASKS_BASE) || { echo "bad: FAIL no layout $(MASKS_BASE)"; exit 1; }
	@rm -rf $(MASKS_DIR) && mkdir -p $(MASKS_DIR)
	ln -s $(abspath $(MASKS_BASE)) $(MASKS_DIR)/same.gds
	$(call compare_masks,same) || { cat $(MASKS_DIR)/same.log; echo "bad: FAIL the layout differs from itself"; exit 1; }
	@test -f $(MASKS_DIR)/same.masks && ! test -s $(MASKS_DIR)/same.masks || { echo "bad: FAIL no empty list for the same layout"; exit 1; }
	@echo "bad: same layout passes with no mask listed"
	@for case in $(MASKS_PASS); do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(PYTHON) flow/compare_masks.py spoil $$name $(MASKS_BASE) $(MASKS_DIR)/$$name.gds || exit 1; \
	  $(call compare_masks,$$name) || { cat $(MASKS_DIR)/$$name.log; echo "bad: FAIL the $$name copy failed"; exit 1; }; \
	  listed=$$(paste -sd, $(MASKS_DIR)/$$name.masks); \
	  [ "$$listed" = "$$expected" ] || { echo "bad: FAIL the $$name copy listed '$$listed', not '$$expected'"; exit 1; }; \
	  echo "bad: $$name copy passes with masks $${listed:-none}"; \
	done
	@grep -E "^masks: +M1: 1 shape inside existing M1, mask unchanged" $(MASKS_DIR)/m1pin.log \
	  || { echo "bad: FAIL the m1pin copy was not judged inside existing M1"; exit 1; }
	@for case in $(MASKS_FAIL); do \
	  name=$${case%%:*}; finding=$${case#*:}; \
	  $(PYTHON) flow/compare_masks.py spoil $$name $(MASKS_BASE) $(MASKS_DIR)/$$name.gds || exit 1; \
	  if $(call compare_masks,$$name); then echo "bad: FAIL the comparison passed the $$name copy"; exit 1; fi; \
	  grep -E "^masks: FAIL $$finding " $(MASKS_DIR)/$$name.log || { echo "bad: FAIL no $$finding finding for the $$name copy"; exit 1; }; \
	  ! test -e $(MASKS_DIR)/$$name.masks || { echo "bad: FAIL a list was written for the $$name copy"; exit 1; }; \
	  echo "bad: $$name copy caught"; \
	done
	head -c $$(($$(stat -c %s $(MASKS_BASE)) / 2)) $(MASKS_BASE) > $(MASKS_DIR)/cut.gds
	@if $(call compare_masks,cut); then echo "bad: FAIL the comparison passed the cut file"; exit 1; fi
	@grep -E "^masks: FAIL .*does not parse" $(MASKS_DIR)/cut.log || { echo "bad: FAIL no parse finding for the cut file"; exit 1; }
	@echo "compare-masks-bad: the metal changes and the M1 box inside a pin passed, every other change and the cut file failed"
