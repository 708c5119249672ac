# Die outline and partition sizes

# Kit grid
set site_width 0.054
set row_height 0.27
set sram_width 8.36
set sram_height 33.6
# The SRAM's M4 pins lie one M4 track pitch above its origin, so its y must
# be a whole number of pitches for the router to reach them
set sram_pin_pitch 0.048

# Margins of the die
set die_aspect 1.4
set die_margin 2.0
set cluster_channel 4.0
set keepout_size 30.0
set keepout_margin 1.5
set core_margin 1.08
set macro_halo 2.0

# Utilization targets
set cluster_utilization 0.54
set hub_utilization 0.52

# The hub-side pins of a cluster take this much of its inner edge, and the
# range must lie over the hub at all four sites.
set hub_pin_range 32.0
set hub_pin_inset 2.0

# Stations take a strip above and below the hub, no wider than a plain
# channel. The hub is sized for a little less, because the die height is
# rounded up afterwards and the strips take up the difference.
set station_strip_max 12.0
set station_strip_plan 11.5

# Row slot of the derivative: the die is fixed by the slot, the hub lies
# above the south margin, and the keep-out's east gap stays under the
# channel limit
set row_die_width 295.920
set row_die_height 147.960
set row_north_margin 2.5
set row_south_margin 2.16
set row_keepout_east 9.924

# Snap an unturned SRAM's x down to the site grid, with an M5 track on the
# west edge of its pins. A via dropped onto a pin from an M5 track further
# in comes too close to the SRAM's M4 supply bars, which start 48 nm from
# the edge.
proc snap_to_pin_access {x} {
  set period 0.432
  set offset 0.108
  return [expr {floor(($x - $offset) / $period + 1e-9) * $period + $offset}]
}

# Round a length up to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Middle band: the keep-out must sit wholly below the centre line
proc middle_band_height {} {
  global keepout_size keepout_margin
  return [expr {2.0 * ($keepout_size + 2.0 * $keepout_margin)}]
}

# Cluster outline from its core area and the die aspect. The die is two
# clusters and a channel wide, and two clusters and the middle band high.
proc cluster_outline {core_area} {
  global die_aspect die_margin cluster_channel core_margin row_height site_width
  set band [middle_band_height]
  set low 20.0
  set high 200.0
  for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2.0}]
    set width [expr {$core_area / ($height - 2.0 * $core_margin) + 2.0 * $core_margin}]
    set die_width [expr {2.0 * $width + $cluster_channel + 2.0 * $die_margin}]
    set die_height [expr {2.0 * $height + $band + 2.0 * $die_margin}]
    if {$die_width > $die_aspect * $die_height} {
      set low $height
    } else {
      set high $height
    }
  }
  set core_height [snap_up [expr {$height - 2.0 * $core_margin}] [expr {2.0 * $row_height}]]
  set core_width [snap_up [expr {$core_area / $core_height}] [expr {8.0 * $site_width}]]
  return [dict create width [expr {$core_width + 2.0 * $core_margin}] \
    height [expr {$core_height + 2.0 * $core_margin}] \
    core_width $core_width core_height $core_height]
}

# Die size from the cluster outline. The height is two clusters and the middle
# band; the width follows from the aspect, and the channel between the two
# clusters of a band takes up what rounding leaves over.
proc die_size {cluster_width cluster_height} {
  global die_aspect die_margin
  set die_height [snap_up [expr {2.0 * $cluster_height + [middle_band_height] + 2.0 * $die_margin}] 1.08]
  set die_width [snap_up [expr {$die_aspect * $die_height}] 0.432]
  set channel [expr {$die_width - 2.0 * $die_margin - 2.0 * $cluster_width}]
  return [list $die_width $die_height $channel]
}

# Hub outline from its core area and the cluster width. It is as flat as the
# station strips and the SRAM height allow, which keeps the west section
# narrow, and wide enough that a cluster's hub-side pin range lies over it at
# both sites of a band.
proc hub_outline {core_area cluster_width cluster_height} {
  global hub_pin_range hub_pin_inset station_strip_plan core_margin row_height site_width sram_height macro_halo
  set band [middle_band_height]
  set flattest [expr {$band - 2.0 * $station_strip_plan - 2.0 * $core_margin}]
  set shortest [expr {$sram_height + 2.0 * $macro_halo + 8.0 * $row_height}]
  set core_height [snap_up [expr {max($flattest, $shortest)}] [expr {2.0 * $row_height}]]
  set channel [lindex [die_size $cluster_width $cluster_height] 2]
  set narrowest [expr {$cluster_width + $channel + $hub_pin_range + 2.0 * $hub_pin_inset - 2.0 * $core_margin}]
  set core_width [snap_up [expr {max($core_area / $core_height, $narrowest)}] [expr {8.0 * $site_width}]]
  if {$core_width * $core_height > 1.02 * $core_area} {
    puts [format "warning: the hub core of %.0f um2 is over its %.0f um2 target, held up by the SRAM height and the cluster pin ranges" \
      [expr {$core_width * $core_height}] $core_area]
  }
  return [dict create width [expr {$core_width + 2.0 * $core_margin}] \
    height [expr {$core_height + 2.0 * $core_margin}] \
    core_width $core_width core_height $core_height]
}

