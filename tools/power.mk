# Power of a level's stage at the workload's activity

POWER_LEVEL ?= cluster
POWER_BUILD ?= build/tse_$(POWER_LEVEL)_1ghz_spare
POWER_STAGE ?= final
POWER_SOURCES ?= build/quiet_reset/src
POWER_WINDOW ?= workload
POWER_THREADS := 4
POWER_PLUSARGS := +test=workload +period_ns=1.0
POWER_OUT = $(POWER_BUILD)/power_$(POWER_STAGE)$(if $(filter idle,$(POWER_WINDOW)),_idle)
POWER_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
POPPY ?= poppy
LAYPNR ?= laypnr

# The idle window of the workload run opens at cycle 3830, 24 cycles after
# its last completion (the bench reports idle at cycle 3826), and lasts to
# the end of the run at 4096 ns: 266 cycles with no batch in flight. Only
# the top's APB snapshot and counter reads fall in it.
POWER_FROM_NS_workload := 0
POWER_FROM_NS_idle := 3830

# Scope of each level in the bench, and the RTL that its netlist replaces
POWER_SCOPE_cluster := tse_tb.dut.u_cluster0
POWER_SCOPE_hub := tse_tb.dut.u_hub
POWER_SCOPE_top := tse_tb.dut
POWER_RTL_cluster := tse_cluster.sv tse_cluster_acks.sv tse_cluster_egress.sv tse_cluster_ingress.sv \
  tse_cluster_merge.sv tse_cluster_queue.sv
POWER_RTL_hub := tse_hub.sv tse_hub_mcast.sv tse_hub_output.sv tse_hub_retire.sv tse_hub_upload.sv
POWER_RTL_top := tse_top.sv tse_top_config.sv tse_top_counters.sv tse_apb_regs.sv tse_reset_sync.sv \
  tse_station.sv tse_sync.sv

# The top is timed over the partitions' TT views
POWER_BLOCK_LIBS_top = $(foreach level,cluster hub,$(subst tse_top,tse_$(level),$(POWER_BUILD))/route_views/tse_$(level)_TT.lib)

.PHONY: power-report power-breakdown power-breakdown-bad

power-report:
	@case "$(POWER_LEVEL)" in cluster|hub|top) ;; *) echo "power: FAIL POWER_LEVEL is $(POWER_LEVEL)"; exit 1;; esac
	@case "$(POWER_WINDOW)" in workload|idle) ;; *) echo "power: FAIL POWER_WINDOW is $(POWER_WINDOW)"; exit 1;; esac
	@test -f $(POWER_BUILD)/$(POWER_STAGE).odb || { echo "power: FAIL no $(POWER_BUILD)/$(POWER_STAGE).odb"; exit 1; }
	@test -f $(POWER_SOURCES)/tb/tse_tb.f || { echo "power: FAIL no bench in $(POWER_SOURCES)"; exit 1; }
	@test -n "$(POWER_MODELS)" || { echo "power: FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	@echo "power: netlist of $(POWER_BUILD)/$(POWER_STAGE).odb"
	LAYOUT_DB=$(POWER_BUILD)/$(POWER_STAGE).odb NETLIST=$(POWER_OUT)/netlist.v \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit tools/write_netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/netlist.log; exit 1; }
	@# Drop the physical cells, and run every threshold on the RVT models
	grep -vE '^ *(FILLER|TAPCELL|DECAP)\w* ' $(POWER_OUT)/netlist.v \
	  | sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' > $(POWER_OUT)/simulation.v
	@# List the bench with the netlist in place of the level's RTL
	( printf '%s\n' $(POWER_MODELS); \
	  grep '^rtl/' $(POWER_SOURCES)/tb/tse_tb.f | grep -vxF -f <(printf 'rtl/%s\n' $(POWER_RTL_$(POWER_LEVEL))) \
	    | sed 's|^|$(POWER_SOURCES)/|'; \
	  echo sim/fakeregfile_128x64.sv; echo $(POWER_OUT)/simulation.v; echo sim/power_dump.sv; \
	  grep '^tb/' $(POWER_SOURCES)/tb/tse_tb.f | sed 's|^|$(POWER_SOURCES)/|' ) > $(POWER_OUT)/files.f
	@echo "power: bench $(POWER_PLUSARGS) with the $(POWER_LEVEL) netlist, dumping $(POWER_SCOPE_$(POWER_LEVEL)) from $(POWER_FROM_NS_$(POWER_WINDOW)) ns"
	$(POPPY) sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) -nospecify \
	  -D POWER_SCOPE=$(POWER_SCOPE_$(POWER_LEVEL)) -f $(POWER_OUT)/files.f --top tse_tb --top power_dump \
	  $(POWER_PLUSARGS) +power_vcd=$(POWER_OUT)/activity.vcd +power_from_ns=$(POWER_FROM_NS_$(POWER_WINDOW)) \
	  > $(POWER_OUT)/sim.log 2>&1 || { tail -20 $(POWER_OUT)/sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_OUT)/sim.log || { echo "power: FAIL the bench did not pass on the netlist"; exit 1; }
	@grep "^power_dump:" $(POWER_OUT)/sim.log
	@echo "power: report"
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) TSE_MODE=func TSE_GRADE=1ghz \
	  LAYOUT_DB=$(POWER_BUILD)/$(POWER_STAGE).odb SDC_FILE=constraints/tse_$(POWER_LEVEL).sdc \
	  SPEF=$(wildcard $(POWER_BUILD)/$(POWER_STAGE).spef) $(if $(POWER_BLOCK_LIBS_$(POWER_LEVEL)),BLOCK_LIBS="$(POWER_BLOCK_LIBS_$(POWER_LEVEL))") \
	  ACTIVITY=$(POWER_OUT)/activity.vcd ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE_$(POWER_LEVEL))) POWER_DIR=$(POWER_OUT) \
	  $(LAYPNR) -exit flow/power_report.tcl > $(POWER_OUT)/report.log 2>&1 || { grep -E "^power:|Error" $(POWER_OUT)/report.log; exit 1; }
	@grep "^power:" $(POWER_OUT)/report.log
	@# Keep the report, not the dump
	rm -f $(POWER_OUT)/activity.vcd

