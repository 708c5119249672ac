# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
read_top_stage_corners $build_dir/place.odb $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on M6, where the H-tree runs
set_wire_rc -clock -layer M6

# Sort the loads of clk by tap
set tap_groups [dict create \
  cluster0 u_cluster0 cluster1 u_cluster1 cluster2 u_cluster2 cluster3 u_cluster3 hub u_hub \
  stations0 {u_station_up0.* u_station_down0.*} stations1 {u_station_up1.* u_station_down1.*} \
  stations2 {u_station_up2.* u_station_down2.*} stations3 {u_station_up3.* u_station_down3.*} \
  registers {u_config.* u_counters.* u_rst_clk.* u_preset_clk.*}]
set clk_net [$block findNet clk]
set loads [group_clock_loads $clk_net $tap_groups]
dict for {name iterms} $loads {
  if {[llength $iterms] == 0} {
    error "clock: no load found for the $name tap"
  }
  puts "clock: $name tap takes [llength $iterms] clock pins"
}

if {[info exists htree_shape] && $htree_shape eq "row"} {
  # Find the branch points from the partitions' clock pins. The trunk runs
  # along the station strip at the clk port's height, and branches midway
  # between the clock pins of each pair of clusters.
  set pin_of [dict create]
  foreach name {cluster0 cluster1 cluster2 cluster3 hub} {
    dict set pin_of $name [iterm_centre [lindex [dict get $loads $name] 0]]
  }
  set box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
  set trunk_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set west_x [expr {([lindex [dict get $pin_of cluster0] 0] + [lindex [dict get $pin_of cluster1] 0]) / 2.0}]
  set east_x [expr {([lindex [dict get $pin_of cluster2] 0] + [lindex [dict get $pin_of cluster3] 0]) / 2.0}]
  set centre_x [expr {($west_x + $east_x) / 2.0}]
  puts [format "clock: trunk at y %.2f, centre at x %.2f, branches at x %.2f and %.2f" \
    $trunk_y $centre_x $west_x $east_x]

  # Place the trunk, its centre and the branches
  set root [add_tree_buffer htree_root $trunk_buffer 1.5 $trunk_y]
  set trunk [add_tree_buffer htree_trunk $trunk_buffer [expr {($centre_x + 1.5) / 2.0}] $trunk_y]
  set centre [add_tree_buffer htree_centre $trunk_buffer $centre_x $trunk_y]
  set corner_of [dict create \
    west [add_tree_buffer htree_west $branch_buffer $west_x $trunk_y] \
    east [add_tree_buffer htree_east $branch_buffer $east_x $trunk_y]]

  # Place a tap buffer under every cluster's pin, beside the hub's on its
  # west edge, and at the middle of every station group and the register
  # block
  set tap_buffers [dict create]
  foreach cluster {0 1 2 3} {
    lassign [dict get $pin_of cluster$cluster] x y
    dict set tap_buffers cluster$cluster [add_tree_buffer htree_tap_cluster$cluster $tap_buffer $x [expr {$y - 1.5}]]
    dict set tap_buffers stations$cluster [add_tree_buffer htree_tap_stations$cluster $tap_buffer \
      {*}[iterms_centre [dict get $loads stations$cluster]]]
  }
  lassign [dict get $pin_of hub] x y
  dict set tap_buffers hub [add_tree_buffer htree_tap_hub $tap_buffer [expr {$x - 1.5}] $y]
  dict set tap_buffers registers [add_tree_buffer htree_tap_registers $tap_buffer \
    {*}[iterms_centre [dict get $loads registers]]]

  # Wire the tree from the port down to the taps
  foreach iterm [$clk_net getITerms] {
    $iterm disconnect
  }
  [$root findITerm A] connect $clk_net
  set nets [list $clk_net]
  set corner_taps [dict create west {cluster0 cluster1 stations0 stations1 registers hub} \
    east {cluster2 cluster3 stations2 stations3}]
  foreach {driver loads_of_driver} [list \
      $root [list $trunk] \
      $trunk [list $centre] \
      $centre [dict values $corner_of]] {
    set net [add_tree_net $driver]
    lappend nets $net
    foreach load $loads_of_driver {
      [$load findITerm A] connect $net
    }
  }
  dict for {corner names} $corner_taps {
    set net [add_tree_net [dict get $corner_of $corner]]
    lappend nets $net
    foreach name $names {
      [[dict get $tap_buffers $name] findITerm A] connect $net
    }
  }
} else {
  # Find the corners of the H from the partitions' clock pins. Its bars run
  # along the middle of the station strips, and its trunk along the clk port.
  set pin_of [dict create]
  foreach name {cluster0 cluster1 cluster2 cluster3 hub} {
    dict set pin_of $name [iterm_centre [lindex [dict get $loads $name] 0]]
  }
  set hub [$block findInst u_hub]
  set hub_box [$hub getBBox]
  set hub_west [ord::dbu_to_microns [$hub_box xMin]]
  set hub_south [ord::dbu_to_microns [$hub_box yMin]]
  set hub_north [ord::dbu_to_microns [$hub_box yMax]]
  set west_x [lindex [dict get $pin_of cluster0] 0]
  set east_x [lindex [dict get $pin_of cluster1] 0]
  set centre_x [expr {($west_x + $east_x) / 2.0}]
  set north_y [expr {($hub_north + [lindex [dict get $pin_of cluster0] 1]) / 2.0}]
  set south_y [expr {($hub_south + [lindex [dict get $pin_of cluster2] 1]) / 2.0}]
  set box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
  set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts [format "clock: H from x %.2f to %.2f, bars at y %.2f and %.2f, trunk at y %.2f" \
    $west_x $east_x $north_y $south_y $port_y]

  # Place the trunk and the bars of the H
  set root [add_tree_buffer htree_root $trunk_buffer 1.5 $port_y]
  set trunk [add_tree_buffer htree_trunk $trunk_buffer [expr {$hub_west - 3.0}] $port_y]
  set north [add_tree_buffer htree_north $trunk_buffer $centre_x $north_y]
  set south [add_tree_buffer htree_south $trunk_buffer $centre_x $south_y]
  set corner_of [dict create \
    0 [add_tree_buffer htree_north_west $branch_buffer $west_x $north_y] \
    1 [add_tree_buffer htree_north_east $branch_buffer $east_x $north_y] \
    2 [add_tree_buffer htree_south_west $branch_buffer $west_x $south_y] \
    3 [add_tree_buffer htree_south_east $branch_buffer $east_x $south_y]]

  # Find the middle of the register block. Its tap hangs on the north-west
  # corner of the H, and the hub's tap on the south-west corner.
  set registers_centre [iterms_centre [dict get $loads registers]]

  # Place a tap buffer at every partition pin and at the middle of every
  # station group and the register block
  set tap_buffers [dict create]
  foreach cluster {0 1 2 3} {
    lassign [dict get $pin_of cluster$cluster] x y
    set inward [expr {$cluster < 2 ? -1.5 : 1.5}]
    dict set tap_buffers cluster$cluster [add_tree_buffer htree_tap_cluster$cluster $tap_buffer $x [expr {$y + $inward}]]
    dict set tap_buffers stations$cluster [add_tree_buffer htree_tap_stations$cluster $tap_buffer \
      {*}[iterms_centre [dict get $loads stations$cluster]]]
  }
  lassign [dict get $pin_of hub] x y
  dict set tap_buffers hub [add_tree_buffer htree_tap_hub $tap_buffer [expr {$x - 1.5}] $y]
  dict set tap_buffers registers [add_tree_buffer htree_tap_registers $tap_buffer {*}$registers_centre]

  # Wire the tree from the port down to the taps
  foreach iterm [$clk_net getITerms] {
    $iterm disconnect
  }
  [$root findITerm A] connect $clk_net
  set nets [list $clk_net]
  set corner_taps [dict create 0 {cluster0 stations0 registers} 1 {cluster1 stations1} \
    2 {cluster2 stations2 hub} 3 {cluster3 stations3}]
  foreach {driver loads_of_driver} [list \
      $root [list $trunk] \
      $trunk [list $north $south] \
      $north [list [dict get $corner_of 0] [dict get $corner_of 1]] \
      $south [list [dict get $corner_of 2] [dict get $corner_of 3]]] {
    set net [add_tree_net $driver]
    lappend nets $net
    foreach load $loads_of_driver {
      [$load findITerm A] connect $net
    }
  }
  dict for {corner names} $corner_taps {
    set net [add_tree_net [dict get $corner_of $corner]]
    lappend nets $net
    foreach name $names {
      [[dict get $tap_buffers $name] findITerm A] connect $net
    }
  }
}

