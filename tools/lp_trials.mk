# Trials of the low-power revision's settings, one level at a time

LP_TRIAL ?=
LP_TRIAL_LEVEL ?= cluster
LP_TRIAL_FROM ?= floorplan
LP_TRIAL_ROOT := build/lp-trials
LP_TRIAL_PATCH ?=
LP_TRIAL_CORNERS ?= SS TT
# Folder of stage scripts that stand in for the flow's (tse_LEVEL/SCRIPT.tcl).
# The copies of build/lp-trials/scripts differ from the flow's in one place
# each: tree-slew55's clock.tcl adds -max_slew 55 to clock_tree_synthesis,
# and place-power's place.tcl adds, after set_routing_layers,
#   set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
#   set_opt_config -area_per_power 1
LP_TRIAL_SCRIPTS ?=

lp_trial_dir = $(LP_TRIAL_ROOT)/$(LP_TRIAL)/tse_$(1)

# A trial's own copy, synthesis or partition where it has one, the revision's otherwise
LP_TRIAL_SOURCES ?= $(if $(wildcard $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/applied),$(LP_TRIAL_ROOT)/$(LP_TRIAL)/src,$(LOW_POWER_DIR)/src)
lp_trial_synth = $(or $(wildcard $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(1)/synth.v),$(call LP_DIR,$(1))/synth.v)
lp_trial_level = $(if $(wildcard $(call lp_trial_dir,$(1))/final.odb),$(call lp_trial_dir,$(1)),$(call LP_DIR,$(1)))
lp_trial_floorplan = $(if $(wildcard $(call lp_trial_dir,$(1))/floorplan.def),$(call lp_trial_dir,$(1)),$(call LP_DIR,$(1)))
LP_TRIAL_BASE ?= $(call LP_DIR,$(LP_TRIAL_LEVEL))

# Stages in order: name, script, database written
LP_TRIAL_STAGES := floorplan:floorplan:floorplan place:place:place cts:clock:cts route:route:route eco:eco:final
lp_trial_stage_names := $(foreach stage,$(LP_TRIAL_STAGES),$(word 1,$(subst :, ,$(stage))))

lp_trial_env = $(call lp_env,$(1)) BUILD_DIR=$(call lp_trial_dir,$(1)) NETLIST=$(call lp_trial_dir,$(1))/synth.v \
  TSE_LP_TRIAL=$(if $(wildcard flow/tse_$(1)/lp_trial_$(LP_TRIAL).tcl),$(LP_TRIAL)) \
  CLUSTER_DEF=$(call lp_trial_floorplan,cluster)/floorplan.def \
  CLUSTER_VIEWS=$(call lp_trial_level,cluster)/route_views HUB_VIEWS=$(call lp_trial_level,hub)/route_views

.PHONY: lp-trial lp-trial-sources lp-trial-synth lp-trial-clocks

# Patched copy of a trial: the mask-hold and quiet-reset patches, then LP_TRIAL_PATCH in place of the revision's
lp-trial-sources:
	@[ -n "$(LP_TRIAL)" ] && [ -f "$(LP_TRIAL_PATCH)" ] || { echo "lp-trial: FAIL set LP_TRIAL and LP_TRIAL_PATCH"; exit 1; }
	rm -rf $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src && mkdir -p $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src
	cp -r rtl tb $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/
	@for patch in $(MASK_HOLD_PATCHES) $(QUIET_RESET_PATCHES) $(wildcard eco/low_power/bench.patch) $(LP_TRIAL_PATCH); do \
	  echo "lp-trial: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src < $$patch || exit 1; \
	done
	sed -i 's|^sim/ICGx1_ASAP7_75t_R.sv$$|&\nsim/ICGx5_ASAP7_75t_R.sv|' $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/tb/tse_tb.f
	@grep -qx "sim/ICGx5_ASAP7_75t_R.sv" $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/tb/tse_tb.f \
	  || { echo "lp-trial: FAIL no ICGx5 model in the bench file list"; exit 1; }
	touch $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/applied

