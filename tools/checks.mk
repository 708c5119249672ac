# Command lines of the project's own checks: scan shift, four-state reset, layout shares

POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_PYTHON ?= python3
CHECK_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_DIR := build/checks
CASES_DIR := tests/cases

.PHONY: own-checks own-checks-bad \
        own-scan_shift-cluster own-scan_shift-hub own-scan_shift-top \
        own-scan_shift-cluster-bad own-scan_shift-hub-bad own-scan_shift-top-bad \
        own-four_state_reset-top own-four_state_reset-top-bad \
        own-layout_shares-cluster own-layout_shares-hub own-layout_shares-top \
        own-layout_shares-cluster-bad own-layout_shares-hub-bad own-channels-top own-channels-top-bad \
        own-scan_shift-cluster-spares own-scan_shift-hub-spares own-scan_shift-top-spares \
        own-four_state_reset-cluster-spares own-four_state_reset-hub-spares own-four_state_reset-top-netlist-spares

# Every check on the current layouts, then every check on its spoiled inputs.
# Each check runs; any failure fails.
own-checks:
	@$(MAKE) --no-print-directory -k own-scan_shift-cluster own-scan_shift-hub own-scan_shift-top own-four_state_reset-top \
	  own-four_state_reset-cluster own-four_state_reset-hub own-four_state_reset-top-netlist \
	  own-layout_shares-cluster own-layout_shares-hub own-layout_shares-top own-channels-top own-clock_tree-top \
	  && echo "own-checks: PASS" || { echo "own-checks: FAIL"; exit 1; }

own-checks-bad:
	@$(MAKE) --no-print-directory -k own-scan_shift-cluster-bad own-scan_shift-hub-bad own-scan_shift-top-bad \
	  own-four_state_reset-top-bad \
	  own-four_state_reset-cluster-bad own-four_state_reset-hub-bad own-four_state_reset-top-netlist-bad \
	  own-layout_shares-cluster-bad own-layout_shares-hub-bad own-channels-top-bad own-clock_tree-top-bad \
	  check-floorplan-top-bad \
	  own-scan_shift-cluster-spares own-scan_shift-hub-spares own-scan_shift-top-spares \
	  own-four_state_reset-cluster-spares own-four_state_reset-hub-spares own-four_state_reset-top-netlist-spares \
	  && echo "own-checks-bad: every spoiled input caught" || { echo "own-checks-bad: FAIL"; exit 1; }

# Scan shift through every chain of a routed level, on the kit's RVT cell
# models (the netlist's LVT and SLVT cells are simulated as their RVT twins,
# which have the same function). The top is simulated whole, with the
# partitions' routed netlists in it, so that scan_in[19:0] are flushed from
# the top's ports through the partitions' chains and back out.
SCAN_NETLIST_cluster ?= build/tse_cluster/final.v
SCAN_NETLIST_hub ?= build/tse_hub/final.v
SCAN_NETLIST_top ?= build/tse_top/final.v
SCAN_BLOCKS_top := build/tse_cluster/final.v build/tse_hub/final.v
scan_blocks = $(foreach block,$(SCAN_BLOCKS_$(1)),--block $(block))
SCAN_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_RUN ?=
SCAN_EXPECT ?=
scan_dir = $(CHECK_DIR)/scan_shift-$(1)$(if $(SCAN_RUN),-$(SCAN_RUN))

