# Hub clock tree

source [file join [file dirname [info script]] setup.tcl]
read_saved_stage_corners $build_dir/place.odb $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the inputs that meet flops or logic
buffer_bare_inputs clk $port_buffer_cell
detailed_placement
if {[info exists hold_input_port_nets]} {
  hold_input_port_nets clk
}

# Estimate the tree's wires on M5, where it will be routed, in place of the
# kit's mean clock wire
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clocks off the tree builder, which would give them a macro
# tree of their own, clocked well apart from the flops around them. Gated
# SRAM clocks keep their gates, and the gates come off the tree instead.
if {[info exists macro_clock_gates]} {
  set sram_gates [detach_macro_clock_gates fakeregfile_128x64 {rclk wclk}]
} else {
  set sram_clocks [detach_macro_clocks fakeregfile_128x64 {rclk wclk}]
}

# Clock the flops behind the input ports early. Input budgets count from
# the mean arrival with no hold margin outside, so a port flop on time
# misses hold by the derates, the uncertainty and its own hold time, and
# the port regions have no room for hold buffers.
set lead_pins [input_port_clock_pins clk]
if {[info exists ungated_port_lead]} {
  set lead_pins [lmap pin $lead_pins {expr {[llength [gates_of_pins [list $pin]]] ? [continue] : $pin}}]
}
set_clock_latency -$input_port_lead $lead_pins

# Free the tree's own buffers from any bar that repair works under
unset_dont_use [concat $clock_root_buffer $clock_buffers $clock_macro_buffer]

# Build the tree from the clock pin, the early port flops as planned skew
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -latency_as_skew
if {[info exists macro_clock_gates]} {
  attach_macro_clock_gates $sram_gates clk $clock_macro_buffer
} else {
  attach_macro_clocks $sram_clocks clk $clock_macro_buffer
}
set_kit_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
if {[info exists port_hold_margin]} {
  add_port_hold_margin clk $port_hold_margin
}
estimate_parasitics -placement
report_insertion clk
report_clock_skew

# Repair setup, then hold at both corners
repair_setup
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree stage
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/cts.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/cts.timing.rpt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_clock_skew
report_stage cts
report_corners cts
report_insertion clk cts
if {[info exists macro_clock_gates]} {
  check_macro_clock_gates fakeregfile_128x64 {rclk wclk} clk
}
write_stage cts
