# Floorplan and channel checks of the row-slot derivative

ROW_CHECK_DIR ?= build/checks-row

# Partition views of the top, the final partitions' unless given
ROW_CHECK_LEFS ?= $(ROW_PARTITION_LEFS)
row_check_views = CLUSTER_VIEWS=$(patsubst %/,%,$(dir $(filter %/tse_cluster.lef,$(ROW_CHECK_LEFS)))) \
  HUB_VIEWS=$(patsubst %/,%,$(dir $(filter %/tse_hub.lef,$(ROW_CHECK_LEFS))))
row_check_stage = $(if $(filter route.odb final.odb route.def final.def,$(notdir $(1))),route,place)
row_floorplan_check = $(call row_env,$(1)) $(row_check_views) LEVEL=tse_$(1) CHECK_DEF=$(2) \
  CHECK_STAGE=$(call row_check_stage,$(2)) $(LAYPNR) -exit flow/check_floorplan.tcl

.PHONY: check-floorplan-cluster-row check-floorplan-hub-row check-floorplan-top-row own-channels-top-row \
  check-floorplan-row-bad own-channels-top-row-bad

# Floorplan and scan rules of a placed level. The checks read the layouts as
# they are and have no layout as a prerequisite, so that a check never starts
# a level's stages again.
check-floorplan-cluster-row check-floorplan-hub-row check-floorplan-top-row: check-floorplan-%-row:
	@mkdir -p $(ROW_CHECK_DIR)
	@test -f $(or $(CHECK_DEF),build/tse_$*_row/place.odb) || { echo "check: FAIL no layout $(or $(CHECK_DEF),build/tse_$*_row/place.odb)"; exit 1; }
	$(call row_floorplan_check,$*,$(or $(CHECK_DEF),build/tse_$*_row/place.odb)) 2>&1 | tee $(ROW_CHECK_DIR)/check_floorplan-$*.log
	@grep -q "^check: PASS" $(ROW_CHECK_DIR)/check_floorplan-$*.log