own-scan_shift-cluster own-scan_shift-hub own-scan_shift-top: own-scan_shift-%:
	@for netlist in $(SCAN_NETLIST_$*) $(SCAN_BLOCKS_$*); do \
	  test -f $$netlist || { echo "scan: FAIL no netlist $$netlist"; exit 1; }; \
	done
	@test -n "$(SCAN_MODELS)" || { echo "scan: FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(call scan_dir,$*)
	$(CHECK_PYTHON) checks/scan_chains.py $(SCAN_NETLIST_$*) $(call scan_blocks,$*) --simulation-netlist $(call scan_dir,$*)/net.v \
	  --harness $(call scan_dir,$*)/chains.svh $(if $(SCAN_EXPECT),--expect $(SCAN_EXPECT))
	$(POPPY) sim --threads $(CHECK_THREADS) -nospecify -I $(call scan_dir,$*) $(SCAN_MODELS) sim/fakeregfile_128x64.sv \
	  $(call scan_dir,$*)/net.v checks/scan_shift_tb.sv --top scan_shift_tb 2>&1 | tee $(call scan_dir,$*)/sim.log
	@grep -q "^scan: PASS, every chain" $(call scan_dir,$*)/sim.log

# Spoiled netlists: one chain cut at flop 400, and flop 400 fed from flop
# 397. That is chain 1 in a partition and chain 21 in the top, one of the
# top's own. Tracing must refuse each, and the simulation must fail each
# against the clean netlist's chains.
SCAN_BAD_CHAIN_cluster := 1
SCAN_BAD_CHAIN_hub := 1
SCAN_BAD_CHAIN_top := 21

own-scan_shift-cluster-bad own-scan_shift-hub-bad own-scan_shift-top-bad: own-scan_shift-%-bad: own-scan_shift-%
	@mkdir -p $(CHECK_DIR)/scan_shift-$*-bad
	@for mutant in cut skip; do \
	  netlist=$(CHECK_DIR)/scan_shift-$*-bad/$$mutant.v; \
	  $(CHECK_PYTHON) $(CASES_DIR)/scan_mutant.py $(SCAN_NETLIST_$*) $$mutant --chain $(SCAN_BAD_CHAIN_$*) --position 400 \
	    --out $$netlist || exit 1; \
	  echo "bad: tracing $$netlist"; \
	  if $(CHECK_PYTHON) checks/scan_chains.py $$netlist $(call scan_blocks,$*); then \
	    echo "bad: FAIL tracing missed the $$mutant mutant"; exit 1; fi; \
	  echo "bad: simulating $$netlist against the clean chains"; \
	  if $(MAKE) --no-print-directory own-scan_shift-$* SCAN_NETLIST_$*=$$netlist SCAN_RUN=$$mutant \
	      SCAN_EXPECT=$(call scan_dir,$*)/chains.svh > $(CHECK_DIR)/scan_shift-$*-bad/$$mutant.log 2>&1; then \
	    echo "bad: FAIL the simulation missed the $$mutant mutant"; exit 1; fi; \
	  grep -E "^scan: chain [0-9]+ (FAIL|shifts)|^scan: FAIL" $(CHECK_DIR)/scan_shift-$*-bad/$$mutant.log; \
	  grep -q "^scan: chain $(SCAN_BAD_CHAIN_$*) FAIL" $(CHECK_DIR)/scan_shift-$*-bad/$$mutant.log \
	    || { echo "bad: FAIL no chain finding"; exit 1; }; \
	  echo "bad: $$mutant mutant caught"; \
	done

# Four-state simulation of the top's RTL from reset
RESET_RTL_DIR ?= rtl
reset_files = $(RESET_RTL_DIR)/tse_pkg.sv $(filter-out $(RESET_RTL_DIR)/tse_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*.sv)))
RESET_LOG_SUFFIX ?= $(if $(filter-out rtl,$(RESET_RTL_DIR)),-bad)
reset_log = $(CHECK_DIR)/four_state_reset$(RESET_LOG_SUFFIX).log

own-four_state_reset-top:
	@mkdir -p $(CHECK_DIR)
	@test -f $(RESET_RTL_DIR)/tse_top.sv || { echo "reset: FAIL no RTL in $(RESET_RTL_DIR)"; exit 1; }
	$(POPPY) sim --threads $(CHECK_THREADS) $(reset_files) sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv \
	  sim/ICGx5_ASAP7_75t_R.sv checks/reset_tb.sv --top reset_tb 2>&1 | tee $(reset_log)
	@grep -q "^reset: PASS, every control signal known after reset" $(reset_log)

# Spoiled RTL: the cluster egress FIFO's count register loses its reset
own-four_state_reset-top-bad:
	@rm -rf $(CHECK_DIR)/bad/rtl && mkdir -p $(CHECK_DIR)/bad && cp -r rtl $(CHECK_DIR)/bad/rtl
	sed -i -f $(CASES_DIR)/egress_count_no_reset.sed $(CHECK_DIR)/bad/rtl/tse_cluster_egress.sv
	@! diff rtl/tse_cluster_egress.sv $(CHECK_DIR)/bad/rtl/tse_cluster_egress.sv || { echo "bad: FAIL the RTL was not spoiled"; exit 1; }
	@if $(MAKE) --no-print-directory own-four_state_reset-top RESET_RTL_DIR=$(CHECK_DIR)/bad/rtl > /dev/null 2>&1; then \
	  echo "bad: FAIL the reset check missed the missing reset"; exit 1; fi
	@grep -E "^reset: FAIL" $(CHECK_DIR)/four_state_reset-bad.log
	@grep -q "^reset: FAIL egress_valid" $(CHECK_DIR)/four_state_reset-bad.log || { echo "bad: FAIL no finding of the check itself"; exit 1; }
	@echo "bad: missing reset caught"

# Four-state reset of each level's routed netlist, on the same cell models as
# the scan check. The top is simulated whole, with the partitions' netlists in
# it. The rule that tells datapath from control registers is in the script.
RESET_NETLIST_cluster ?= build/tse_cluster/final.v
RESET_NETLIST_hub ?= build/tse_hub/final.v
RESET_NETLIST_top ?= build/tse_top/final.v
RESET_BLOCKS_top = $(RESET_NETLIST_cluster) $(RESET_NETLIST_hub)
RESET_RUN ?=
RESET_GATED_SRAM_CLOCKS ?=
reset_level = $(patsubst %-netlist,%,$(1))
reset_dir = $(CHECK_DIR)/four_state_reset-$(1)$(if $(RESET_RUN),-$(RESET_RUN))

