# Stage reading, writing and figures

# Load the kit and a level's synthesized netlist
proc read_netlist_stage {netlist top sdc} {
  read_kit_lefs
  read_kit_libs
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  set_kit_rc
  set_kit_dont_use
}

# Load a saved stage of a level
proc read_saved_stage {odb sdc} {
  read_kit_lefs
  read_kit_libs
  read_db $odb
  read_sdc $sdc
  set_kit_rc
  set_kit_dont_use
}

# Load a saved stage with the slow and the fast corner
proc read_saved_stage_corners {odb sdc} {
  read_kit_lefs
  read_kit_corners
  read_db $odb
  read_sdc $sdc
  set_kit_rc
  set_kit_dont_use
}

# Stop where the constraints leave an endpoint untimed, a register without a
# clock, or a combinational loop
proc check_constraints {} {
  if {![check_setup_spares constraints]} {
    error "the constraints leave endpoints or registers untimed"
  }
}

# Run the setup checks, and return 1 where they find nothing. A spare flop
# (instance prefix spare_) has its clock and D tied low and is an unclocked
# register by design. Its clock and D pins are left out of the findings only
# while its outputs drive nothing, and every spare flop is listed with the
# reason. Without spare flops the checks run and print exactly as plain
# check_setup.
proc check_setup_spares {prefix} {
  set spares {}
  foreach cell [get_cells -quiet spare_*] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend spares [get_full_name $cell]
    }
  }
  if {[llength $spares] == 0} {
    return [check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  }

  # Judge each spare flop: clock and D tied low, no load on any output
  set findings 0
  set excused {}
  foreach name $spares {
    set faults {}
    foreach pin_name {CLK D} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name/$pin_name]]
      set tied 0
      if {$net ni {"" NULL}} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "$pin_name not tied low"
      }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set loads {}
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne [get_full_name $pin]} {
          lappend loads [get_full_name $other]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        lappend loads [get_full_name $port]
      }
      if {[llength $loads] > 0} {
        lappend faults "[get_full_name $pin] drives [llength $loads] loads ([join [lrange $loads 0 3] {, }])"
      }
    }
    if {[llength $faults] > 0} {
      puts "$prefix: FAIL spare flop $name: [join $faults {; }]"
      incr findings
    } else {
      puts "$prefix: spare flop $name unclocked by design, CLK and D tied low and its output open"
      lappend excused $name/CLK $name/D
    }
  }

  # Read the full listing and drop the excused pins of the spare flops
  with_output_to_variable report {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  }
  puts -nonewline $report
  set section ""
  set listed 0
  set expected 0
  set left_out 0
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count section]} {
      if {$listed != $expected} {
        puts "$prefix: FAIL $expected items announced, $listed listed"
        incr findings
      }
      set expected $count
      set listed 0
      set kind [expr {[regexp {^unclocked register/latch pins?$} $section] \
        || [regexp {^unconstrained endpoints?$} $section] ? "pins" : "other"}]
      if {$kind eq "other"} {
        incr findings $count
      }
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S.*)$} $line -> item]} {
      puts "$prefix: FAIL unread line of check_setup: $line"
      incr findings
      continue
    }
    incr listed
    if {$kind eq "pins"} {
      if {$item in $excused} {
        incr left_out
      } else {
        incr findings
      }
    }
  }
  if {$listed != $expected} {
    puts "$prefix: FAIL $expected items announced, $listed listed"
    incr findings
  }
  if {!$clean && $findings == 0 && $left_out == 0} {
    puts "$prefix: FAIL check_setup failed and listed nothing"
    incr findings
  }
  puts "$prefix: [llength $spares] spare flops, $left_out of their pins left out, $findings findings"
  return [expr {$findings == 0}]
}

# Repair setup. Where a grade bars some thresholds from repair, they are
# freed for a second pass only if ends still fail, so that they go only
# where the others are not enough.
proc repair_setup {args} {
  global repair_dont_use
  repair_timing -setup {*}$args
  if {[info exists repair_dont_use] && [sta::endpoint_violation_count max] > 0} {
    puts "repair: [sta::endpoint_violation_count max] ends still fail, freeing $repair_dont_use"
    unset_dont_use $repair_dont_use
    repair_timing -setup {*}$args
    set_dont_use $repair_dont_use
  }
}

# Leave out of setup repair the paths from the inputs that a level's settings
# name, after the constraints have been read
proc skip_setup_repair_from {} {
  global repair_skip_setup_from
  if {[info exists repair_skip_setup_from]} {
    set_false_path -setup -from [get_ports $repair_skip_setup_from]
    puts "repair: setup from $repair_skip_setup_from left out"
  }
}

# Save the database and the DEF of a stage
proc write_stage {stage} {
  global build_dir
  file mkdir $build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "wrote $build_dir/$stage.odb and $build_dir/$stage.def"
}

# Count standard cells, their area and the share of SLVT cells
proc cell_figures {} {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set blocked [blocked_core_area]
  return [dict create cells $cells slvt $slvt cell_area $cell_area macro_area $macro_area \
    tap_area $tap_area core_area $core_area blocked_area $blocked]
}

# Sum the placement blockages that lie inside the core
proc blocked_core_area {} {
  set area 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}

# Report the figures of a stage and keep them beside its DEF. Slack is left
# out before placement, where no wire has a length yet.
proc report_stage {stage {timed 1}} {
  global build_dir
  set figures [cell_figures]
  dict with figures {
    set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_area - $blocked_area)}]
    set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
    set free_density [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $blocked_area - $macro_area)}]
  }
  set wns 0.0
  set tns 0.0
  if {$timed && [llength [all_clocks]] > 0} {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
  }
  set lines [list "stage $stage"]
  if {$timed} {
    lappend lines [format "wns_ps %.1f" [expr {min($wns, 0.0)}]] [format "worst_slack_ps %.1f" $wns] [format "tns_ps %.1f" $tns]
  }
  lappend lines [format "utilization_pct %.2f" $utilization] \
    [format "free_area_density_pct %.2f" $free_density] \
    [format "cells %d" [dict get $figures cells]] \
    [format "cell_area_um2 %.1f" [dict get $figures cell_area]] \
    [format "macro_area_um2 %.1f" [dict get $figures macro_area]] \
    [format "core_area_um2 %.1f" [dict get $figures core_area]] \
    [format "slvt_pct %.1f" $slvt_share]
  if {[info exists ::spare_cells_expected]} {
    check_spare_count $stage
    lappend lines "spare_cells [llength [spare_insts]]"
  }
  set out [open $build_dir/$stage.figures w]
  foreach line $lines {
    puts "figure: $line"
    puts $out $line
  }
  close $out
}

# Add the worst setup and hold slack of each corner to a stage's figures
proc report_corners {stage} {
  global build_dir
  set out [open $build_dir/$stage.figures a]
  foreach corner {slow fast} {
    set lines [list [format "setup_%s_ps %.1f" $corner [worst_slack -max -corner $corner]] \
      [format "hold_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]]
    foreach line $lines {
      puts "figure: $line"
      puts $out $line
    }
  }
  close $out
}
