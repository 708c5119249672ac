# Top routing

source [file join [file dirname [info script]] setup.tcl]
read_top_stage_corners $build_dir/cts.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the H-tree on M6 and M7
foreach net [htree_nets] {
  set_net_routing -layers $tree_layers [get_nets [$net getName]]
}

# Route globally, and stop on overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow
report_stage groute
report_corners groute

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_setup
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grepair
report_corners grepair

# Route in detail up to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/route.drc.rpt
check_wiring
write_db $build_dir/droute.odb

# Stop on any cell, wire or via of the top in the thermal monitor's area,
# which the floorplan marks with an obstruction on M7 among others
set block [ord::get_db_block]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "route: no keep-out found"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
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
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "route: $intruders cells, wires or vias lie in the keep-out"
}
puts "route: keep-out at [lmap value $keepout {ord::dbu_to_microns $value}] holds no cell, wire or via"

# Fill the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save the routed layout and its netlist ahead of extraction
write_stage route
write_verilog $build_dir/route.v
puts "wrote $build_dir/route.v"

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/route.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/route.timing.rpt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_clock_skew
report_stage route
report_corners route
report_tree_figures route [top_tap_pins] [top_tap_views]
report_hold_cells route

# Fail the stage if the taps spread too far on the extracted wires
foreach corner {slow fast} {
  set spread [arrival_spread [tap_arrivals [top_tap_pins] $corner]]
  if {$spread > $tap_spread_limit} {
    error "route: the taps spread over [format %.1f $spread] ps in the $corner corner"
  }
}
puts "route: taps within $tap_spread_limit ps in both corners"