.PHONY: own-four_state_reset-cluster own-four_state_reset-hub own-four_state_reset-top-netlist \
        own-four_state_reset-cluster-bad own-four_state_reset-hub-bad own-four_state_reset-top-netlist-bad

own-four_state_reset-cluster own-four_state_reset-hub own-four_state_reset-top-netlist: own-four_state_reset-%:
	@for netlist in $(RESET_NETLIST_$(call reset_level,$*)) $(RESET_BLOCKS_$(call reset_level,$*)); do \
	  test -f $$netlist || { echo "reset: FAIL no netlist $$netlist"; exit 1; }; \
	done
	@test -n "$(SCAN_MODELS)" || { echo "reset: FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(call reset_dir,$*)
	$(CHECK_PYTHON) checks/reset_netlist.py $(RESET_NETLIST_$(call reset_level,$*)) \
	  $(foreach block,$(RESET_BLOCKS_$(call reset_level,$*)),--block $(block)) \
	  --simulation-netlist $(call reset_dir,$*)/net.v --harness $(call reset_dir,$*)/registers.svh
	$(POPPY) sim --threads $(CHECK_THREADS) -nospecify -I $(call reset_dir,$*) $(SCAN_MODELS) sim/fakeregfile_128x64.sv \
	  $(call reset_dir,$*)/net.v checks/reset_netlist_tb.sv --top reset_netlist_tb > $(call reset_dir,$*)/sim.log 2>&1 \
	  || { tail -20 $(call reset_dir,$*)/sim.log; exit 1; }
	@grep -v "^reset: unknown " $(call reset_dir,$*)/sim.log
	$(CHECK_PYTHON) checks/reset_netlist.py --judge $(call reset_dir,$*)/sim.log \
	  $(if $(RESET_GATED_SRAM_CLOCKS),--expect-gated-sram-clocks) | tee $(call reset_dir,$*)/result.log
	@grep -q "^reset: PASS, every control output" $(call reset_dir,$*)/result.log

# Spoiled netlists: one control flop takes an unknown D input, as if its reset
# logic were cut. The check must name the flop's register and a control
# output that the unknown reaches.
RESET_BAD_FLOP_cluster := u_egress.count_q[0]
RESET_BAD_REGISTER_cluster := tse_cluster u_egress.count_q
RESET_BAD_PORT_cluster := egress_valid
RESET_BAD_FLOP_hub := u_upload.requested_q[0][0]
RESET_BAD_REGISTER_hub := tse_hub u_upload.requested_q[]
RESET_BAD_PORT_hub := cluster0_upload_grant
RESET_BAD_FLOP_top := u_config.ingress_enable_q
RESET_BAD_REGISTER_top := tse_top u_config.ingress_enable_q
RESET_BAD_PORT_top := ingress0_ready

own-four_state_reset-cluster-bad own-four_state_reset-hub-bad own-four_state_reset-top-netlist-bad: own-four_state_reset-%-bad:
	@mkdir -p $(CHECK_DIR)/bad
	$(CHECK_PYTHON) $(CASES_DIR)/reset_cut.py $(RESET_NETLIST_$(call reset_level,$*)) \
	  '$(RESET_BAD_FLOP_$(call reset_level,$*))' --out $(CHECK_DIR)/bad/$*_reset.v
	@! cmp -s $(RESET_NETLIST_$(call reset_level,$*)) $(CHECK_DIR)/bad/$*_reset.v || { echo "bad: FAIL the netlist was not spoiled"; exit 1; }
	@if $(MAKE) --no-print-directory own-four_state_reset-$* RESET_NETLIST_$(call reset_level,$*)=$(CHECK_DIR)/bad/$*_reset.v \
	    RESET_RUN=bad > $(CHECK_DIR)/bad/$*_reset.log 2>&1; then \
	  echo "bad: FAIL the reset check passed $(CHECK_DIR)/bad/$*_reset.v"; exit 1; fi
	@grep "^reset: FAIL" $(CHECK_DIR)/four_state_reset-$*-bad/result.log
	@grep -q "^reset: FAIL $(RESET_BAD_PORT_$(call reset_level,$*)) unknown" $(CHECK_DIR)/four_state_reset-$*-bad/result.log \
	  || { echo "bad: FAIL no finding at $(RESET_BAD_PORT_$(call reset_level,$*))"; exit 1; }
	@grep -qF "reset: FAIL control register $(RESET_BAD_REGISTER_$(call reset_level,$*)) unknown" \
	  $(CHECK_DIR)/four_state_reset-$*-bad/result.log || { echo "bad: FAIL no control register finding"; exit 1; }
	@echo "bad: cut reset caught"

# Spoiled gated SRAM clocks on copies of the cluster's netlist, which must
# have them (the low-power revision's): one SRAM read gate with its ENA on an
# undriven net, and one with its GCLK open. The check must fail each at the
# macro's rclk pin. The released cluster, whose SRAM clocks are ungated, must
# fail when gated ones are expected.
RESET_GATE_BAD_GATE := u_queue.g_bank[0].u_sram.u_read_gate
RESET_GATE_BAD_PIN := u_queue.g_bank[0].u_sram.u_macro.rclk
RESET_GATE_BAD_UNGATED ?= build/tse_cluster_1ghz_spare/final.v

.PHONY: own-four_state_reset-cluster-gate-bad

own-four_state_reset-cluster-gate-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@for fault in enable output; do \
	  netlist=$(CHECK_DIR)/bad/cluster_gate_$$fault.v; \
	  $(CHECK_PYTHON) $(CASES_DIR)/gate_cut.py $(RESET_NETLIST_cluster) '$(RESET_GATE_BAD_GATE)' $$fault --out $$netlist \
	    || exit 1; \
	  if $(MAKE) --no-print-directory own-four_state_reset-cluster RESET_NETLIST_cluster=$$netlist RESET_RUN=gate-$$fault \
	      RESET_GATED_SRAM_CLOCKS=1 > $(CHECK_DIR)/bad/cluster_gate_$$fault.log 2>&1; then \
	    echo "bad: FAIL the reset check passed $$netlist"; exit 1; fi; \
	  grep "^reset: FAIL" $(CHECK_DIR)/four_state_reset-cluster-gate-$$fault/result.log; \
	  grep -qF "reset: FAIL SRAM clock tse_cluster $(RESET_GATE_BAD_PIN) on " \
	    $(CHECK_DIR)/four_state_reset-cluster-gate-$$fault/result.log || { echo "bad: FAIL no finding at $(RESET_GATE_BAD_PIN)"; exit 1; }; \
	  echo "bad: SRAM read gate with its $$fault spoiled caught"; \
	done
	@if $(MAKE) --no-print-directory own-four_state_reset-cluster RESET_NETLIST_cluster=$(RESET_GATE_BAD_UNGATED) \
	    RESET_RUN=gate-ungated RESET_GATED_SRAM_CLOCKS=1 > $(CHECK_DIR)/bad/cluster_gate_ungated.log 2>&1; then \
	  echo "bad: FAIL the reset check passed the ungated $(RESET_GATE_BAD_UNGATED)"; exit 1; fi
	@grep "^reset: FAIL" $(CHECK_DIR)/four_state_reset-cluster-gate-ungated/result.log
	@grep -q "^reset: FAIL no SRAM clock pin on a clock gate" $(CHECK_DIR)/four_state_reset-cluster-gate-ungated/result.log \
	  || { echo "bad: FAIL no finding of the missing gates"; exit 1; }
	@echo "bad: ungated SRAM clocks caught where gated ones are expected"

# Spare cells on copies of a level's routed netlist. The good copy gets one
# tied group of twelve cells, whose flop has its clock and D on the group's
# TIELO and its QN on a net without loads. The spoiled copy also moves the A
# input of the first synthesized cell onto that QN net. Each check must pass
# the good copy and list its spare flop, and fail the spoiled one on the
# spare flop. At the top, the partitions are the good copies too.
SPARE_CASE_GROUP := spare_g99
SPARE_CASE_DIR = $(CHECK_DIR)/spares

define SPARE_CASE_CELLS
 wire $(SPARE_CASE_GROUP)_low;
 wire $(SPARE_CASE_GROUP)_dff_qn;
 TIELOx1_ASAP7_75t_R $(SPARE_CASE_GROUP)_tie (.L($(SPARE_CASE_GROUP)_low));
 INVx2_ASAP7_75t_R $(SPARE_CASE_GROUP)_inv0 (.A($(SPARE_CASE_GROUP)_low), .Y());
 INVx2_ASAP7_75t_R $(SPARE_CASE_GROUP)_inv1 (.A($(SPARE_CASE_GROUP)_low), .Y());
 BUFx2_ASAP7_75t_R $(SPARE_CASE_GROUP)_buf0 (.A($(SPARE_CASE_GROUP)_low), .Y());
 NAND2x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_nand0 (.A($(SPARE_CASE_GROUP)_low), .B($(SPARE_CASE_GROUP)_low), .Y());
 NAND2x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_nand1 (.A($(SPARE_CASE_GROUP)_low), .B($(SPARE_CASE_GROUP)_low), .Y());
 NOR2x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_nor0 (.A($(SPARE_CASE_GROUP)_low), .B($(SPARE_CASE_GROUP)_low), .Y());
 NOR2x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_nor1 (.A($(SPARE_CASE_GROUP)_low), .B($(SPARE_CASE_GROUP)_low), .Y());
 AOI22x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_aoi0 (.A1($(SPARE_CASE_GROUP)_low), .A2($(SPARE_CASE_GROUP)_low), .B1($(SPARE_CASE_GROUP)_low), .B2($(SPARE_CASE_GROUP)_low), .Y());
 OAI22x1_ASAP7_75t_R $(SPARE_CASE_GROUP)_oai0 (.A1($(SPARE_CASE_GROUP)_low), .A2($(SPARE_CASE_GROUP)_low), .B1($(SPARE_CASE_GROUP)_low), .B2($(SPARE_CASE_GROUP)_low), .Y());
 AND2x2_ASAP7_75t_R $(SPARE_CASE_GROUP)_and0 (.A($(SPARE_CASE_GROUP)_low), .B($(SPARE_CASE_GROUP)_low), .Y());
 DFFHQNx1_ASAP7_75t_R $(SPARE_CASE_GROUP)_dff (.CLK($(SPARE_CASE_GROUP)_low), .D($(SPARE_CASE_GROUP)_low), .QN($(SPARE_CASE_GROUP)_dff_qn));
endef

SPARE_CASE_LOAD := ^( [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ +_[0-9]+_ +\(\.A\()[^)]+\)

# Write the good and the spoiled copy of one netlist: $(1) source, $(2) copy without .v
define spare_case_copies
	@mkdir -p $(dir $(2))
	@printf '%s\n' "$$SPARE_CASE_TEXT" > $(2).cells
	awk -v cells=$(2).cells '/^endmodule/ { while ((getline line < cells) > 0) print line } { print }' $(1) > $(2).v
	sed -E '0,/$(SPARE_CASE_LOAD)/s//\1$(SPARE_CASE_GROUP)_dff_qn)/' $(2).v > $(2)_bad.v
	@test $$(grep -c "^ [A-Za-z0-9]*_ASAP7_75t_R $(SPARE_CASE_GROUP)_" $(2).v) -eq 12 || { echo "bad: FAIL no spare group in $(2).v"; exit 1; }
	@! cmp -s $(2).v $(2)_bad.v || { echo "bad: FAIL $(2)_bad.v was not spoiled"; exit 1; }
	@{ diff $(2).v $(2)_bad.v || true; } | grep "^>" | sed "s/^> */spoiled: /"
endef

SPARE_CASE_BLOCKS_top = $(SPARE_CASE_DIR)/cluster.v $(SPARE_CASE_DIR)/hub.v

own-scan_shift-%-spares own-four_state_reset-%-spares: export SPARE_CASE_TEXT = $(SPARE_CASE_CELLS)

own-scan_shift-cluster-spares own-scan_shift-hub-spares own-scan_shift-top-spares: own-scan_shift-%-spares:
	$(if $(filter top,$*),$(call spare_case_copies,$(SCAN_NETLIST_cluster),$(SPARE_CASE_DIR)/cluster))
	$(if $(filter top,$*),$(call spare_case_copies,$(SCAN_NETLIST_hub),$(SPARE_CASE_DIR)/hub))
	$(call spare_case_copies,$(SCAN_NETLIST_$*),$(SPARE_CASE_DIR)/$*)
	@echo "spares: scan shift of $(SPARE_CASE_DIR)/$*.v"
	@$(MAKE) --no-print-directory own-scan_shift-$* SCAN_NETLIST_$*=$(SPARE_CASE_DIR)/$*.v SCAN_RUN=spares \
	  $(if $(SCAN_BLOCKS_$*),SCAN_BLOCKS_$*="$(SPARE_CASE_BLOCKS_$*)") > $(SPARE_CASE_DIR)/scan_shift-$*.log 2>&1 \
	  || { tail -20 $(SPARE_CASE_DIR)/scan_shift-$*.log; echo "bad: FAIL the scan check failed the good spare group"; exit 1; }
	@grep -E "^scan: .*spare flop|^scan: PASS" $(SPARE_CASE_DIR)/scan_shift-$*.log
	@grep -q "^scan: spare flop $(SPARE_CASE_GROUP)_dff on no chain, its clock" $(SPARE_CASE_DIR)/scan_shift-$*.log \
	  || { echo "bad: FAIL the spare flop is not listed"; exit 1; }
	@echo "spares: scan shift of $(SPARE_CASE_DIR)/$*_bad.v"
	@if $(MAKE) --no-print-directory own-scan_shift-$* SCAN_NETLIST_$*=$(SPARE_CASE_DIR)/$*_bad.v SCAN_RUN=spares-bad \
	    $(if $(SCAN_BLOCKS_$*),SCAN_BLOCKS_$*="$(SPARE_CASE_BLOCKS_$*)") > $(SPARE_CASE_DIR)/scan_shift-$*_bad.log 2>&1; then \
	  echo "bad: FAIL the scan check passed a spare flop that drives a load"; exit 1; fi
	@grep "^scan: FAIL" $(SPARE_CASE_DIR)/scan_shift-$*_bad.log
	@grep -q "^scan: FAIL spare flop $(SPARE_CASE_GROUP)_dff QN drives" $(SPARE_CASE_DIR)/scan_shift-$*_bad.log \
	  || { echo "bad: FAIL no spare flop finding"; exit 1; }
	@echo "bad: loaded spare flop caught"

own-four_state_reset-cluster-spares own-four_state_reset-hub-spares own-four_state_reset-top-netlist-spares: \
    own-four_state_reset-%-spares:
	$(if $(filter top-netlist,$*),$(call spare_case_copies,$(RESET_NETLIST_cluster),$(SPARE_CASE_DIR)/cluster))
	$(if $(filter top-netlist,$*),$(call spare_case_copies,$(RESET_NETLIST_hub),$(SPARE_CASE_DIR)/hub))
	$(call spare_case_copies,$(RESET_NETLIST_$(call reset_level,$*)),$(SPARE_CASE_DIR)/$(call reset_level,$*))
	@echo "spares: four-state reset of $(SPARE_CASE_DIR)/$(call reset_level,$*).v"
	@$(MAKE) --no-print-directory own-four_state_reset-$* RESET_NETLIST_$(call reset_level,$*)=$(SPARE_CASE_DIR)/$(call reset_level,$*).v \
	  $(if $(filter top-netlist,$*),RESET_NETLIST_cluster=$(SPARE_CASE_DIR)/cluster.v RESET_NETLIST_hub=$(SPARE_CASE_DIR)/hub.v) \
	  RESET_RUN=spares > $(SPARE_CASE_DIR)/four_state_reset-$*.log 2>&1 \
	  || { tail -20 $(SPARE_CASE_DIR)/four_state_reset-$*.log; echo "bad: FAIL the reset check failed the good spare group"; exit 1; }
	@grep -E "^reset: (spare|PASS)" $(call reset_dir,$*)-spares/result.log
	@grep -q "^reset: spare flop tse_[a-z]* $(SPARE_CASE_GROUP)_dff unknown after reset" $(call reset_dir,$*)-spares/result.log \
	  || { echo "bad: FAIL the spare flop is not listed"; exit 1; }
	@echo "spares: four-state reset of $(SPARE_CASE_DIR)/$(call reset_level,$*)_bad.v"
	@if $(MAKE) --no-print-directory own-four_state_reset-$* RESET_NETLIST_$(call reset_level,$*)=$(SPARE_CASE_DIR)/$(call reset_level,$*)_bad.v \
	    $(if $(filter top-netlist,$*),RESET_NETLIST_cluster=$(SPARE_CASE_DIR)/cluster.v RESET_NETLIST_hub=$(SPARE_CASE_DIR)/hub.v) \
	    RESET_RUN=spares-bad > $(SPARE_CASE_DIR)/four_state_reset-$*_bad.log 2>&1; then \
	  echo "bad: FAIL the reset check passed a spare flop that drives a load"; exit 1; fi
	@grep "^reset: FAIL" $(call reset_dir,$*)-spares-bad/result.log
	@grep -q "^reset: FAIL spare flop tse_[a-z]* $(SPARE_CASE_GROUP)_dff QN drives" $(call reset_dir,$*)-spares-bad/result.log \
	  || { echo "bad: FAIL no spare flop finding"; exit 1; }
	@echo "bad: loaded spare flop caught"

# Hold-buffer, SLVT and utilization shares of a routed layout
SHARES_DB_cluster ?= build/tse_cluster/final.odb
SHARES_DB_hub ?= build/tse_hub/final.odb
SHARES_DB_top ?= build/tse_top/final.odb
UTILIZATION_TARGET_cluster := 54
UTILIZATION_TARGET_hub := 52
UTILIZATION_TARGET_top :=
SHARES_BLOCK_LEFS_top := $(foreach level,cluster hub,build/tse_$(level)/route_views/tse_$(level).lef)
SHARES_RUN ?=
shares_log = $(CHECK_DIR)/layout_shares-$(1)$(if $(SHARES_RUN),-$(SHARES_RUN)).log

own-layout_shares-cluster own-layout_shares-hub own-layout_shares-top: own-layout_shares-%:
	@mkdir -p $(CHECK_DIR)
	@test -f $(SHARES_DB_$*) || { echo "shares: FAIL no layout $(SHARES_DB_$*)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(SHARES_DB_$*) UTILIZATION_TARGET=$(UTILIZATION_TARGET_$*) \
	  BLOCK_LEFS="$(SHARES_BLOCK_LEFS_$*)" $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/layout_shares.tcl 2>&1 \
	  | tee $(call shares_log,$*)
	@grep -q "^shares: PASS$$" $(call shares_log,$*)

# Spoiled layouts: two cells in five swapped to SLVT, and delay cells of a
# tenth of the cell area added under the hold repair's names
own-layout_shares-cluster-bad own-layout_shares-hub-bad: own-layout_shares-%-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@for mode in slvt hold; do \
	  layout=$(CHECK_DIR)/bad/$*_$$mode.odb; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode LAYOUT_DB=$(SHARES_DB_$*) BAD_DB=$$layout \
	    $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CASES_DIR)/bad_layout.tcl > $(CHECK_DIR)/bad/$*_$$mode.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/bad/$*_$$mode.log; exit 1; }; \
	  grep "^spoiled:" $(CHECK_DIR)/bad/$*_$$mode.log; \
	  if $(MAKE) --no-print-directory own-layout_shares-$* SHARES_DB_$*=$$layout SHARES_RUN=$$mode > /dev/null 2>&1; then \
	    echo "bad: FAIL the shares check passed $$layout"; exit 1; fi; \
	  case $$mode in slvt) finding=SLVT;; hold) finding="hold cells";; esac; \
	  grep "^shares: FAIL" $(CHECK_DIR)/layout_shares-$*-$$mode.log; \
	  grep -q "^shares: FAIL $$finding" $(CHECK_DIR)/layout_shares-$*-$$mode.log || { echo "bad: FAIL no $$finding finding"; exit 1; }; \
	  echo "bad: $$mode layout caught"; \
	done

