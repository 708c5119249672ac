# Cluster floorplan

source [file join [file dirname [info script]] setup.tcl]
read_netlist_stage $::env(NETLIST) $design $::env(SDC_FILE)

# Size the core from the netlist, the scan twins and the growth to the
# routed stage
lassign [netlist_cell_area] cell_area scan_growth
set srams [macros_of fakeregfile_128x64]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set core_area [expr {(($cell_area + $scan_growth) * (1.0 + $placement_growth) * (1.0 + $route_growth) + $sram_area) / $utilization}]
set outline [cluster_outline $core_area]
if {[info exists fixed_outline]} {
  # Keep the released outline, which the die's floorplan is built around
  set outline $fixed_outline
}
set width [dict get $outline width]
set height [dict get $outline height]
puts [format "floorplan: cells %.1f um2, scan twins add %.1f, SRAMs %.1f, core %.1f um2" \
  $cell_area $scan_growth $sram_area $core_area]
puts [format "floorplan: cluster %.3f x %.3f um" $width $height]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

if {[info exists row_slot]} {
  # Place the SRAMs upright along the west and east edges, at mid-height and
  # pins facing the logic, which leaves the whole north edge to the mesh
  if {[llength $srams] != 2} {
    error "floorplan: expected two SRAMs, found [llength $srams]"
  }
  set sram_y [expr {round(($height - $sram_height) / 2.0 / $sram_pin_pitch) * $sram_pin_pitch}]
  place_macro -macro_name [[lindex $srams 0] getName] -location [list $core_margin $sram_y] -orientation MY -exact
  place_macro -macro_name [[lindex $srams 1] getName] \
    -location [list [snap_to_pin_access [expr {$width - $core_margin - $sram_width}]] $sram_y] -orientation R0 -exact
  foreach sram $srams {
    $sram setPlacementStatus FIRM
  }

  # Mesh ports along the north edge in mesh-stop order
  set mesh_ports [concat ingress_valid ingress_ready [bus_bits ingress_data 80] \
    egress_valid egress_ready [bus_bits egress_data 96] \
    ack_valid ack_ready [bus_bits ack_data 96]]
  set mesh_begin [expr {$core_margin + 1.0}]
  place_ports_in_order $mesh_ports top $mesh_begin [expr {$width - $mesh_begin}] M5
} else {
  # Place the SRAMs in the outer corners, pins facing the logic between them.
  # Writes come from the mesh ingress on the outer edge, so the queues sit there.
  if {[llength $srams] != 2} {
    error "floorplan: expected two SRAMs, found [llength $srams]"
  }
  set sram_y [expr {floor(($height - $core_margin - $sram_height) / $sram_pin_pitch + 1e-9) * $sram_pin_pitch}]
  place_macro -macro_name [[lindex $srams 0] getName] -location [list $core_margin $sram_y] -orientation MY -exact
  place_macro -macro_name [[lindex $srams 1] getName] \
    -location [list [expr {$width - $core_margin - $sram_width}] $sram_y] -orientation R0 -exact
  foreach sram $srams {
    $sram setPlacementStatus FIRM
  }

  # Mesh ports on the outer edge in mesh-stop order, clear of the SRAMs
  set mesh_ports [concat ingress_valid ingress_ready [bus_bits ingress_data 80] \
    egress_valid egress_ready [bus_bits egress_data 96] \
    ack_valid ack_ready [bus_bits ack_data 96]]
  set mesh_begin [expr {$core_margin + $sram_width + $macro_halo + 1.0}]
  place_ports_in_order $mesh_ports top $mesh_begin [expr {$width - $mesh_begin}] M5
}

# Hub links in one range at the east end of the inner edge
set hub_ports [concat hub_upload_request hub_upload_grant hub_upload_valid [bus_bits hub_upload_data 69] \
  hub_mcast_valid [bus_bits hub_mcast_data 96] hub_mcast_credit \
  hub_ack_valid [bus_bits hub_ack_data 96]]
set hub_end [expr {$width - $hub_pin_inset}]
place_ports_in_order $hub_ports bottom [expr {$hub_end - $hub_pin_range}] $hub_end M5

# Clock at the middle of the inner edge
set middle [expr {$width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $middle 0.0] -force_to_die_boundary

# Reset, scan, configuration and events west of the clock, towards the top's registers
set control_ports [concat rst_n config_ingress_enable config_quiet \
  event_post event_parity_error event_duplicate [bus_bits event_stray_acks 5] \
  scan_en scan_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_ports_in_order $control_ports bottom [expr {$middle - 24.0}] [expr {$middle - 2.0}] M5

# Taps and the power grid
insert_taps
partition_grid

# Scan twins for every flop
swap_scan_flops $scan_enable_port $scan_keep_off

# Port flops stay close to their pins
keep_port_flops_near_pins mesh $mesh_ports top 5.0 4.0
keep_port_flops_near_pins hub $hub_ports bottom 5.0 4.0
keep_port_flops_near_pins control $control_ports bottom 5.0 4.0

report_stage floorplan 0
write_stage floorplan
