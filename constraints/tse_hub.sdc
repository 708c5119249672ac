# Duiker-TSE hub constraints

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

# Budget every port but the clock at 60% of the period outside
set outer_share [expr {0.6 * $clk_period}]

# Budget the cluster links
set link_in [get_ports {cluster*_upload_request cluster*_upload_valid cluster*_upload_data* cluster*_mcast_credit cluster*_ack_valid cluster*_ack_data*}]
set_input_delay {*}$outside -max $outer_share $link_in
set_input_delay {*}$outside -min 0 $link_in
set link_out [get_ports {cluster*_upload_grant cluster*_mcast_valid cluster*_mcast_data*}]
set_output_delay {*}$outside -max $outer_share $link_out
set_output_delay {*}$outside -min 0 $link_out

# Budget configuration, events, reset and scan
set control_in [get_ports {rst_n config_* scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $outer_share $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {event_* scan_out*}]
set_output_delay {*}$outside -max $outer_share $control_out
set_output_delay {*}$outside -min 0 $control_out