# Channels between the partitions and the keep-out of the routed top
CHANNELS_DB ?= build/tse_top/final.odb
CHANNELS_RUN ?=
channels_log = $(CHECK_DIR)/channels-top$(if $(CHANNELS_RUN),-$(CHANNELS_RUN)).log

own-channels-top:
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHANNELS_DB) || { echo "channels: FAIL no layout $(CHANNELS_DB)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(CHANNELS_DB) BLOCK_LEFS="$(SHARES_BLOCK_LEFS_top)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/channels.tcl 2>&1 | tee $(channels_log)
	@grep -q "^channels: PASS$$" $(channels_log)

# Spoiled top: a cluster moved 5 um east, the keep-out moved north across
# the centre line, a buffer moved into it and an M3 wire drawn across it
own-channels-top-bad:
	@mkdir -p $(CHECK_DIR)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(CHANNELS_DB) BAD_DB=$(CHECK_DIR)/bad/top_channels.odb \
	  BLOCK_LEFS="$(SHARES_BLOCK_LEFS_top)" $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CASES_DIR)/bad_top.tcl \
	  > $(CHECK_DIR)/bad/top_channels.log 2>&1 || { tail -5 $(CHECK_DIR)/bad/top_channels.log; exit 1; }
	@grep "^spoiled:" $(CHECK_DIR)/bad/top_channels.log
	@if $(MAKE) --no-print-directory own-channels-top CHANNELS_DB=$(CHECK_DIR)/bad/top_channels.odb CHANNELS_RUN=bad \
	    > /dev/null 2>&1; then echo "bad: FAIL the channels check passed the spoiled top"; exit 1; fi
	@grep "^channels: FAIL" $(CHECK_DIR)/channels-top-bad.log
	@for finding in "channel between the north" "keep-out at" "no cell in the keep-out" "no wire in the keep-out"; do \
	  grep -q "^channels: FAIL $$finding" $(CHECK_DIR)/channels-top-bad.log || { echo "bad: FAIL no finding '$$finding'"; exit 1; }; \
	done
	@echo "bad: spoiled top caught"

