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
source $flow_dir/lib/clock.tcl

# Floorplan
set utilization $hub_utilization
# The core is sized for the target at the routed stage. In the layout of
# commit 0639357, placement grew the hub's cells by 4.8% over the scan
# netlist, and the clock tree, hold repair and port buffers by another 7.8%
# over the placed cells (3,267.0 to 3,521.0 um2).
set placement_growth 0.05
set route_growth 0.08
# Channel between the two SRAMs, and room between them and the nearest port flops
set sram_channel 8.0
set sram_clearance 4.0

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan
set scan_enable_port scan_en
set scan_keep_off {}
# The port list fixes four chains, and the hub's flops fill them a little
# past the usual 1,200
set scan_max_length 1300
set scan_chains [list [list clk [bus_bits scan_in 4] [bus_bits scan_out 4]]]

# Placement
set place_density 0.62

# Clock tree
set port_buffer_cell BUFx2_ASAP7_75t_R
# The hub's tree is deeper than the cluster's, so it is built of SLVT
# buffers to keep its insertion near the budget, and its port flops lead by
# more because the derates take more of a longer tree.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The skew limit also bounds the skew that the tree builder plans on
# purpose (41 ps at a limit of 80), which went to the gated registers and
# made them the latest of the hub. Below 45 ps it plans none and builds the
# whole tree about 20 ps later.
set clock_max_skew 50
set input_port_lead 50
set clock_macro_buffer BUFx12f_ASAP7_75t_SL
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

# Mended hub of release 1.1.1, over the settings above
if {[info exists ::env(TSE_FLIT_MASK)] && $::env(TSE_FLIT_MASK) ne ""} {
  source $flow_dir/$design/flit_mask.tcl
}

# Trial settings over the low-power revision's
if {[info exists ::env(TSE_LP_TRIAL)] && $::env(TSE_LP_TRIAL) ne ""} {
  source $flow_dir/$design/lp_trial_$::env(TSE_LP_TRIAL).tcl
}
