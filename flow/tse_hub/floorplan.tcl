# Hub floorplan

source [file join [file dirname [info script]] setup.tcl]
read_netlist_stage $::env(NETLIST) $design $::env(SDC_FILE)

# Take the cluster's outline from its floorplan
proc def_die_size {def} {
  set text [read [set channel [open $def]]]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
}
lassign [def_die_size $::env(CLUSTER_DEF)] cluster_width cluster_height

# Size the core from the netlist, the scan twins and the growth to the
# routed stage
lassign [netlist_cell_area] cell_area scan_growth
set srams [macros_of fakeregfile_128x64]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set core_area [expr {(($cell_area + $scan_growth) * (1.0 + $placement_growth) * (1.0 + $route_growth) + $sram_area) / $utilization}]
set outline [hub_outline $core_area $cluster_width $cluster_height]
if {[info exists fixed_outline]} {
  # Keep the released outline, which the die's floorplan is built around
  set outline $fixed_outline
}
set width [dict get $outline width]
set height [dict get $outline height]
if {[info exists row_slot]} {
  set die [row_die_plan $cluster_width $cluster_height $width $height]
} else {
  set die [die_outline $cluster_width $cluster_height $width $height]
}
set hub_x [lindex [dict get $die hub] 0]
puts [format "floorplan: cells %.1f um2, scan twins add %.1f, SRAMs %.1f, core %.1f um2" \
  $cell_area $scan_growth $sram_area $core_area]
puts [format "floorplan: hub %.3f x %.3f um at x %.3f, beside clusters of %.3f x %.3f um" \
  $width $height $hub_x $cluster_width $cluster_height]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Each cluster's link pins lie under that cluster's hub-side range
proc cluster_range {die cluster hub_x cluster_width} {
  global hub_pin_inset hub_pin_range
  set end [expr {[lindex [dict get $die $cluster] 0] + $cluster_width - $hub_pin_inset - $hub_x}]
  return [list [expr {$end - $hub_pin_range}] $end]
}

# Place the SRAMs at the east end, unturned, with their pins facing west.
# An SRAM blocks M1 to M4 over nearly the whole height of the hub, so in
# the middle the pair would be a wall that every west-east net has to pass
# through the strips above and below it. At the east end only the nets of
# the outer SRAM pass, from the channel between the two.
if {[llength $srams] != 2} {
  error "floorplan: expected two SRAMs, found [llength $srams]"
}
set sram_east_x [snap_to_pin_access [expr {$width - $core_margin - $sram_width}]]
set sram_west_x [snap_to_pin_access [expr {$sram_east_x - $sram_channel - $sram_width}]]
set sram_y [expr {round(($height - $sram_height) / 2.0 / $sram_pin_pitch) * $sram_pin_pitch}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_west_x $sram_y] -orientation R0 -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_east_x $sram_y] -orientation R0 -exact
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# Keep cells out of the channel, which is left to the outer SRAM's wires
cut_rows_at [list [expr {$sram_west_x + $sram_width}] $sram_y $sram_east_x [expr {$sram_y + $sram_height}]]

# Link ports of one cluster, in the cluster's pin order
proc link_ports {cluster} {
  set prefix cluster$cluster
  return [concat ${prefix}_upload_request ${prefix}_upload_grant ${prefix}_upload_valid \
    [bus_bits ${prefix}_upload_data 69] ${prefix}_mcast_valid [bus_bits ${prefix}_mcast_data 96] \
    ${prefix}_mcast_credit ${prefix}_ack_valid [bus_bits ${prefix}_ack_data 96]]
}

if {[info exists row_slot]} {
  # Put the four clusters' links along the north edge in mesh-stop order,
  # short of the SRAMs and apart from each other. The mirrored clusters 2
  # and 3 take theirs in reversed order, as their pins run.
  set links_end [expr {$sram_west_x - $macro_halo - $sram_clearance}]
  set step [expr {($links_end - $links_begin + $links_gap) / 4.0}]
  foreach cluster {0 1 2 3} {
    set ports [link_ports $cluster]
    if {$cluster >= 2} {
      set ports [lreverse $ports]
    }
    set begin [expr {$links_begin + $cluster * $step}]
    place_ports_in_order $ports top $begin [expr {$begin + $step - $links_gap}] M5
  }
  puts [format "floorplan: SRAMs at x %.3f and %.3f, links from %.3f to %.3f um" \
    $sram_west_x $sram_east_x $links_begin $links_end]

  # Clock at the middle of the west edge, as in release 1.4
  set middle_y [expr {$height / 2.0}]
  place_pin -pin_name clk -layer M4 -location [list 0.0 $middle_y] -force_to_die_boundary
  set link_edges {top top top top}
} else {
  # The east clusters' pins end short of the SRAMs, west of their own range
  set west_range [cluster_range $die cluster0 $hub_x $cluster_width]
  set east_range [cluster_range $die cluster1 $hub_x $cluster_width]
  set east_end [expr {$sram_west_x - $macro_halo - $sram_clearance}]
  if {[lindex $east_range 1] > $east_end} {
    set east_range [list [expr {$east_end - $hub_pin_range}] $east_end]
  }
  if {[lindex $west_range 0] < 1.0 || [lindex $west_range 1] > [lindex $east_range 0]} {
    error "floorplan: cluster pin ranges $west_range and $east_range leave the hub or overlap"
  }
  puts [format "floorplan: SRAMs at x %.3f and %.3f, east cluster pins from %.3f to %.3f um" \
    $sram_west_x $sram_east_x {*}$east_range]

  # Cluster links: 0 and 1 north, 2 and 3 south, in the cluster's pin order
  place_ports_in_order [link_ports 0] top {*}$west_range M5
  place_ports_in_order [link_ports 1] top {*}$east_range M5
  place_ports_in_order [link_ports 2] bottom {*}$west_range M5
  place_ports_in_order [link_ports 3] bottom {*}$east_range M5

  # Clock at the middle of the west edge, which faces the clock trunk
  set middle_y [expr {$height / 2.0}]
  place_pin -pin_name clk -layer M4 -location [list 0.0 $middle_y] -force_to_die_boundary
  set link_edges {top top bottom bottom}
}

# Configuration, events, reset and scan on the west edge, towards the top's registers
set masks [bus_bits config_domain_mask 256]
set config_low [lrange $masks 0 127]
set config_high [concat [lrange $masks 128 end] config_quiet]
set control_ports [concat event_completion rst_n scan_en scan_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_ports_in_order $config_low left 1.0 [expr {$middle_y - 1.0}] M4
place_ports_in_order $config_high left [expr {$middle_y + 1.0}] [expr {$height - 9.0}] M4
place_ports_in_order $control_ports left [expr {$height - 8.0}] [expr {$height - 1.0}] M4

# Taps and the power grid
insert_taps
partition_grid

# Scan twins for every flop
swap_scan_flops $scan_enable_port $scan_keep_off

# Port flops stay close to their pins
set link_depth [expr {[info exists link_flop_depth] ? $link_flop_depth : 5.0}]
foreach cluster {0 1 2 3} edge $link_edges {
  keep_port_flops_near_pins cluster$cluster [link_ports $cluster] $edge $link_depth 4.0
}
keep_port_flops_near_pins config_low $config_low left 5.0 4.0
keep_port_flops_near_pins config_high $config_high left 5.0 4.0
keep_port_flops_near_pins control $control_ports left 5.0 4.0

report_stage floorplan 0
write_stage floorplan