# Die and the places of the partitions and the keep-out, from the partition outlines
proc die_outline {cluster_width cluster_height hub_width hub_height} {
  global die_margin keepout_size keepout_margin station_strip_max
  lassign [die_size $cluster_width $cluster_height] die_width die_height channel
  if {$channel < 0.0 || $channel > 12.0} {
    puts [format "warning: the channel between clusters is %.2f um" $channel]
  }
  set band [expr {$die_height - 2.0 * $die_margin - 2.0 * $cluster_height}]
  set north_y [expr {$die_height - $die_margin - $cluster_height}]
  set east_x [expr {$die_width - $die_margin - $cluster_width}]
  set band_bottom [expr {$die_margin + $cluster_height}]
  set hub_x [expr {$die_width - $die_margin - $hub_width}]
  set hub_y [expr {$band_bottom + ($band - $hub_height) / 2.0}]
  set keepout_x [expr {$die_margin + 2.0 * $keepout_margin}]
  set keepout_y [expr {$band_bottom + $keepout_margin}]
  set strip [expr {($band - $hub_height) / 2.0}]
  if {$strip > $station_strip_max} {
    puts "warning: station strips are [format %.1f $strip] um high, over $station_strip_max"
  }
  return [dict create die_width $die_width die_height $die_height band $band channel $channel \
    band_bottom $band_bottom strip $strip \
    cluster0 [list $die_margin $north_y R0] cluster1 [list $east_x $north_y R0] \
    cluster2 [list $die_margin $die_margin MX] cluster3 [list $east_x $die_margin MX] \
    hub [list $hub_x $hub_y R0] \
    keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]] \
    west_width [expr {$hub_x - $die_margin}]]
}

# Row slot: the four clusters in a row along the north edge, and below the
# station strip the west section, the hub and the keep-out. Settings of the
# slot come from a level's row settings.
proc row_die_plan {cluster_width cluster_height hub_width hub_height} {
  global row_die_width row_die_height row_north_margin row_south_margin row_keepout_east \
    die_margin keepout_size keepout_margin
  set die_width $row_die_width
  set die_height $row_die_height
  set cluster_y [expr {$die_height - $row_north_margin - $cluster_height}]
  set hub_y $row_south_margin
  set strip_bottom [expr {$hub_y + $hub_height}]
  set strip [expr {$cluster_y - $strip_bottom}]

  # Spread the clusters with equal channels. An R0 origin sits on the M5
  # track pitch, and an MY origin half a pitch off it, so that the mirrored
  # pins land on the top's tracks.
  set channel [expr {($die_width - 2.0 * $die_margin - 4.0 * $cluster_width) / 3.0}]
  set sites {}
  foreach index {0 1 2 3} orient {R0 R0 MY MY} {
    set x [expr {$die_margin + $index * ($cluster_width + $channel)}]
    if {$orient eq "R0"} {
      set x [expr {round($x / 0.048) * 0.048}]
    } else {
      set x [expr {round(($x - 0.024) / 0.048) * 0.048 + 0.024}]
    }
    lappend sites cluster$index [list [format %.3f $x] [format %.3f $cluster_y] $orient]
  }

  # Put the keep-out level with the hub's north edge, a set gap from the east
  # edge, and the hub a margin west of it
  set keepout_x1 [expr {$die_width - $row_keepout_east}]
  set keepout_x0 [expr {$keepout_x1 - $keepout_size}]
  set keepout_y1 $strip_bottom
  set keepout_y0 [expr {$keepout_y1 - $keepout_size}]
  set hub_x [expr {floor(($keepout_x0 - $keepout_margin - $hub_width) / 0.048 + 1e-9) * 0.048}]

  set plan [dict create die_width $die_width die_height $die_height channel $channel strip $strip \
    strip_bottom $strip_bottom strip_top $cluster_y trunk_y [expr {($strip_bottom + $cluster_y) / 2.0}] \
    hub [list [format %.3f $hub_x] [format %.3f $hub_y] R0] \
    keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] \
    west_width [expr {$hub_x - $die_margin}] centre_x [expr {$die_width / 2.0}]]
  return [dict merge $plan $sites]
}
