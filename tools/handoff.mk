# Hand-off command lines: the views of every routed level, written and read back

LAYPNR ?= laypnr
HANDOFF_PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Sources whose change since the recorded commit the manifest lists
HANDOFF_SOURCES := Makefile rtl constraints flow tools designs

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

# The top's views and checks read the partitions' hand-off, so the levels
# run one after the other
.NOTPARALLEL: handoff handoff-top

handoff: handoff-top
	@echo "handoff: every level written and read back under $(HANDOFF_DIR)"

handoff-top: handoff-cluster handoff-hub

# Inputs taken from each routed level as they stand, so that the layout never reruns here
handoff_routed = $(foreach kind,odb def gds v spef,build/tse_$(1)/final.$(kind)) constraints/tse_$(1).sdc
handoff_views = build/tse_$(1)/route_views/tse_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/tse_$(1)/route_views/tse_$(1)_$(corner).lib)
HANDOFF_INPUTS_cluster = $(call handoff_routed,cluster) $(call handoff_views,cluster)
HANDOFF_INPUTS_hub = $(call handoff_routed,hub) $(call handoff_views,hub)
HANDOFF_INPUTS_top = $(call handoff_routed,top) $(call handoff_views,cluster) $(call handoff_views,hub) \
  $(foreach level,cluster hub,$(HANDOFF_DIR)/tse_$(level)/tse_$(level).lef)

# Pairs of files whose first must not be older than its second
HANDOFF_ORDER_cluster = build/tse_cluster/route_views/tse_cluster.lef:build/tse_cluster/final.odb
HANDOFF_ORDER_hub = build/tse_hub/route_views/tse_hub.lef:build/tse_hub/final.odb
HANDOFF_ORDER_top = build/tse_top/final.odb:build/tse_cluster/route_views/tse_cluster.lef \
  build/tse_top/final.odb:build/tse_hub/route_views/tse_hub.lef \
  build/tse_top/final.gds:build/tse_cluster/final.gds build/tse_top/final.gds:build/tse_hub/final.gds

# Copy the partitions' views that the top was laid out over, and write the
# top's own, one session a corner
define handoff_views_partition
	for corner in $(HANDOFF_CORNERS); do cp build/tse_$(1)/route_views/tse_$(1)_$$$$corner.lib $(2)/; done
	cp build/tse_$(1)/route_views/tse_$(1).lef $(2)/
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
handoff_env = env -u TSE_MODE PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) BUILD_DIR=build/tse_$(1) \
  SDC_FILE=constraints/tse_$(1).sdc CLUSTER_VIEWS=$(HANDOFF_DIR)/tse_cluster HUB_VIEWS=$(HANDOFF_DIR)/tse_hub
HANDOFF_PARTITIONS_cluster :=
HANDOFF_PARTITIONS_hub :=
HANDOFF_PARTITIONS_top := $(HANDOFF_DIR)/tse_cluster $(HANDOFF_DIR)/tse_hub

# A constraint that matches nothing, in the level's SDC or in a written one
UNMATCHED := STA-0(36[0-9]|471)|not found\.|does nothing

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

	cp build/tse_$(1)/final.gds $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).gds
	cp build/tse_$(1)/final.v $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).v
	cp build/tse_$(1)/final.spef $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).spef
	$(call $(if $(filter top,$(1)),handoff_views_top,handoff_views_partition),$(1),$(HANDOFF_DIR)/tse_$(1).partial)
	$(HANDOFF_PYTHON) flow/open_keepout.py build/tse_$(1)/final.def $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).lef

	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: constraints of tse_$(1) in mode $$$$mode"; \
	  $(call handoff_env,$(1)) LEVEL=tse_$(1) TSE_MODE=$$$$mode \
	    OUT_SDC=$(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_$$$$mode.sdc \
	    $(LAYPNR) -exit flow/write_mode_sdc.tcl > $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log; exit 1; }; \
	  ! grep -E "$(UNMATCHED)" $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log || { echo "handoff: FAIL unmatched names"; exit 1; }; \
	  grep "^sdc:" $(HANDOFF_LOGS)/tse_$(1)_sdc_$$$$mode.log; \
	done

	$(HANDOFF_PYTHON) flow/pin_table.py build/tse_$(1)/final.def $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1)_pins.csv

	@echo "handoff: reading back the GDS of tse_$(1)"
	$(GDS_PYTHON) flow/check_gds.py tse_$(1) $(HANDOFF_DIR)/tse_$(1).partial/tse_$(1).gds build/tse_$(1)/final.def
	@echo "handoff: reading back the LEF and Liberty of tse_$(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=tse_$(1) HANDOFF_DIR=$(HANDOFF_DIR)/tse_$(1).partial ROUTED_DEF=build/tse_$(1)/final.def \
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
	  current=yes; $(MAKE_COMMAND) -q build/tse_$(1)/final.gds > /dev/null 2>&1 || current=no; \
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
