# Channels and keep-out of the top layout

set platform_dir $::env(PLATFORM_DIR)
set channel_limit_um 12.0
set keepout_size_um 30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Read the kit and partition views, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
puts "channels: reading $::env(LAYOUT_DB)"
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set failures 0
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "channels: PASS $text"
  } else {
    puts "channels: FAIL $text"
    incr failures
  }
}

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Test for an overlap of positive area, so that touching edges do not count
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Find the partitions by master
set clusters {}
set hub ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tse_cluster"} {
    lappend clusters [list [$inst getName] [box_um [$inst getBBox]]]
  } elseif {$master eq "tse_hub"} {
    set hub [box_um [$inst getBBox]]
  }
}
if {[llength $clusters] != 4 || $hub eq ""} {
  puts "channels: FAIL found [llength $clusters] clusters and [expr {$hub eq "" ? 0 : 1}] hub"
  exit 1
}

# Tell the row slot from release 1.4's floorplan by the layout itself. In
# the row slot every cluster lies north of the hub.
set row_slot 1
foreach item $clusters {
  if {[lindex $item 1 1] < [lindex $hub 3] - 1e-6} {
    set row_slot 0
  }
}

if {$row_slot} {
  # Measure the channels between neighbours in the row and the station strip
  puts "channels: row slot, four clusters north of the hub"
  set row [lsort -real -index {1 0} $clusters]
  set gaps {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend gaps "between [lindex $west 0] and [lindex $east 0]" [expr {[lindex $east 1 0] - [lindex $west 1 2]}]
  }
  lassign $hub hx0 hy0 hx1 hy1
  foreach item $row {
    lassign [lindex $item 1] cx0 cy0 cx1 cy1
    if {$cx0 < $hx1 && $cx1 > $hx0} {
      lappend gaps "of the station strip under [lindex $item 0]" [expr {$cy0 - $hy1}]
    }
  }
} else {
  # Order the clusters: north row west to east, then south row west to east
  set north {}
  set south {}
  foreach item $clusters {
    if {[lindex $item 1 1] > [lindex $hub 3]} {
      lappend north $item
    } else {
      lappend south $item
    }
  }
  set north [lsort -real -index {1 0} $north]
  set south [lsort -real -index {1 0} $south]
  if {[llength $north] != 2 || [llength $south] != 2} {
    puts "channels: FAIL expected two clusters above and two below the hub"
    exit 1
  }
  lassign [lmap item $north {lindex $item 1}] north_west north_east
  lassign [lmap item $south {lindex $item 1}] south_west south_east

  # Measure the plain channels between the partitions and beside the hub
  set gaps [list \
    "between the north clusters" [expr {[lindex $north_east 0] - [lindex $north_west 2]}] \
    "between the south clusters" [expr {[lindex $south_east 0] - [lindex $south_west 2]}] \
    "above the hub" [expr {min([lindex $north_west 1], [lindex $north_east 1]) - [lindex $hub 3]}] \
    "below the hub" [expr {[lindex $hub 1] - max([lindex $south_west 3], [lindex $south_east 3])}] \
    "east of the hub" [expr {max([lindex $north_east 2], [lindex $south_east 2]) - [lindex $hub 2]}]]
}
foreach {name gap} $gaps {
  judge [expr {$gap <= $channel_limit_um + 1e-6}] [format "channel %s %.2f um (at most %.0f)" $name $gap $channel_limit_um]
}

