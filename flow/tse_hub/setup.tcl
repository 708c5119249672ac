# Hub partition settings

set design tse_hub
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

# Floorplan
set utilization $hub_utilization
# Placement grew the hub's cells by 4.5% over the scan netlist
set placement_growth 0.05

# Routing
set signal_layers M2-M5
set top_routing_layer M5

# Scan
set scan_enable_port scan_en
set scan_keep_off {}
# The port list fixes four chains, and the hub's flops fill them a little
# past the usual 1,200
set scan_max_length 1300
set scan_chains [list [list clk [bus_bits scan_in 4] [bus_bits scan_out 4]]]

# Placement
set place_density 0.62
