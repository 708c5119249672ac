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
  CLUSTER_VIEWS=build/tse_cluster/$(PARTITION_VIEWS) HUB_VIEWS=build/tse_hub/$(PARTITION_VIEWS)

# The top is laid out over the views of the partitions' final layouts
PARTITION_VIEWS := route_views

# Inputs of each level's floorplan beyond its own netlist
FLOORPLAN_INPUTS_cluster :=
FLOORPLAN_INPUTS_hub := build/tse_cluster/floorplan.def
FLOORPLAN_INPUTS_top := $(foreach level,cluster hub,build/tse_$(level)/$(PARTITION_VIEWS)/tse_$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/tse_$(level)/$(PARTITION_VIEWS)/tse_$(level)_$(corner).lib))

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
	  BLOCK_LEFS="$(if $(filter top,$*),$(PARTITION_LEFS))" \
	  $(OPENROAD) -exit flow/picture.tcl > build/tse_$*/picture.log 2>&1 || { tail -20 build/tse_$*/picture.log; exit 1; }
	@echo "picture: $@"

PARTITION_LEFS = $(foreach level,cluster hub,build/tse_$(level)/$(PARTITION_VIEWS)/tse_$(level).lef)

$(addprefix picture-,$(LEVELS)): picture-%: runs/tse_%.png
pictures: $(addprefix picture-,$(LEVELS))

# Floorplan and scan targets held against a placed level (CHECK_DEF picks another layout)
floorplan_check = $(call pnr_env,$(1)) LEVEL=tse_$(1) CHECK_DEF=$(2) CHECK_STAGE=$(3) \
  $(LAYPNR) -exit flow/check_floorplan.tcl

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: build/tse_%/place.def
	$(call floorplan_check,$*,$(or $(CHECK_DEF),build/tse_$*/place.def),$(if $(filter route.def final.def,$(notdir $(CHECK_DEF))),route,place)) \
	  2>&1 | tee build/tse_$*/check_floorplan.log
	@grep -q "^check: PASS" build/tse_$*/check_floorplan.log

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# Spoiled top: the port buffer of egress0_ready moved 20 um south. The
# layout's own DEF must pass the port buffer rule first, or the finding
# proves nothing. The placed layout is the default because the check stops
# on a routed DEF (laypnr has no odb::get_wire_shapes).
PORT_BUFFER_DB ?= build/tse_top/place.odb
PORT_BUFFER_BAD := build/checks/bad/top_port_buffer
port_buffer_stage = $(if $(filter route.odb final.odb,$(notdir $(PORT_BUFFER_DB))),route,place)

.PHONY: check-floorplan-top-bad