# Flat timing across the levels, from the final netlists and parasitics of
# each level's whole sign-off run, in both modes at both corners
FLAT_RUN_tse_top ?= build/signoff-tse_top-full
FLAT_RUN_tse_cluster ?= build/signoff-tse_cluster-full
FLAT_RUN_tse_hub ?= build/signoff-tse_hub-full
FLAT_CASES := func.SS func.FF shift.SS shift.FF

FLAT_DIR ?= build/flat

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) TSE_MODE=$(1) CORNER=$(2) REPORT=$(FLAT_DIR)/$(1).$(2).rpt \
  TOP_NETLIST=$(FLAT_RUN_tse_top)/layout/final.v TOP_SPEF=$(FLAT_RUN_tse_top)/parasitics/$(2).spef \
  CLUSTER_NETLIST=$(FLAT_RUN_tse_cluster)/layout/final.v CLUSTER_SPEF=$(FLAT_RUN_tse_cluster)/parasitics/$(2).spef \
  HUB_NETLIST=$(FLAT_RUN_tse_hub)/layout/final.v HUB_SPEF=$(FLAT_RUN_tse_hub)/parasitics/$(2).spef

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CASES))

flat-timing:
	@$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_CASES)) \
	  && echo "flat-timing: PASS" || { echo "flat-timing: FAIL"; exit 1; }

