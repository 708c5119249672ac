# Hand-off command lines: the views of every routed level, written and read back

LAYPNR ?= laypnr
HANDOFF_PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR := build/handoff
HANDOFF_TOP_ROUTED ?= build/tse_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Sources whose change since the recorded commit the manifest lists
HANDOFF_SOURCES := $(strip Makefile rtl constraints flow tools designs $(HANDOFF_ECO_SOURCES))

# Release 1.1: the mask-hold ECO's top over release 1.0's partitions
HANDOFF_RELEASE_DIR := build/handoff
HANDOFF_1_1_DIR := build/handoff-1.1

# Chain 23 gains the MASK_HOLD register, so its output is no longer inverted
HANDOFF_1_1_CHAIN_23 := scan: chain 23: 472 flops, output true, clock pclk

.PHONY: handoff handoff-1.1 handoff-1.1-partitions $(addprefix handoff-,$(LEVELS))

# The top's views and checks read the partitions' hand-off, so the levels
# run one after the other
.NOTPARALLEL: handoff handoff-top

handoff: handoff-top
	@echo "handoff: every level written and read back under $(HANDOFF_DIR)"

handoff-top: handoff-cluster handoff-hub

# Release 1.1 takes the top from the mask-hold ECO and writes the partitions
# again from the same routed files, which must then match release 1.0's
handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1_1_DIR) HANDOFF_TOP_ROUTED=$(MASK_HOLD_DIR) \
	  HANDOFF_ECO_SOURCES=eco
	@echo "handoff-1.1: tracing the scan chains of $(MASK_HOLD_DIR)/final.v"
	$(HANDOFF_PYTHON) checks/scan_chains.py $(MASK_HOLD_DIR)/final.v $(foreach level,cluster hub,--block build/tse_$(level)/final.v) \
	  > $(HANDOFF_1_1_DIR)/logs/tse_top_scan_chains.log
	@grep -E "^scan: (chain 2[0-3]:|[0-9]+ scan flops)" $(HANDOFF_1_1_DIR)/logs/tse_top_scan_chains.log
	@grep -qF "$(HANDOFF_1_1_CHAIN_23)" $(HANDOFF_1_1_DIR)/logs/tse_top_scan_chains.log \
	  || { echo "handoff-1.1: FAIL chain 23 is not \"$(HANDOFF_1_1_CHAIN_23)\""; exit 1; }
	$(MAKE) --no-print-directory handoff-1.1-partitions
	@echo "handoff-1.1: the top from $(MASK_HOLD_DIR), the partitions those of release 1.0, under $(HANDOFF_1_1_DIR)"

# Compare the partitions' files of both sets by checksum. The manifests'
# comment lines record the commit and the state of the sources when each set
# was written, so only their checksum lines are compared.
handoff-1.1-partitions:
	@for level in cluster hub; do \
	  released=$(HANDOFF_RELEASE_DIR)/tse_$$level; current=$(HANDOFF_1_1_DIR)/tse_$$level; \
	  for folder in $$released $$current; do \
	    [ -s $$folder/manifest.sha256 ] || { echo "handoff-1.1: FAIL no hand-off of tse_$$level in $$folder"; exit 1; }; \
	  done; \
	  unpaired=$$({ ls $$released; ls $$current; } | sort | uniq -u | tr '\n' ' '); \
	  [ -z "$$unpaired" ] || { echo "handoff-1.1: FAIL tse_$$level files in one set only: $$unpaired"; exit 1; }; \
	  differing=0; count=0; \
	  for name in $$(ls $$released); do \
	    if [ $$name = manifest.sha256 ]; then \
	      old=$$(grep -v '^#' $$released/$$name | sha256sum); new=$$(grep -v '^#' $$current/$$name | sha256sum); \
	    else \
	      old=$$(sha256sum < $$released/$$name); new=$$(sha256sum < $$current/$$name); \
	    fi; \
	    count=$$((count + 1)); \
	    [ "$$old" = "$$new" ] || { echo "handoff-1.1: FAIL tse_$$level/$$name differs from release 1.0"; differing=$$((differing + 1)); }; \
	  done; \
	  [ $$differing -eq 0 ] || { echo "handoff-1.1: FAIL $$differing of $$count files of tse_$$level differ"; exit 1; }; \
	  echo "handoff-1.1: tse_$$level, $$count files identical to $$released (sha256)"; \
	done

