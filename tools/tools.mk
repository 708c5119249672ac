# Tool command lines: synthesis and equivalence

export FLOW_HOME ?= /opt/orfs/flow

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS := 4

empty :=
space := $(empty) $(empty)
comma := ,

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

RTL_FILES := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BLACKBOXES_tse_cluster :=
BLACKBOXES_tse_hub :=
BLACKBOXES_tse_top := tse_cluster tse_hub
CLOCKS_tse_cluster := clk
CLOCKS_tse_hub := clk
CLOCKS_tse_top := clk pclk
RESETS_tse_cluster := rst_n
RESETS_tse_hub := rst_n
RESETS_tse_top := rst_n presetn

# Synthesis, one netlist per level. Sign-off reads the netlist, so make
# must keep it after the layout that it feeds.
.PRECIOUS: build/%/synth.v
build/%/synth.v: tools/synth.tcl constraints/%.sdc $(RTL_FILES)
	@mkdir -p build/$*
	@echo "synthesis of $* into build/$*"
	$(GATESYN) --run-record build/$*/synth.run.json tools/synth.tcl $* build/$* constraints/$*.sdc $(BLACKBOXES_$*) 2>&1 | tee build/$*/synth.log
	@cat build/$*/summary.txt

# Equivalence of a level's netlist with the RTL. The checker refuses links
# and inputs in its own folder, so it runs in the real folder under build/
# with its inputs one folder below. A netlist other than synthesis's carries
# scan: scan_en is held at 0 and scan_out is taken off both designs.
EQUIV_BUDGET_S := 1800
EQUIV_RESET_CYCLES := 4
EQUIV_NETLIST_tse_cluster ?= build/tse_cluster/synth.v
EQUIV_NETLIST_tse_hub ?= build/tse_hub/synth.v
EQUIV_NETLIST_tse_top ?= build/tse_top/synth.v
LAYPNR ?= laypnr

# Netlist of a placed level, for the equivalence check
build/%/place.v: build/%/place.def tools/write_netlist.tcl
	LAYOUT_DB=build/$*/place.odb NETLIST=$@ $(LAYPNR) -threads $(TOOL_THREADS) -exit tools/write_netlist.tcl 2>&1 | tee build/$*/place_netlist.log

equiv_scan = $(if $(filter build/tse_$*/synth.v,$(EQUIV_NETLIST_tse_$*)),,yes)

equiv-cluster equiv-hub equiv-top: equiv-%: build/tse_%/synth.v $$(EQUIV_NETLIST_tse_$$*)
	@rm -rf build/equiv-tse_$* && mkdir -p build/equiv-tse_$*/inputs
	@echo "equivalence of tse_$*: writing the reference of the RTL"
	$(GATESYN) ref --top tse_$* $(foreach lib,$(SS_LIBS) $(SRAM_LIB),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_tse_$*),--blackbox $(box)) $(if $(equiv_scan),--remove-port scan_out) \
	  --threads $(TOOL_THREADS) --findings build/equiv-tse_$*/inputs/ref.findings \
	  -o build/equiv-tse_$*/inputs/ref.v $(RTL_FILES) 2>&1 | tee build/equiv-tse_$*/ref.log
	@echo "equivalence of tse_$*: netlist $(EQUIV_NETLIST_tse_$*)"
	$(if $(equiv_scan),tclsh tools/remove_port.tcl $(EQUIV_NETLIST_tse_$*) build/equiv-tse_$*/inputs/net.v tse_$* scan_out,cp $(EQUIV_NETLIST_tse_$*) build/equiv-tse_$*/inputs/net.v)
	cp -r build/tse_$*/stages build/equiv-tse_$*/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'tse_$*'" \
	  "verilog_design2_top: 'tse_$*'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(SRAM_LIB),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(CLOCKS_tse_$*),'$(clock)'))]" \
	  "reset: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach reset,$(RESETS_tse_$*),$(reset):@0)))}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  $(if $(equiv_scan),"constants: {scan_en: 0}") \
	  $(if $(word 2,$(CLOCKS_tse_$*)),"control_rule: off") \
	  "hints: ['inputs/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: equiv.json" \
	  "log_file: equiv.log" > build/equiv-tse_$*/job.yaml
	@echo "equivalence of tse_$*: proving"
	cd $$(realpath build/equiv-tse_$*) && $(EQCHECK) --config job.yaml
	@echo "equivalence of tse_$*: PASS"
