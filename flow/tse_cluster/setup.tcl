# Cluster partition settings

set design tse_cluster
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl

# Floorplan
set utilization $cluster_utilization
# The core is sized for the target at the routed stage. In the layout of
# commit 0639357, placement grew the cluster's cells by 2.9% over the scan
# netlist, and the clock tree, hold repair and port buffers by another 7.0%
# over the placed cells (2,270.7 to 2,430.7 um2).
set placement_growth 0.03
set route_growth 0.07

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan
set scan_enable_port scan_en
set scan_keep_off {}
set scan_max_length 1200
set scan_chains [list [list clk [bus_bits scan_in 4] [bus_bits scan_out 4]]]

# Placement
set place_density 0.62

# Clock tree
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 70
# The input-port flops are the die's earliest registers, so their lead sets
# the flat skew against the hub's latest: 100.6 ps at SS with 40 ps of
# lead, 78.5 ps with 30. Hold repair covers the 10 ps at the ports.
set input_port_lead 30
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set hold_margin 6

# Settings of a speed grade, over those above
if {[info exists ::env(TSE_GRADE)]} {
  source $flow_dir/$design/grade_$::env(TSE_GRADE).tcl
}

# Spare cells of a grade's base, over its settings
if {[info exists ::env(TSE_SPARE)]} {
  source $flow_dir/lib/spare.tcl
  source $flow_dir/$design/spare_$::env(TSE_GRADE).tcl
}

# Low-power revision of a grade, over its spare base's settings
if {[info exists ::env(TSE_LP)] && $::env(TSE_LP) ne ""} {
  source $flow_dir/$design/lp_$::env(TSE_GRADE).tcl
}

# Row-slot derivative of the low-power revision, over its settings
if {[info exists ::env(TSE_ROW)] && $::env(TSE_ROW) ne ""} {
  source $flow_dir/$design/row.tcl
}

# Trial settings over the low-power revision's
if {[info exists ::env(TSE_LP_TRIAL)] && $::env(TSE_LP_TRIAL) ne ""} {
  source $flow_dir/$design/lp_trial_$::env(TSE_LP_TRIAL).tcl
}