# Breakdown of sign-off's table and of the flow's report of the same stage
POWER_SIGNOFF ?= build/signoff-tse_$(POWER_LEVEL)_1ghz_spare-full
POWER_PYTHON ?= python3
power_breakdown_inputs = --registers $(POWER_OUT)/registers.tsv --netlist $(POWER_OUT)/netlist.v --nets $(POWER_OUT)/nets.tsv \
  $(if $(filter top,$(POWER_LEVEL)),,--sram-pins $(POWER_OUT)/sram_pins.tsv)

power-breakdown:
	@test -f $(POWER_OUT)/summary.txt || { echo "power: FAIL no report in $(POWER_OUT), run power-report first"; exit 1; }
	$(POWER_PYTHON) checks/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv --signoff-report $(POWER_SIGNOFF)/report.json \
	  $(power_breakdown_inputs) --json $(POWER_OUT)/breakdown_signoff.json | tee $(POWER_OUT)/breakdown_signoff.txt
	$(POWER_PYTHON) checks/power_breakdown.py $(POWER_OUT)/instances.tsv --flow-summary $(POWER_OUT)/summary.txt \
	  $(power_breakdown_inputs) --json $(POWER_OUT)/breakdown_flow.json | tee $(POWER_OUT)/breakdown_flow.txt

# The breakdown on the cluster's sign-off table with one row short of a
# column, and with one row's power doubled, must fail on each
POWER_BAD := build/power-tools/bad
POWER_BAD_SIGNOFF := build/signoff-tse_cluster_1ghz_spare-full

power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	awk -F'\t' -v OFS='\t' 'NR == 5000 { NF = 5 } { print }' $(POWER_BAD_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/short_row.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "clkbuf_0_clk" { for (i = 3; i <= 6; i++) $$i = 2 * $$i } { print }' \
	  $(POWER_BAD_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/doubled_row.tsv
	@for spoil in short_row doubled_row; do \
	  if $(POWER_PYTHON) checks/power_breakdown.py $(POWER_BAD)/$$spoil.tsv --signoff-report $(POWER_BAD_SIGNOFF)/report.json \
	      > $(POWER_BAD)/$$spoil.log 2>&1; then \
	    cat $(POWER_BAD)/$$spoil.log; echo "bad: FAIL the breakdown passed $$spoil"; exit 1; fi; \
	  grep "^breakdown: FAIL" $(POWER_BAD)/$$spoil.log; \
	done
	@grep -q "unreadable row" $(POWER_BAD)/short_row.log || { echo "bad: FAIL the short row was not named"; exit 1; }
	@grep -q "sums to" $(POWER_BAD)/doubled_row.log || { echo "bad: FAIL the sum was not refused"; exit 1; }
	@echo "bad: the breakdown failed both spoiled tables"
