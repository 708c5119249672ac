# Duiker-TSE cluster constraints

# Pick the mode. The build mode (the default, for synthesis and layout) keeps
# the functional clock and leaves scan_en free, so that repair also sees the
# shift paths. Sign-off runs func, which holds scan_en at 0, and shift, which
# leaves scan_en free with its input delay, so that its paths to the SE pins
# of the scan flops and clock gates are timed at the shift clock.
set mode build
if {[info exists ::env(TSE_MODE)]} {
  set mode $::env(TSE_MODE)
}

# Define the clock
set clk_period 1176.0
if {[info exists ::env(TSE_GRADE)]} {
  # Take the func period of the speed grade
  switch -- $::env(TSE_GRADE) {
    850mhz { set clk_period 1176.0 }
    1ghz { set clk_period 1000.0 }
    default { error "unknown speed grade $::env(TSE_GRADE)" }
  }
}
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% in place of 5%, because it has only a typical view
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Set drivers and loads. Timing views of a placed partition are written with
# TSE_NO_DRIVING_CELL set, because a view counts the clock port's driver into
# every arc and would read hold at the top too optimistic.
if {![info exists ::env(TSE_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Hold scan per mode
if {$mode eq "func"} {
  # Hold scan off, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the mesh ports as the top's budget plus the top's port buffer. That
# buffer (RVT BUFx2 at SS, 40 ps input slew, up to 11.5 fF of wire and partition input)
# takes 52 ps, and 55 ps with the late derate.
set port_buffer 55
set mesh_in [get_ports {ingress_valid ingress_data* egress_ready}]
set_input_delay {*}$outside -max [expr {500 + $port_buffer}] $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in
set mesh_ack [get_ports {ack_valid ack_data*}]
set_input_delay {*}$outside -max [expr {470 + $port_buffer}] $mesh_ack
set_input_delay {*}$outside -min 0 $mesh_ack
set mesh_out [get_ports {egress_valid egress_data* ingress_ready ack_ready}]
set_output_delay {*}$outside -max [expr {590 + $port_buffer}] $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

# Budget the hub side, configuration, events, reset and scan at 60% of the
# period outside
set outer_share [expr {0.6 * $clk_period}]
set inner_in [get_ports {rst_n hub_upload_grant hub_mcast_valid hub_mcast_data* config_* scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $outer_share $inner_in
set_input_delay {*}$outside -min 0 $inner_in
set inner_out [get_ports {hub_upload_request hub_upload_valid hub_upload_data* hub_mcast_credit hub_ack_valid hub_ack_data* event_* scan_out*}]
set_output_delay {*}$outside -max $outer_share $inner_out
set_output_delay {*}$outside -min 0 $inner_out