# Synthesis of a trial's copy, with the revision's command
lp-trial-synth:
	@[ -f $(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/applied ] || { echo "lp-trial: FAIL no copy of trial $(LP_TRIAL), run lp-trial-sources"; exit 1; }
	@mkdir -p $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL)
	TSE_GRADE=$(GRADE) RTL_DIR=$(LP_TRIAL_ROOT)/$(LP_TRIAL)/src/rtl $(GATESYN) \
	  --run-record $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL)/synth.run.json tools/synth.tcl \
	  tse_$(LP_TRIAL_LEVEL) $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL) constraints/tse_$(LP_TRIAL_LEVEL).sdc \
	  $(BLACKBOXES_tse_$(LP_TRIAL_LEVEL)) > $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL)/synth.log 2>&1 \
	  || { tail -20 $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL)/synth.log; exit 1; }
	@cat $(LP_TRIAL_ROOT)/$(LP_TRIAL)/synth/tse_$(LP_TRIAL_LEVEL)/summary.txt

# One level of a trial from LP_TRIAL_FROM on, the earlier stage taken from
# LP_TRIAL_BASE, then its views and its power at the workload
lp-trial:
	@[ -n "$(LP_TRIAL)" ] || { echo "lp-trial: FAIL LP_TRIAL is not set"; exit 1; }
	@case "$(LP_TRIAL_LEVEL)" in cluster|hub|top) ;; *) echo "lp-trial: FAIL LP_TRIAL_LEVEL is $(LP_TRIAL_LEVEL)"; exit 1;; esac
	@case " $(lp_trial_stage_names) " in *" $(LP_TRIAL_FROM) "*) ;; *) echo "lp-trial: FAIL LP_TRIAL_FROM is $(LP_TRIAL_FROM)"; exit 1;; esac
	rm -rf $(call lp_trial_dir,$(LP_TRIAL_LEVEL)) && mkdir -p $(call lp_trial_dir,$(LP_TRIAL_LEVEL))
	cp $(call lp_trial_synth,$(LP_TRIAL_LEVEL)) $(call lp_trial_dir,$(LP_TRIAL_LEVEL))/synth.v
	@echo "lp-trial: $(LP_TRIAL) on tse_$(LP_TRIAL_LEVEL) from $(LP_TRIAL_FROM), settings $(or $(wildcard flow/tse_$(LP_TRIAL_LEVEL)/lp_trial_$(LP_TRIAL).tcl),of the revision)"
	@dir=$(call lp_trial_dir,$(LP_TRIAL_LEVEL)); running=0; previous=""; \
	for stage in $(LP_TRIAL_STAGES); do \
	  IFS=: read name script output <<< "$$stage"; \
	  if [ $$name = $(LP_TRIAL_FROM) ]; then \
	    running=1; \
	    if [ -n "$$previous" ]; then \
	      echo "lp-trial: $$previous.odb from $(LP_TRIAL_BASE)"; \
	      cp $(LP_TRIAL_BASE)/$$previous.odb $$dir/ || exit 1; \
	      [ $$previous != route ] || cp $(LP_TRIAL_BASE)/route.spef $$dir/ || exit 1; \
	    fi; \
	  fi; \
	  previous=$$output; \
	  [ $$running = 1 ] || continue; \
	  file=flow/tse_$(LP_TRIAL_LEVEL)/$$script.tcl; \
	  [ -z "$(LP_TRIAL_SCRIPTS)" ] || [ ! -f $(LP_TRIAL_SCRIPTS)/tse_$(LP_TRIAL_LEVEL)/$$script.tcl ] \
	    || file=$(LP_TRIAL_SCRIPTS)/tse_$(LP_TRIAL_LEVEL)/$$script.tcl; \
	  echo "lp-trial: $$name of tse_$(LP_TRIAL_LEVEL) by $$file"; \
	  $(call lp_trial_env,$(LP_TRIAL_LEVEL)) $(LAYPNR) -exit $$file > $$dir/$$name.log 2>&1 \
	    || { tail -20 $$dir/$$name.log; exit 1; }; \
	  grep -q "^wrote $$dir/$$output.odb" $$dir/$$name.log || { echo "lp-trial: FAIL $$name wrote no $$output.odb"; exit 1; }; \
	  ! grep -E "STA-0(36[0-9]|471)|not found\.|does nothing" $$dir/$$name.log || { echo "lp-trial: $$name, a constraint matches nothing"; exit 1; }; \
	  grep "^spare: [0-9]* spare_ cells after" $$dir/$$name.log; \
	  [ $$name != cts ] || [ $(LP_TRIAL_LEVEL) = top ] || grep "^clock: all [0-9]* macro clock pins on their gates" $$dir/cts.log; \
	done
	@[ $(LP_TRIAL_LEVEL) = top ] || for corner in $(VIEW_CORNERS); do \
	  $(call lp_trial_env,$(LP_TRIAL_LEVEL)) LEVEL=tse_$(LP_TRIAL_LEVEL) CORNER=$$corner STAGE=final $(LAYPNR) -exit flow/write_views.tcl \
	    > $(call lp_trial_dir,$(LP_TRIAL_LEVEL))/route_views_$$corner.log 2>&1 \
	    || { tail -20 $(call lp_trial_dir,$(LP_TRIAL_LEVEL))/route_views_$$corner.log; exit 1; }; \
	  grep "^views:" $(call lp_trial_dir,$(LP_TRIAL_LEVEL))/route_views_$$corner.log; \
	done
	@grep -E "^(utilization_pct|cell_area_um2|setup_slow_ps|hold_fast_ps) " $(call lp_trial_dir,$(LP_TRIAL_LEVEL))/final.figures
	$(MAKE) --no-print-directory power-report POWER_LEVEL=$(LP_TRIAL_LEVEL) POWER_BUILD=$(call lp_trial_dir,$(LP_TRIAL_LEVEL)) \
	  POWER_STAGE=final POWER_SOURCES=$(LP_TRIAL_SOURCES) \
	  POWER_BLOCK_LIBS_top="$(foreach level,cluster hub,$(call lp_trial_level,$(level))/route_views/tse_$(level)_TT.lib)"