$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { grep "^flat" $(FLAT_DIR)/$*.log; tail -5 $(FLAT_DIR)/$*.log; exit 1; }
	@grep "^flat" $(FLAT_DIR)/$*.log

# Clock tree figures across the levels (tap spread, insertion, skew, clock
# slew), flat from the same final netlists and parasitics, at SS, TT and FF
CLOCK_CORNERS := SS TT FF
CLOCK_TOP_NETLIST ?= $(FLAT_RUN_tse_top)/layout/final.v
CLOCK_RUN ?=
CLOCK_SKEW_LIMIT ?=
CLOCK_MACRO_PINS ?=
clock_log = $(CHECK_DIR)/clock_tree-$(1)$(if $(CLOCK_RUN),-$(CLOCK_RUN)).log

.PHONY: own-clock_tree-top own-clock_tree-top-bad

own-clock_tree-top:
	@mkdir -p $(CHECK_DIR)
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_MACRO_PINS=$(CLOCK_MACRO_PINS) \
	    TOP_SPEF=$(FLAT_RUN_tse_top)/parasitics/$$corner.spef \
	    CLUSTER_NETLIST=$(FLAT_RUN_tse_cluster)/layout/final.v CLUSTER_SPEF=$(FLAT_RUN_tse_cluster)/parasitics/$$corner.spef \
	    HUB_NETLIST=$(FLAT_RUN_tse_hub)/layout/final.v HUB_SPEF=$(FLAT_RUN_tse_hub)/parasitics/$$corner.spef \
	    $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/clock_tree.tcl > $(call clock_log,$$corner) 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep "^clocks" $(call clock_log,$$corner) || tail -5 $(call clock_log,$$corner); \
	done; \
	if [ -n "$$failed" ]; then echo "clocks: FAIL at$$failed"; exit 1; fi; echo "clocks: PASS"

