# Cluster placement

source [file join [file dirname [info script]] setup.tcl]
read_saved_stage $build_dir/floorplan.odb $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# Price the workload's power in placement and repair, where the settings
# name a script that reads its activity
if {[info exists place_power_script]} {
  source $place_power_script
}

# Place, then stitch the chains by where the flops landed. Timing-driven
# placement has already buffered scan_en to every SE pin by then.
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_max_length
check_constraints
global_placement -incremental -timing_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Add the spare groups of a spare base on free sites, so that no placed cell
# moves
if {[info exists spare_groups]} {
  source $flow_dir/spare_stage.tcl
  detailed_placement
  check_placement
}

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place.timing.rpt
report_checks -path_delay max
report_design_area
report_stage place
write_stage place