# Clock tree figures over the die from a trial's final netlists and the
# flow's extraction of each level, the revision's level where the trial has
# none. Sign-off's parasitics of each corner are not made for a trial, so
# every corner reads the flow's one extraction.
lp-trial-clocks:
	@[ -n "$(LP_TRIAL)" ] || { echo "lp-trial: FAIL LP_TRIAL is not set"; exit 1; }
	@mkdir -p $(LP_TRIAL_ROOT)/$(LP_TRIAL)
	@failed=""; for corner in $(LP_TRIAL_CORNERS); do \
	  log=$(LP_TRIAL_ROOT)/$(LP_TRIAL)/clock_tree-$$corner.log; \
	  echo "lp-trial: clock tree of trial $(LP_TRIAL) at $$corner over $(foreach level,cluster hub top,$(call lp_trial_level,$(level)))"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner CLOCK_SKEW_LIMIT=$(LP_SKEW_LIMIT) CLOCK_MACRO_PINS=$(LP_MACRO_CLOCK_PINS) \
	    TOP_NETLIST=$(call lp_trial_level,top)/final.v TOP_SPEF=$(call lp_trial_level,top)/final.spef \
	    CLUSTER_NETLIST=$(call lp_trial_level,cluster)/final.v CLUSTER_SPEF=$(call lp_trial_level,cluster)/final.spef \
	    HUB_NETLIST=$(call lp_trial_level,hub)/final.v HUB_SPEF=$(call lp_trial_level,hub)/final.spef \
	    $(LAYPNR) -threads $(CHECK_THREADS) -exit checks/clock_tree.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep "^clocks" $$log || tail -5 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "clocks: FAIL at$$failed"; exit 1; fi; echo "clocks: PASS"
