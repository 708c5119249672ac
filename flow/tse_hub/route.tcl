# Hub routing

source [file join [file dirname [info script]] setup.tcl]
read_saved_stage_corners $build_dir/cts.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
if {[info exists port_hold_margin]} {
  add_port_hold_margin clk $port_hold_margin
}
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# The kit has no antenna rules, so no diodes are inserted

# Route in detail up to the top layer
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/route.drc.rpt
check_wiring
write_db $build_dir/droute.odb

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
report_insertion clk route