# Hang every group of loads on its tap
set tap_nets [dict create]
dict for {name buffer} $tap_buffers {
  set net [add_tree_net $buffer]
  move_loads [dict get $loads $name] $net
  dict set tap_nets $name $net
}
foreach name {cluster0 cluster1 cluster2 cluster3 hub} {
  lappend nets [dict get $tap_nets $name]
}

# Route the H-tree on M6 and M7 alone
foreach net $nets {
  set_net_routing -layers $tree_layers [get_nets [$net getName]]
}

# Legalize the tree's buffers and keep the local trees off them
detailed_placement
set tree_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] htree_*]
set_dont_touch [get_cells $tree_buffers]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Build the local trees under the station and register taps, behind the
# register block's clock gates, and pclk's tree in the APB block
set local_nets [lmap name {stations0 stations1 stations2 stations3 registers} {[dict get $tap_nets $name] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend local_nets pclk
puts "clock: local trees on [llength $local_nets] nets"
clock_tree_synthesis -clk_nets $local_nets -buf_list $local_buffers -root_buf [lindex $local_buffers end] \
  -no_inverters -max_skew $clock_max_skew -apply_ndr none

# Lift the clock gates to the root of their tree. The tree builder hangs them
# at its leaves and balances the gated branches not at all, so their
# registers came out 50 to 85 ps after the others and missed hold from them.
# A gate goes to the tap of its group, and to the register block's tap if
# no group names it.
proc gate_tap_net {name tap_groups tap_nets} {
  dict for {group patterns} $tap_groups {
    if {[dict exists $tap_nets $group]} {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return [dict get $tap_nets $group]
        }
      }
    }
  }
  return [dict get $tap_nets registers]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set gate_root [expr {[string match u_apb.* [$inst getName]] ? [$block findNet pclk] : [gate_tap_net [$inst getName] $tap_groups $tap_nets]}]
    $clock_pin disconnect
    $clock_pin connect $gate_root
    puts "clock: [$inst getName] now hangs on [$gate_root getName]"
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the taps: the partitions' pins, and the tap buffers' outputs where
# a local tree now hangs
set tap_pins [top_tap_pins]
set arrivals [tap_arrivals $tap_pins slow]
puts [format "clock: taps before sizing spread over %.1f ps at SS" [arrival_spread $arrivals]]
dict for {name time} $arrivals {
  puts [format "clock: tap %-10s %.1f ps" $name $time]
}

# Size the taps to the latest cluster tap in each corner, twice over
proc cluster_tap_targets {tap_pins} {
  set targets [dict create]
  foreach corner {slow fast} {
    set arrivals [tap_arrivals $tap_pins $corner]
    dict set targets $corner [tcl::mathfunc::max {*}[lmap name {cluster0 cluster1 cluster2 cluster3} {dict get $arrivals $name}]]
  }
  return $targets
}
unset_dont_touch [get_cells $tree_buffers]
foreach pass {1 2} {
  set sizing {}
  dict for {name buffer} $tap_buffers {
    lappend sizing [$buffer getName] $name
  }
  size_to_arrival $sizing $tap_pins [cluster_tap_targets $tap_pins] $tap_masters
}
detailed_placement
estimate_parasitics -placement

# Stop if the taps still spread too far
foreach corner {slow fast} {
  set spread [arrival_spread [tap_arrivals $tap_pins $corner]]
  puts [format "clock: taps spread over %.1f ps in the %s corner" $spread $corner]
  if {$spread > $tap_spread_limit} {
    error "clock: the taps spread over more than $tap_spread_limit ps"
  }
}

# Pad each local tree to the clusters' own insertion, so that stations and
# port registers on either side are clocked together. The mesh ports reach
# the clusters' port registers straight, and their budgets count from the
# mean of the top's own registers, so that mean must match the clusters'.
# Each branch of a tap is padded on its own, since the register block's free
# branch came 25 ps before its two gated branches.
# The pads are LVT buffers, as the clusters' trees are, so that the match
# holds at both corners.
set internal [view_insertion [lindex $partition_views 0]/tse_cluster_SS.lib]
set arrivals [tap_arrivals $tap_pins slow]
set pad_target [expr {[tcl::mathfunc::max {*}[lmap name {cluster0 cluster1 cluster2 cluster3} {dict get $arrivals $name}]] + $internal}]
puts [format "clock: clusters' internal insertion %.1f ps, local trees padded to %.1f ps" $internal $pad_target]
foreach name {stations0 stations1 stations2 stations3 registers} {
  pad_local_tree htree_tap_$name $pad_target $pad_masters
}

# Legalize the sized and padded tree, then hold it where it is
detailed_placement
set tree_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] htree_*]
foreach name $tree_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $tree_buffers]
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set views [top_tap_views]
report_tree_figures cts_tree $tap_pins $views
write_db $build_dir/cts_tree.odb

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
report_tree_figures cts $tap_pins $views
write_stage cts