# Inputs taken from each routed level as they stand, so that the layout never reruns here
HANDOFF_SUFFIX ?=
HANDOFF_HUB_ROUTED ?=
handoff_from = $(if $(filter top,$(1)),$(HANDOFF_TOP_ROUTED),$(if $(and $(filter hub,$(1)),$(HANDOFF_HUB_ROUTED)),$(HANDOFF_HUB_ROUTED),build/tse_$(1)$(HANDOFF_SUFFIX)))
handoff_routed = $(foreach kind,odb def gds v spef,$(call handoff_from,$(1))/final.$(kind)) constraints/tse_$(1).sdc
handoff_views = $(call handoff_from,$(1))/route_views/tse_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_from,$(1))/route_views/tse_$(1)_$(corner).lib)
HANDOFF_INPUTS_cluster = $(call handoff_routed,cluster) $(call handoff_views,cluster)
HANDOFF_INPUTS_hub = $(call handoff_routed,hub) $(call handoff_views,hub)
HANDOFF_INPUTS_top = $(call handoff_routed,top) $(call handoff_views,cluster) $(call handoff_views,hub) \
  $(foreach level,cluster hub,$(HANDOFF_DIR)/tse_$(level)/tse_$(level).lef)

# Pairs of files whose first must not be older than its second
HANDOFF_ORDER_cluster = $(call handoff_from,cluster)/route_views/tse_cluster.lef:$(call handoff_from,cluster)/final.odb
HANDOFF_ORDER_hub = $(call handoff_from,hub)/route_views/tse_hub.lef:$(call handoff_from,hub)/final.odb
HANDOFF_ORDER_top = $(HANDOFF_TOP_ROUTED)/final.odb:$(call handoff_from,cluster)/route_views/tse_cluster.lef \
  $(HANDOFF_TOP_ROUTED)/final.odb:$(call handoff_from,hub)/route_views/tse_hub.lef \
  $(HANDOFF_TOP_ROUTED)/final.gds:$(call handoff_from,cluster)/final.gds $(HANDOFF_TOP_ROUTED)/final.gds:$(call handoff_from,hub)/final.gds

# Copy the partitions' views that the top was laid out over, and write the
# top's own, one session a corner
define handoff_views_partition
	for corner in $(HANDOFF_CORNERS); do cp $(call handoff_from,$(1))/route_views/tse_$(1)_$$$$corner.lib $(2)/; done
	cp $(call handoff_from,$(1))/route_views/tse_$(1).lef $(2)/
endef

define handoff_views_top
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: views of tse_top at $$$$corner"; \
	  $(call handoff_env,top) CORNER=$$$$corner VIEWS_DIR=$(2) \
	    $(LAYPNR) -exit flow/write_top_views.tcl > $(HANDOFF_LOGS)/tse_top_views_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tse_top_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" $(HANDOFF_LOGS)/tse_top_views_$$$$corner.log; \
	done
endef

# Settings of a session on a routed level. TSE_MODE is cleared so that only
# the SDC writer sets it. The top reads the partitions' hand-off views.
HANDOFF_GRADE_ENV ?=
handoff_env = env -u TSE_MODE $(HANDOFF_GRADE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) BUILD_DIR=$(call handoff_from,$(1)) \
  SDC_FILE=constraints/tse_$(1).sdc CLUSTER_VIEWS=$(HANDOFF_DIR)/tse_cluster HUB_VIEWS=$(HANDOFF_DIR)/tse_hub
HANDOFF_PARTITIONS_cluster :=
HANDOFF_PARTITIONS_hub :=
HANDOFF_PARTITIONS_top := $(HANDOFF_DIR)/tse_cluster $(HANDOFF_DIR)/tse_hub

# A constraint that matches nothing, in the level's SDC or in a written one
UNMATCHED := STA-0(36[0-9]|471)|not found\.|does nothing

# Spare table of a level with spare cells, and the masks that a metal-only
# ECO changed, for sets that have them
HANDOFF_SPARES ?=
HANDOFF_MASKS ?=
define handoff_spares
LAYOUT_DB=$(call handoff_from,$(1))/final.odb SPARE_TABLE=$(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_spares.csv \
	  $(LAYPNR) -exit flow/spare_table.tcl > $(HANDOFF_LOGS)/tse_$(1)_spares.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/tse_$(1)_spares.log; exit 1; }; grep "^spare table:" $(HANDOFF_LOGS)/tse_$(1)_spares.log
endef