check-floorplan-top-bad:
	@mkdir -p $(dir $(PORT_BUFFER_BAD))
	@test -f $(PORT_BUFFER_DB) || { echo "bad: FAIL no layout $(PORT_BUFFER_DB)"; exit 1; }
	$(call floorplan_check,top,$(PORT_BUFFER_DB:.odb=.def),$(port_buffer_stage)) \
	  > $(PORT_BUFFER_BAD).clean.log 2>&1 || { tail -5 $(PORT_BUFFER_BAD).clean.log; exit 1; }
	@grep "port buffers within" $(PORT_BUFFER_BAD).clean.log
	@grep -q "^check: ok   port buffers within" $(PORT_BUFFER_BAD).clean.log \
	  || { echo "bad: FAIL $(PORT_BUFFER_DB:.odb=.def) already breaks the port buffer rule"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(PORT_BUFFER_DB) BAD_DEF=$(PORT_BUFFER_BAD).def BLOCK_LEFS="$(PARTITION_LEFS)" \
	  PORT=egress0_ready SOUTH_UM=20 $(LAYPNR) -threads $(PNR_THREADS) -exit tests/cases/bad_port_buffer.tcl \
	  > $(PORT_BUFFER_BAD).log 2>&1 || { tail -5 $(PORT_BUFFER_BAD).log; exit 1; }
	@grep "^spoiled:" $(PORT_BUFFER_BAD).log
	$(call floorplan_check,top,$(PORT_BUFFER_BAD).def,$(port_buffer_stage)) \
	  > $(PORT_BUFFER_BAD).check.log 2>&1 || { tail -5 $(PORT_BUFFER_BAD).check.log; exit 1; }
	@grep "^check: FAIL" $(PORT_BUFFER_BAD).check.log
	@! grep -q "^check: PASS" $(PORT_BUFFER_BAD).check.log || { echo "bad: FAIL the floorplan check passed the spoiled top"; exit 1; }
	@grep -qE "^check: FAIL port buffers within [0-9.]+ um of their pins, worst [0-9.]+ um at egress0_ready" \
	  $(PORT_BUFFER_BAD).check.log || { echo "bad: FAIL no port buffer finding at egress0_ready"; exit 1; }
	@echo "bad: far port buffer caught"

# Clock tree, then routing, fill, netlist and extraction of a partition
.PHONY: $(addprefix cts-,cluster hub) $(addprefix route-,cluster hub) $(addprefix eco-,$(LEVELS)) \
        $(addprefix route-views-,cluster hub) $(addprefix picture-route-,cluster hub)
.PRECIOUS: build/tse_%/cts.def build/tse_%/route.def build/tse_%/final.def build/tse_%/final.gds

build/tse_%/cts.def: build/tse_%/place.def flow/tse_%/clock.tcl
	@echo "clock tree of tse_$*"
	$(call pnr_env,$*) $(LAYPNR) -exit flow/tse_$*/clock.tcl 2>&1 | tee build/tse_$*/cts.log
	@grep -q "^wrote build/tse_$*/cts.odb" build/tse_$*/cts.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" build/tse_$*/cts.log || { echo "cts: a constraint matches nothing"; exit 1; }

build/tse_%/route.def: build/tse_%/cts.def flow/tse_%/route.tcl
	@echo "routing of tse_$*"
	$(call pnr_env,$*) $(LAYPNR) -exit flow/tse_$*/route.tcl 2>&1 | tee build/tse_$*/route.log
	@grep -q "^wrote build/tse_$*/route.odb" build/tse_$*/route.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" build/tse_$*/route.log || { echo "route: a constraint matches nothing"; exit 1; }

# ECO on the routed layout of every level: repair what its extraction
# breaks, route the changes and write the final layout, which every later
# step reads. The stage fails while any violation remains.
build/tse_%/final.def: build/tse_%/route.def flow/tse_%/eco.tcl flow/eco_steps.tcl
	@echo "eco of tse_$*"
	$(call pnr_env,$*) $(LAYPNR) -exit flow/tse_$*/eco.tcl 2>&1 | tee build/tse_$*/eco.log
	@grep -q "^wrote build/tse_$*/final.odb" build/tse_$*/eco.log
	@grep -q "^wrote build/tse_$*/final.spef" build/tse_$*/eco.log
	@grep -E "^eco: (nothing to repair|[0-9]+ cells added)" build/tse_$*/eco.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" build/tse_$*/eco.log || { echo "eco: a constraint matches nothing"; exit 1; }

# GDS streamed by KLayout from the final DEF. The SRAM has no layout in the
# kit, so its cell is allowed to stay empty.
PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/tse_%/final.gds: build/tse_%/final.def flow/stream_gds.py
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee build/tse_$*/stream.log

# Views of the final partition for the top, one session a corner
define route_views_rule
build/tse_$(1)/route_views/tse_$(1).lef $(foreach corner,$(VIEW_CORNERS),build/tse_$(1)/route_views/tse_$(1)_$(corner).lib) &: \
    build/tse_$(1)/final.def flow/write_views.tcl
	@for corner in $(VIEW_CORNERS); do \
	  echo "routed views of tse_$(1) at $$$$corner"; \
	  $(call pnr_env,$(1)) LEVEL=tse_$(1) CORNER=$$$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > build/tse_$(1)/route_views_$$$$corner.log 2>&1 || { tail -20 build/tse_$(1)/route_views_$$$$corner.log; exit 1; }; \
	  grep "^views:" build/tse_$(1)/route_views_$$$$corner.log; \
	done
endef
$(foreach level,cluster hub,$(eval $(call route_views_rule,$(level))))

# Pictures of the final partitions
runs/tse_%_route.png: build/tse_%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="" \
	  $(OPENROAD) -exit flow/picture.tcl > build/tse_$*/picture_route.log 2>&1 || { tail -20 build/tse_$*/picture_route.log; exit 1; }
	@echo "picture: $@"

$(addprefix cts-,cluster hub): cts-%: build/tse_%/cts.def
$(addprefix eco-,$(LEVELS)): eco-%: build/tse_%/final.def
$(addprefix route-,cluster hub): route-%: build/tse_%/final.gds
route-views-cluster: build/tse_cluster/route_views/tse_cluster.lef
route-views-hub: build/tse_hub/route_views/tse_hub.lef
$(addprefix picture-route-,cluster hub): picture-route-%: runs/tse_%_route.png

# Clock tree, routing and GDS of the top. The top's GDS takes each
# partition's layout from that partition's own final GDS.
.PHONY: cts-top route-top picture-route-top

TOP_LEFS = $(KIT_LEFS) $(PARTITION_LEFS)
TOP_CELL_GDS = $(KIT_GDS) build/tse_cluster/final.gds build/tse_hub/final.gds

build/tse_top/final.gds: build/tse_top/final.def flow/stream_gds.py build/tse_cluster/final.gds build/tse_hub/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(TOP_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee build/tse_top/stream.log

runs/tse_top_route.png: build/tse_top/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ BLOCK_LEFS="$(PARTITION_LEFS)" \
	  $(OPENROAD) -exit flow/picture.tcl > build/tse_top/picture_route.log 2>&1 || { tail -20 build/tse_top/picture_route.log; exit 1; }
	@echo "picture: $@"

cts-top: build/tse_top/cts.def
route-top: build/tse_top/final.gds
picture-route-top: runs/tse_top_route.png
