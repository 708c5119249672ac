# Command lines of the mask-hold ECO on the released top

MASK_HOLD_RTL_DIR := $(MASK_HOLD_DIR)/src/rtl
MASK_HOLD_SIGNOFF := build/signoff-tse_top_mask_hold-full

.PHONY: mask-hold signoff-mask-hold

mask-hold: $(MASK_HOLD_DIR)/final.gds $(MASK_HOLD_DIR)/synth/synth.v
	@grep -E "^mask_hold: [0-9]+ cells added" $(MASK_HOLD_DIR)/mask_hold.log

# Synthesis of the patched RTL, which the ECO's netlist is proven against
.PRECIOUS: $(MASK_HOLD_DIR)/synth/synth.v
$(MASK_HOLD_DIR)/synth/synth.v: $(MASK_HOLD_DIR)/src/applied tools/synth.tcl constraints/tse_top.sdc
	@mkdir -p $(MASK_HOLD_DIR)/synth
	@echo "synthesis of the patched tse_top into $(MASK_HOLD_DIR)/synth"
	RTL_DIR=$(MASK_HOLD_RTL_DIR) $(GATESYN) --run-record $(MASK_HOLD_DIR)/synth/synth.run.json tools/synth.tcl \
	  tse_top $(MASK_HOLD_DIR)/synth constraints/tse_top.sdc $(BLACKBOXES_tse_top) 2>&1 | tee $(MASK_HOLD_DIR)/synth/synth.log
	@cat $(MASK_HOLD_DIR)/synth/summary.txt

# The ECO on the released top's final layout. It fails while any violation
# remains or any released cell has moved.
.PRECIOUS: $(MASK_HOLD_DIR)/final.def $(MASK_HOLD_DIR)/final.gds
$(MASK_HOLD_DIR)/final.def: build/tse_top/final.def flow/tse_top/mask_hold.tcl flow/eco_steps.tcl eco/mask_hold/rtl.patch \
    $(PARTITION_LEFS)
	@mkdir -p $(MASK_HOLD_DIR)
	@echo "mask-hold ECO on build/tse_top/final.odb"
	$(call pnr_env,top) BUILD_DIR=$(MASK_HOLD_DIR) START_DIR=build/tse_top $(LAYPNR) -exit flow/tse_top/mask_hold.tcl \
	  2>&1 | tee $(MASK_HOLD_DIR)/mask_hold.log
	@grep -q "^mask_hold: PASS" $(MASK_HOLD_DIR)/mask_hold.log
	@grep -q "^wrote $(MASK_HOLD_DIR)/final.spef" $(MASK_HOLD_DIR)/mask_hold.log
	@! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $(MASK_HOLD_DIR)/mask_hold.log || { echo "mask_hold: a constraint matches nothing"; exit 1; }

$(MASK_HOLD_DIR)/final.gds: $(MASK_HOLD_DIR)/final.def flow/stream_gds.py build/tse_cluster/final.gds build/tse_hub/final.gds
	DEF=$< GDS=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt LEFS="$(TOP_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" \
	  ALLOW_EMPTY='^fakeregfile_128x64$$' $(PYTHON) flow/stream_gds.py 2>&1 | tee $(MASK_HOLD_DIR)/stream.log
