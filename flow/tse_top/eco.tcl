# Top ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_steps.tcl
read_top_stage_corners $build_dir/route.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the H-tree on M6 and M7
foreach net [htree_nets] {
  set_net_routing -layers $tree_layers [get_nets [$net getName]]
}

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

if {$repair} {
  # Repair on the extracted wires, with the fillers out of the way
  remove_fillers
  set cells [placement_snapshot]
  set connections [connection_snapshot]
  global_route -start_incremental
  if {[dict get $found slew] + [dict get $found capacitance] > 0} {
    repair_design
  }
  repair_setup -skip_cell_moves -skip_placing_again
  free_delay_cells
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  buffer_hold_leftovers HB1xp67_ASAP7_75t_R

  # Legalize the new, resized and moved cells around the others
  set locked [lock_unchanged_cells $cells]
  detailed_placement
  release_cells $locked
  check_placement

  # Route the touched nets again, up to M7
  set changes [layout_changes $cells $connections]
  set rerouted [destroy_net_wires [dict get $changes nets]]
  global_route -end_incremental
  route_touched_nets $build_dir/eco.drc.rpt $top_routing_layer

  # Stop on any cell, wire or via in the thermal monitor's keep-out, which
  # the floorplan marks with an obstruction on M7
  set block [ord::get_db_block]
  set keepout ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    error "eco: no keep-out found"
  }
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set boxes {}
  foreach inst [$block getInsts] {
    lappend boxes [$inst getBBox]
  }
  foreach net [$block getNets] {
    foreach special [$net getSWires] {
      lappend boxes {*}[$special getWires]
    }
  }
  set intruders 0
  foreach box $boxes {
    if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
      incr intruders
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape xMin] < $keep_x1 && [$shape xMax] > $keep_x0 && [$shape yMin] < $keep_y1 && [$shape yMax] > $keep_y0} {
          incr intruders
        }
      }
    }
  }
  if {$intruders > 0} {
    error "eco: $intruders cells, wires or vias lie in the keep-out"
  }
  puts "eco: keep-out at [lmap value $keepout {ord::dbu_to_microns $value}] holds no cell, wire or via"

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
if {$repair} {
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
report_tree_figures final [top_tap_pins] [top_tap_views]
report_hold_cells final

# Report the changes, and stop on any violation left or on taps spread too far
if {$repair} {
  report_eco_changes $changes $rerouted
} else {
  puts "eco: nothing to repair"
}
set left [eco_violations]
report_violations final $left
foreach corner {slow fast} {
  set spread [arrival_spread [tap_arrivals [top_tap_pins] $corner]]
  if {$spread > $tap_spread_limit} {
    error "eco: the taps spread over [format %.1f $spread] ps in the $corner corner"
  }
}
puts "eco: taps within $tap_spread_limit ps in both corners"
if {[eco_failing $left]} {
  error "eco: violations remain after the repair"
}
