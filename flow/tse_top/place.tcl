# Top placement

source [file join [file dirname [info script]] setup.tcl]
read_top_stage $build_dir/floorplan.odb $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# Place, then stitch the chains by where the flops landed. Timing-driven
# placement has already buffered scan_en to every SE pin by then.
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_max_length
check_constraints
global_placement -incremental -timing_driven -density $place_density

# Buffer every port. The mesh ports would otherwise meet the clusters' pins
# straight, and the top must drive each port with a cell of its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place.timing.rpt
report_checks -path_delay max
report_design_area
report_stage place
write_stage place
