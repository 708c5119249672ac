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