# One level's hand-off. It is built in a folder of its own and moved into
# place only once every file has been written and read back.
define handoff_rule
handoff-$(1):
	@echo "handoff: tse_$(1)"
	@missing=0; for file in $(HANDOFF_INPUTS_$(1)); do \
	  [ -s $$$$file ] || { echo "handoff: FAIL missing $$$$file"; missing=1; }; \
	done; [ $$$$missing -eq 0 ]
	@for pair in $(HANDOFF_ORDER_$(1)); do \
	  newer=$$$${pair%%:*}; older=$$$${pair##*:}; \
	  [ ! $$$$older -nt $$$$newer ] || { echo "handoff: FAIL $$$$older is newer than $$$$newer"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/tse_$(1) $(HANDOFF_DIR)/tse_$(1).partial $(HANDOFF_LOGS)/tse_$(1)_*
	mkdir -p $(HANDOFF_DIR)/tse_$(1).partial $(HANDOFF_LOGS)

	cp $(call handoff_from,$(1))/final.gds $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).gds
	cp $(call handoff_from,$(1))/final.v $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).v
	cp $(call handoff_from,$(1))/final.spef $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).spef
	$(call $(if $(filter top,$(1)),handoff_views_top,handoff_views_partition),$(1),$(HANDOFF_DIR)/tse_$(1).partial)
	$(HANDOFF_PYTHON) flow/open_keepout.py $(call handoff_from,$(1))/final.def $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).lef

	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: constraints of tse_$(1) in mode $$$$mode"; \
	  $(call handoff_env,$(1)) LEVEL=tse_$(1) TSE_MODE=$$$$mode \
	    OUT_SDC=$(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_$$$$mode.sdc \
	    $(LAYPNR) -exit flow/write_mode_sdc.tcl > $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log; exit 1; }; \
	  ! grep -E "$(UNMATCHED)" $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log || { echo "handoff: FAIL unmatched names"; exit 1; }; \
	  grep "^sdc:" $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log; \
	done

	$(HANDOFF_PYTHON) flow/pin_table.py $(call handoff_from,$(1))/final.def $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_pins.csv
	$(if $(HANDOFF_SPARES),$(call handoff_spares,$(1)))
	$(if $(and $(HANDOFF_MASKS),$(filter top,$(1))),cp $(HANDOFF_MASKS) $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_changed_masks.txt)

	@echo "handoff: reading back the GDS of tse_$(1)"
	$(GDS_PYTHON) flow/check_gds.py tse_$(1) $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).gds $(call handoff_from,$(1))/final.def
	@echo "handoff: reading back the LEF and Liberty of tse_$(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=tse_$(1) HANDOFF_DIR=$(HANDOFF_DIR)/tse_$(1).partial ROUTED_DEF=$(call handoff_from,$(1))/final.def \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/check_handoff_views.tcl > $(HANDOFF_LOGS)/tse_$(1)_check_views.log 2>&1 \
	  || { grep "^check:" $(HANDOFF_LOGS)/tse_$(1)_check_views.log; tail -5 $(HANDOFF_LOGS)/tse_$(1)_check_views.log; exit 1; }
	@grep "^check:" $(HANDOFF_LOGS)/tse_$(1)_check_views.log
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: reading back tse_$(1) in mode $$$$mode on its netlist and parasitics"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=tse_$(1) MODE=$$$$mode HANDOFF_DIR=$(HANDOFF_DIR)/tse_$(1).partial \
	    PARTITION_DIRS="$(HANDOFF_PARTITIONS_$(1))" \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/check_handoff_sdc.tcl > $(HANDOFF_LOGS)/tse_$(1)_check_$$$$mode.log 2>&1 \
	    || { grep "^check:" $(HANDOFF_LOGS)/tse_$(1)_check_$$$$mode.log; tail -5 $(HANDOFF_LOGS)/tse_$(1)_check_$$$$mode.log; exit 1; }; \
	  ! grep -E "$(UNMATCHED)" $(HANDOFF_LOGS)/tse_$(1)_check_$$$$mode.log || { echo "handoff: FAIL unmatched names"; exit 1; }; \
	  grep "^check:" $(HANDOFF_LOGS)/tse_$(1)_check_$$$$mode.log; \
	done

	@echo "handoff: manifest of tse_$(1)"
	@commit=$$$$(git rev-parse HEAD) || { echo "handoff: FAIL no commit to record"; exit 1; }; \
	  changed=$$$$(git status --porcelain -- $(HANDOFF_SOURCES) | awk '{print $$$$2}' | tr '\n' ' '); \
	  current=yes; $(MAKE_COMMAND) -q $(call handoff_from,$(1))/final.gds > /dev/null 2>&1 || current=no; \
	  cd $(HANDOFF_DIR)/tse_$(1).partial && { \
	    echo "# Duiker-TSE hand-off of tse_$(1)"; \
	    echo "# commit $$$$commit"; \
	    echo "# sources changed since that commit: $$$${changed:-none}"; \
	    echo "# routed layout current with the sources: $$$$current"; \
	    sha256sum $$$$(ls | sort); \
	  } > ../tse_$(1).manifest && mv ../tse_$(1).manifest manifest.sha256 && sha256sum --quiet -c manifest.sha256
	@grep "^#" $(HANDOFF_DIR)/tse_$(1).partial/manifest.sha256
	mv $(HANDOFF_DIR)/tse_$(1).partial $(HANDOFF_DIR)/tse_$(1)
	@echo "handoff: tse_$(1) complete in $(HANDOFF_DIR)/tse_$(1)"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))
