# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
read_top_stage $::env(NETLIST) $::env(SDC_FILE)

# Outline from the placed partitions
set db [ord::get_db]
set cluster_master [$db findMaster tse_cluster]
set hub_master [$db findMaster tse_hub]
set cluster_width [ord::dbu_to_microns [$cluster_master getWidth]]
set cluster_height [ord::dbu_to_microns [$cluster_master getHeight]]
set hub_width [ord::dbu_to_microns [$hub_master getWidth]]
set hub_height [ord::dbu_to_microns [$hub_master getHeight]]
if {[info exists row_slot]} {
  set die [row_die_plan $cluster_width $cluster_height $hub_width $hub_height]
} else {
  set die [die_outline $cluster_width $cluster_height $hub_width $hub_height]
}
set width [dict get $die die_width]
set height [dict get $die die_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
if {[info exists row_slot]} {
  puts [format "floorplan: station strip %.2f um from y %.3f, west section %.2f um, cluster channels %.3f um" \
    [dict get $die strip] [dict get $die strip_bottom] [dict get $die west_width] [dict get $die channel]]
} else {
  puts [format "floorplan: middle band %.1f um from y %.3f, station strips %.2f um, west section %.2f um, cluster channel %.2f um" \
    [dict get $die band] [dict get $die band_bottom] [dict get $die strip] [dict get $die west_width] [dict get $die channel]]
}

# Make the die, rows and tracks
set block [ord::get_db_block]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Place the partitions: clusters 0 and 1 north, 2 and 3 south mirrored so
# that their mesh pins face south in the same bit order, the hub between
set clusters [macros_of tse_cluster]
set hubs [macros_of tse_hub]
if {[llength $clusters] != 4 || [llength $hubs] != 1} {
  error "floorplan: expected four clusters and one hub"
}
foreach inst $clusters site {cluster0 cluster1 cluster2 cluster3} {
  lassign [dict get $die $site] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[info exists row_slot]} {
    # Hold each origin exactly where the plan puts it, since a mirrored
    # cluster's origin lies half a track pitch off the grid
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] [$inst getOrient]"
}
lassign [dict get $die hub] x y orient
place_macro -macro_name [[lindex $hubs 0] getName] -location [list $x $y] -orientation $orient
[lindex $hubs 0] setPlacementStatus FIRM
puts "floorplan: [[lindex $hubs 0] getName] at $x $y $orient"

# Keep cells and wires of every layer out of the thermal monitor's area
set keepout [dict get $die keepout]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}
if {[info exists row_slot]} {
  # Cut the rows that only touch the keep-out too, because its edges lie on
  # row boundaries and the rails there would reach into it
  lassign $keepout x0 y0 x1 y1
  cut_rows_at [list $x0 [expr {$y0 - $row_height}] $x1 [expr {$y1 + $row_height}]]
} else {
  cut_rows_at $keepout
}
puts "floorplan: keep-out at $keepout"

# Mesh ports straight across from their cluster pins
foreach cluster {0 1 2 3} {
  set ports [concat ingress${cluster}_valid ingress${cluster}_ready [bus_bits ingress${cluster}_data 80] \
    egress${cluster}_valid egress${cluster}_ready [bus_bits egress${cluster}_data 96] \
    ack${cluster}_valid ack${cluster}_ready [bus_bits ack${cluster}_data 96]]
  place_ports_over_block_pins $ports [expr {$cluster < 2 || [info exists row_slot] ? "top" : "bottom"}] M5
}

# Clock at the middle of the west edge, where the trunk starts. APB, the
# resets and scan above it, where the middle band has rows beside the pins
# for their buffers.
set apb_ports [concat pclk presetn rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
set scan_ports [concat scan_en scan_mode [bus_bits scan_in 24] [bus_bits scan_out 24]]
if {[info exists row_slot]} {
  # Put the clock level with the trunk in the station strip, and APB, the
  # resets and scan below it along the west section
  set trunk_y [dict get $die trunk_y]
  place_pin -pin_name clk -layer M4 -location [list 0.0 $trunk_y] -force_to_die_boundary
  place_ports_in_order [concat $apb_ports $scan_ports] left [expr {$core_margin + 1.0}] [expr {$trunk_y - 1.0}] M4
} else {
  set middle [expr {$height / 2.0}]
  set band_top [expr {[dict get $die band_bottom] + [dict get $die band]}]
  place_pin -pin_name clk -layer M4 -location [list 0.0 $middle] -force_to_die_boundary
  place_ports_in_order [concat $apb_ports $scan_ports] left [expr {$middle + 1.0}] [expr {$band_top - 1.0}] M4
}

# Taps, and rows for the mesh port buffers along the north and south edges.
# The taps' halo around the clusters takes out the rows between a cluster
# and the die edge, so they are laid again. They stop short of the
# clusters, because the rails' via stacks in a row beside them blocked
# the access to 24 of their mesh pins.
insert_taps
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
if {[info exists row_slot]} {
  set south_rows 0
} else {
  set south_rows [add_edge_rows $core_bottom [expr {[lindex [dict get $die cluster2] 1] - $pin_access_strip}]]
}
set north_rows [add_edge_rows [expr {[lindex [dict get $die cluster0] 1] + $cluster_height + $pin_access_strip}] $core_top]
puts "floorplan: $south_rows rows along the south edge and $north_rows along the north edge for the port buffers"

# Power grid
top_grid

# Scan twins for the top's own flops
swap_scan_flops $scan_enable_port $scan_keep_off

report_stage floorplan 0
write_stage floorplan