# Find the keep-out: the one placement blockage of 30 x 30 um
set keepouts {}
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {abs($x1 - $x0 - $keepout_size_um) < 0.01 && abs($y1 - $y0 - $keepout_size_um) < 0.01} {
    lappend keepouts [list $x0 $y0 $x1 $y1]
  }
}
if {[llength $keepouts] != 1} {
  puts "channels: FAIL found [llength $keepouts] blockages of $keepout_size_um x $keepout_size_um um, expected one keep-out"
  exit 1
}
set keepout_um [lindex $keepouts 0]
set die [box_um [$block getDieArea]]
set centre_x [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
set centre_y [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
lassign $keepout_um kx0 ky0 kx1 ky1
if {$row_slot} {
  # The row slot's keep-out lies wholly in the southeast quadrant, east of the
  # hub and off the quadrant's centre, taken to mean that the quadrant's
  # centre point lies outside it
  judge [expr {$kx0 >= $centre_x && $ky0 >= [lindex $die 1] && $kx1 <= [lindex $die 2] && $ky1 <= $centre_y}] \
    [format "keep-out at %.2f %.2f %.2f %.2f um lies wholly in the southeast quadrant (centre %.2f %.2f um)" \
      $kx0 $ky0 $kx1 $ky1 $centre_x $centre_y]
  set quadrant_x [expr {($centre_x + [lindex $die 2]) / 2.0}]
  set quadrant_y [expr {([lindex $die 1] + $centre_y) / 2.0}]
  judge [expr {!($quadrant_x > $kx0 && $quadrant_x < $kx1 && $quadrant_y > $ky0 && $quadrant_y < $ky1)}] \
    [format "keep-out is off the quadrant's centre %.2f %.2f um, its own centre %.2f um away" $quadrant_x $quadrant_y \
      [expr {hypot(($kx0 + $kx1) / 2.0 - $quadrant_x, ($ky0 + $ky1) / 2.0 - $quadrant_y)}]]
  judge [expr {$kx0 >= [lindex $hub 2] - 1e-6}] [format "keep-out lies east of the hub (hub to x %.2f um)" [lindex $hub 2]]

  # The keep-out is an obstacle, so it bounds the channels it faces: the gap
  # to the hub, the gap to the die's east edge and the gap under the cluster
  # above it. The space between it and the die's south edge borders no
  # partition and is not a channel.
  puts [format "channels: the keep-out bounds the channels it faces, and the %.2f um below it to the south edge is not a channel" \
    [expr {$ky0 - [lindex $die 1]}]]
  set gaps [list "between the hub and the keep-out" [expr {max($kx0 - [lindex $hub 2], [lindex $hub 0] - $kx1)}] \
    "between the keep-out and the east edge" [expr {[lindex $die 2] - $kx1}]]
  set above {}
  foreach item $row {
    lassign [lindex $item 1] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 && $cx1 > $kx0} {
      lappend above [lindex $item 0]
      lappend gaps "between the keep-out and [lindex $item 0]" [expr {$cy0 - $ky1}]
    }
  }
  judge [expr {[llength $above] > 0}] "keep-out lies under [expr {[llength $above] ? [join $above " and "] : "no cluster"}]"
  foreach {name gap} $gaps {
    judge [expr {$gap <= $channel_limit_um + 1e-6}] [format "channel %s %.2f um (at most %.0f)" $name $gap $channel_limit_um]
  }
} else {
  # Release 1.4's keep-out lies wholly in the southwest quadrant, off the
  # centre, and west of the hub
  judge [expr {$kx0 >= [lindex $die 0] && $ky0 >= [lindex $die 1] && $kx1 < $centre_x && $ky1 < $centre_y}] \
    [format "keep-out at %.2f %.2f %.2f %.2f um lies wholly in the southwest quadrant (centre %.2f %.2f um)" \
      $kx0 $ky0 $kx1 $ky1 $centre_x $centre_y]
  judge [expr {$kx1 <= [lindex $hub 0] + 1e-6}] [format "keep-out lies west of the hub (hub from x %.2f um)" [lindex $hub 0]]
}

# Check that no cell lies over the keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout_um]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] "no cell in the keep-out ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 3]" : ""}])"

# Count signal and supply shapes over the keep-out on M1 to M7
set shapes [dict create]
set routed_nets 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![overlaps [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
          [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]] $keepout_um]} {
        continue
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $keepout_layers} {
          dict incr shapes $layer
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps [box_um $box] $keepout_um]} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $keepout_layers} {
          dict incr shapes $layer
        }
      }
    }
  }
}
judge [expr {$routed_nets > 0}] "the layout is routed ($routed_nets nets with wires)"
set count [expr {[dict size $shapes] ? [tcl::mathop::+ {*}[dict values $shapes]] : 0}]
judge [expr {$count == 0}] "no wire in the keep-out on M1 to M7 ($count shapes[expr {$count ? ": $shapes" : ""}])"

if {$failures} {
  puts "channels: FAIL, $failures findings"
  exit 1
}
puts "channels: PASS"
