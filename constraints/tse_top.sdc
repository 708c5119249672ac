# Duiker-TSE top constraints

# Pick the mode. The build mode (the default, for synthesis and layout) keeps
# the functional clocks and leaves scan_en free, so that repair also sees the
# shift paths. Sign-off runs func, which holds scan_en at 0, and shift, which
# leaves scan_en free with its input delay, so that its paths to the SE pins
# of the scan flops and clock gates are timed at the shift clock.
set mode build
if {[info exists ::env(TSE_MODE)]} {
  set mode $::env(TSE_MODE)
}

# Define the core clock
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

# Define the APB clock
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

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
if {$mode eq "shift"} {
  # Hold the reset synchronizers' asynchronous clears released, as the tester
  # does. scan_en stays free, timed from its input delay below.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Hold the reset synchronizers' clears on the reset inputs, as in operation
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # Hold scan off, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Budget mesh ingress, with egress ready
set mesh_in [get_ports {ingress*_valid ingress*_data* egress*_ready}]
set_input_delay {*}$outside -max 500 $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in

# Budget mesh acks
set mesh_ack [get_ports {ack*_valid ack*_data*}]
set_input_delay {*}$outside -max 470 $mesh_ack
set_input_delay {*}$outside -min 0 $mesh_ack

# Budget mesh egress, with ingress and ack ready
set mesh_out [get_ports {egress*_valid egress*_data* ingress*_ready ack*_ready}]
set_output_delay {*}$outside -max 590 $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

# Budget the APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Budget the scan ports at 20% outside. The top keeps the rest for its own
# wiring, so that the partitions still see their own 60% outside budget at
# their pins. Chains 0 to 22 shift on clk and chain 23 on pclk.
set clk_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_chains $chain
}
set scan_share [expr {0.2 * $clk_period}]
set scan_clk_in [get_ports [concat scan_en [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set_input_delay {*}$outside -max $scan_share $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set scan_clk_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$outside -max $scan_share $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out

# Budget the APB chain. scan_en keeps its clk budget alone, and its paths to the
# APB registers fall under a bound between the clocks below.
set scan_apb_share [expr {0.2 * $pclk_period}]
set_input_delay {*}$apb_outside -max $scan_apb_share [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max $scan_apb_share [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# Bound the resets in place of a budget. They assert asynchronously and are
# released through the two-flop synchronizers.
set resets [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $resets 1000
# No hold check on the asynchronous resets, whose release is synchronized
set_false_path -hold -from $resets

# Bound both directions between clk and pclk to one core period. The
# configuration and counter words cross under the toggle handshake, whose
# toggles pass two synchronizer flops, so the words settle before the toggle.
set crossing_bound 1176
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
if {$mode eq "shift"} {
  # In shift mode scan_en is free and also reaches chain 23's pclk registers.
  # Bound those paths to one shift period, in which its 20% outside budget
  # leaves the top the other 80%, in place of the bound of the crossing words.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $pclk_period
}