# Channels and keep-out of the routed top
own-channels-top-row: CHANNELS_DB = build/tse_top_row/final.odb
own-channels-top-row:
	@mkdir -p $(ROW_CHECK_DIR)
	@test -f $(CHANNELS_DB) || { echo "channels: FAIL no layout $(CHANNELS_DB)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(CHANNELS_DB) BLOCK_LEFS="$(ROW_CHECK_LEFS)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/channels.tcl 2>&1 | tee $(ROW_CHECK_DIR)/channels-top.log
	@grep -q "^channels: PASS$$" $(ROW_CHECK_DIR)/channels-top.log

# Spoiled tops: the keep-out moved south to y 8 um, which leaves 18.9 um
# under cluster 3, and the mirrored cluster 2 moved 0.024 um west onto the
# 0.048 um grid, which takes its pins off the top's M5 tracks. The clean
# layout must pass each rule first, or the finding proves nothing.
ROW_BAD_DB ?= build/tse_top_row/place.odb
ROW_BAD_KEEPOUT_Y := 8
ROW_BAD_MIRROR := u_cluster2
row_bad = $(ROW_CHECK_DIR)/bad
row_spoil = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(1) BAD_DB=$(row_bad)/$(3).odb BLOCK_LEFS="$(ROW_CHECK_LEFS)" \
  KEEPOUT_Y=$(ROW_BAD_KEEPOUT_Y) INSTANCE=$(ROW_BAD_MIRROR) $(LAYPNR) -threads $(CHECK_THREADS) -exit \
  $(CASES_DIR)/bad_row_$(2).tcl > $(row_bad)/$(3).log 2>&1 || { tail -5 $(row_bad)/$(3).log; exit 1; }
ROW_KEEPOUT_FINDING := channel between the keep-out and u_cluster3
ROW_MIRROR_FINDING := $(ROW_BAD_MIRROR) pins on the top's tracks

check-floorplan-row-bad:
	@mkdir -p $(row_bad)
	@test -f $(ROW_BAD_DB) || { echo "bad: FAIL no layout $(ROW_BAD_DB)"; exit 1; }
	@echo "bad: checking the clean top $(ROW_BAD_DB)"
	$(call row_floorplan_check,top,$(ROW_BAD_DB)) > $(row_bad)/clean.check.log 2>&1 || { tail -5 $(row_bad)/clean.check.log; exit 1; }
	@grep -E "^check: (PASS|FAIL) tse_top" $(row_bad)/clean.check.log
	@for finding in "$(ROW_KEEPOUT_FINDING)" "$(ROW_MIRROR_FINDING)"; do \
	  grep "^check: ok   $$finding" $(row_bad)/clean.check.log \
	    || { echo "bad: FAIL $(ROW_BAD_DB) already breaks the rule '$$finding'"; exit 1; }; \
	done
	$(call row_spoil,$(ROW_BAD_DB),keepout,keepout)
	$(call row_spoil,$(ROW_BAD_DB),mirror,mirror)
	@for case in keepout mirror; do \
	  grep "^spoiled:" $(row_bad)/$$case.log; \
	  echo "bad: checking $(row_bad)/$$case.odb"; \
	  $(call row_floorplan_check,top,$(row_bad)/$$case.odb) > $(row_bad)/$$case.check.log 2>&1 \
	    || { tail -5 $(row_bad)/$$case.check.log; exit 1; }; \
	  grep "^check: FAIL" $(row_bad)/$$case.check.log; \
	done
	@grep -q "^check: FAIL $(ROW_KEEPOUT_FINDING) is 18.90 um" $(row_bad)/keepout.check.log \
	  || { echo "bad: FAIL no finding under cluster 3 for the moved keep-out"; exit 1; }
	@grep -q "^check: FAIL $(ROW_MIRROR_FINDING)" $(row_bad)/mirror.check.log \
	  || { echo "bad: FAIL no off-track finding for the moved $(ROW_BAD_MIRROR)"; exit 1; }
	@echo "bad: moved keep-out and mirrored cluster on the grid caught"

# Spoiled routed top for the channels check: the keep-out moved south as
# above. The clean layout must pass the whole check first.
own-channels-top-row-bad: CHANNELS_DB = build/tse_top_row/final.odb
own-channels-top-row-bad:
	@mkdir -p $(row_bad)
	@test -f $(CHANNELS_DB) || { echo "bad: FAIL no layout $(CHANNELS_DB)"; exit 1; }
	@echo "bad: checking the clean top $(CHANNELS_DB)"
	@$(MAKE) --no-print-directory own-channels-top-row CHANNELS_DB=$(CHANNELS_DB) ROW_CHECK_DIR=$(row_bad)/channels-clean \
	  > /dev/null 2>&1 || { grep "^channels: FAIL" $(row_bad)/channels-clean/channels-top.log; \
	  echo "bad: FAIL $(CHANNELS_DB) fails the channels check already"; exit 1; }
	@grep "^channels: PASS channel between the keep-out and u_cluster3" $(row_bad)/channels-clean/channels-top.log
	$(call row_spoil,$(CHANNELS_DB),keepout,channels-keepout)
	@grep "^spoiled:" $(row_bad)/channels-keepout.log
	@echo "bad: checking $(row_bad)/channels-keepout.odb"
	@if $(MAKE) --no-print-directory own-channels-top-row CHANNELS_DB=$(row_bad)/channels-keepout.odb \
	    ROW_CHECK_DIR=$(row_bad)/channels-keepout > /dev/null 2>&1; then \
	  echo "bad: FAIL the channels check passed the moved keep-out"; exit 1; fi
	@grep "^channels: FAIL" $(row_bad)/channels-keepout/channels-top.log
	@grep -q "^channels: FAIL channel between the keep-out and u_cluster3 18.90 um" $(row_bad)/channels-keepout/channels-top.log \
	  || { echo "bad: FAIL no finding under cluster 3"; exit 1; }
	@echo "bad: moved keep-out caught by the channels check"
