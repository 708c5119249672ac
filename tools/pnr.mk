# Layout command lines: floorplan, placement, partition views, pictures and the floorplan check

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB := $(wildcard flow/lib/*.tcl)
VIEW_CORNERS := SS TT FF

.PHONY: $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
        $(addprefix views-,cluster hub) $(addprefix picture-,$(LEVELS)) \
        $(addprefix check-floorplan-,$(LEVELS)) check-floorplan pictures
.PRECIOUS: build/tse_%/floorplan.def build/tse_%/place.def

# Settings of every layout run of one level; the top reads the partitions' views
pnr_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) BUILD_DIR=build/tse_$(1) \
  NETLIST=build/tse_$(1)/synth.v SDC_FILE=constraints/tse_$(1).sdc \
  CLUSTER_DEF=build/tse_cluster/floorplan.def \
  CLUSTER_VIEWS=build/tse_cluster/views HUB_VIEWS=build/tse_hub/views

# Inputs of each level's floorplan beyond its own netlist
FLOORPLAN_INPUTS_cluster :=
FLOORPLAN_INPUTS_hub := build/tse_cluster/floorplan.def
FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)/views/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)/views/tse_$(level)_$(corner).lib))

# Floorplan: outline, macros, pins, taps, grid and scan twins
build/tse_%/floorplan.def: build/tse_%/synth.v constraints/tse_%.sdc flow/tse_%/setup.tcl \
    flow/tse_%/floorplan.tcl $(FLOW_LIB) $$(FLOORPLAN_INPUTS_$$*)
	@echo "floorplan of tse_$*"
	$(call pnr_env,$*) $(LAYPNR) -exit flow/tse_$*/floorplan.tcl 2>&1 | tee build/tse_$*/floorplan.log
	@grep -q "^wrote build/tse_$*/floorplan.odb" build/tse_$*/floorplan.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" build/tse_$*/floorplan.log || { echo "floorplan: a constraint matches nothing"; exit 1; }

# Placement: timing-driven placement, scan stitching, repair and legalization
build/tse_%/place.def: build/tse_%/floorplan.def flow/tse_%/place.tcl
	@echo "placement of tse_$*"
	$(call pnr_env,$*) $(LAYPNR) -exit flow/tse_$*/place.tcl 2>&1 | tee build/tse_$*/place.log
	@grep -q "^wrote build/tse_$*/place.odb" build/tse_$*/place.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" build/tse_$*/place.log || { echo "place: a constraint matches nothing"; exit 1; }

# Partition views, one session a corner so that each keeps its own delays
define views_rule
build/tse_$(1)/views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)/views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)/place.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "views of tse_$(1) at $$$$corner"; \
	  $(call pnr_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)/views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)/views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)/views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call views_rule,$(level))))

$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/tse_%/floorplan.def
$(addprefix place-,$(LEVELS)): place-%: build/tse_%/place.def
views-cluster: build/tse_cluster/views/tse_cluster.lef
views-hub: build/tse_hub/views/tse_hub.lef

# Pictures of the placed levels, drawn by OpenROAD off screen
runs/tse_%.png: build/tse_%/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  BLOCK_LEFS="$(if $(filter top,$*),build/tse_cluster/views/tse_cluster.lef build/tse_hub/views/tse_hub.lef)" \
	  $(OPENROAD) -exit flow/picture.tcl > build/tse_$*/picture.log 2>&1 || { tail -20 build/tse_$*/picture.log; exit 1; }
	@echo "picture: $@"

$(addprefix picture-,$(LEVELS)): picture-%: runs/tse_%.png
pictures: $(addprefix picture-,$(LEVELS))

# Floorplan and scan targets held against a placed level (CHECK_DEF picks another layout)
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: build/tse_%/place.def
	$(call pnr_env,$*) LEVEL=tse_$* CHECK_DEF=$(or $(CHECK_DEF),build/tse_$*/place.def) \
	  $(LAYPNR) -exit flow/check_floorplan.tcl 2>&1 | tee build/tse_$*/check_floorplan.log
	@grep -q "^check: PASS" build/tse_$*/check_floorplan.log

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
