# Hub ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_steps.tcl
read_saved_stage_corners $build_dir/route.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
if {[info exists port_hold_margin]} {
  add_port_hold_margin clk $port_hold_margin
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed layout on its extracted wires, corner by corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -violators
set found [eco_violations]
report_violations route $found
set repair [eco_failing $found]

# Open the layout for power recovery even where nothing fails, and for macro
# and scan inputs under their hold floors
set padded {}
if {[info exists macro_hold_floor]} {
  set padded [macro_hold_ends $macro_hold_floor]
}
if {[info exists scan_hold_floor]} {
  lappend padded {*}[scan_input_hold_ends $scan_hold_floor]
}
set rework [expr {$repair || [info exists power_recovery_percent] || [llength $padded] > 0}]

if {$rework} {
  # Repair on the extracted wires, with the fillers out of the way
  remove_fillers
  set cells [placement_snapshot]
  set connections [connection_snapshot]
  global_route -start_incremental
  if {[dict get $found slew] + [dict get $found capacitance] > 0} {
    repair_design
    set found [eco_violations]
  }

  # Size down cells off the critical paths, then mend what that breaks
  if {[info exists power_recovery_percent]} {
    repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin \
      -skip_cell_moves -skip_placing_again
    set found [eco_violations]
  }

  # Repair timing only where it fails. Hold repair pads every end that meets
  # hold narrowly as well, which would take area a slew repair never needed.
  if {[dict get $found setup_ps] < 0 || [dict get $found setup] > 0} {
    repair_setup -skip_cell_moves -skip_placing_again
  }
  if {[dict get $found hold_ps] < 0 || [dict get $found hold] > 0} {
    free_delay_cells
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    buffer_hold_leftovers HB1xp67_ASAP7_75t_R
  }
  if {[info exists macro_hold_floor]} {
    pad_macro_inputs [macro_hold_ends $macro_hold_floor] HB1xp67_ASAP7_75t_R
  }
  if {[info exists scan_hold_floor]} {
    pad_scan_inputs [scan_input_hold_ends $scan_hold_floor] HB1xp67_ASAP7_75t_R
  }

  # Legalize the new, resized and moved cells around the others
  set locked [lock_unchanged_cells $cells]
  detailed_placement
  release_cells $locked
  check_placement

  # Route the touched nets again
  set changes [layout_changes $cells $connections]
  set rerouted [destroy_net_wires [dict get $changes nets]]
  global_route -end_incremental
  route_touched_nets $build_dir/eco.drc.rpt $top_routing_layer

  # Fill the rows and join the fillers to the supplies
  filler_placement $filler_cells
  global_connect
  check_placement
}

# Save the final layout and its netlist
write_stage final
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.v"

# Extract a changed layout again, and keep the routed extraction otherwise
if {$rework} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
} else {
  file copy -force $build_dir/route.spef $build_dir/final.spef
  file mtime $build_dir/final.spef [clock seconds]
}
puts "wrote $build_dir/final.spef"

# Time the final layout at both corners
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/final.timing.rpt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -violators
report_stage final
report_corners final

# Report the changes, and stop on any violation left
if {$rework} {
  report_eco_changes $changes $rerouted
} else {
  puts "eco: nothing to repair"
}
set left [eco_violations]
report_violations final $left
if {[eco_failing $left]} {
  error "eco: violations remain after the repair"
}