# Spoiled top: the tap buffer of cluster 1 swapped for the kit's slowest
# delay cell, which must break the tap spread at every corner
own-clock_tree-top-bad:
	@mkdir -p $(CHECK_DIR)/bad
	sed -E -f $(CASES_DIR)/slow_tap_cluster1.sed $(FLAT_RUN_tse_top)/layout/final.v > $(CHECK_DIR)/bad/top_clock.v
	@! cmp -s $(FLAT_RUN_tse_top)/layout/final.v $(CHECK_DIR)/bad/top_clock.v || { echo "bad: FAIL the tap buffer was not swapped"; exit 1; }
	@if $(MAKE) --no-print-directory own-clock_tree-top CLOCK_TOP_NETLIST=$(CHECK_DIR)/bad/top_clock.v CLOCK_RUN=bad \
	    > $(CHECK_DIR)/bad/top_clock.log 2>&1; then echo "bad: FAIL the clock check passed the spoiled top"; exit 1; fi
	@for corner in $(CLOCK_CORNERS); do \
	  grep "^clocks: FAIL taps spread" $(CHECK_DIR)/clock_tree-$$corner-bad.log \
	    || { echo "bad: FAIL no tap finding at $$corner"; exit 1; }; \
	done
	@echo "bad: spoiled clock tree caught"

# Mutant survivors against the original RTL, proved at their level's ports
# from reset by the equivalence checker. It passes only when every survivor
# is proven equivalent. Not part of own-checks, because each proof may take
# its whole budget.
MUTANT_EQUIV_DIR ?= $(CHECK_DIR)/mutant_equiv
MUTANT_EQUIV_NAMES ?=

.PHONY: own-mutant_equiv

own-mutant_equiv:
	MUTANT_EQUIV_THREADS=$(CHECK_THREADS) sh tools/mutant_equiv.sh $(MUTANT_EQUIV_DIR) $(MUTANT_EQUIV_NAMES)
	@echo "mutant_equiv: $$(grep -c EQUIVALENT $(MUTANT_EQUIV_DIR)/summary.txt) equivalent," \
	  "$$(grep -c DIFFERENT $(MUTANT_EQUIV_DIR)/summary.txt) different," \
	  "$$(grep -c UNDECIDED $(MUTANT_EQUIV_DIR)/summary.txt) undecided, see $(MUTANT_EQUIV_DIR)/summary.txt"
	@! grep -qv "EQUIVALENT" $(MUTANT_EQUIV_DIR)/summary.txt || { echo "mutant_equiv: FAIL, not every survivor was proven equivalent"; exit 1; }
