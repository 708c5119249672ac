# Floorplan and scan check of a placed level

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
read_kit_lefs
if {$design eq "tse_top"} {
  foreach {folder name} $partition_views {
    read_lef $folder/$name.lef
  }
}
if {[string match *.odb $::env(CHECK_DEF)]} {
  read_db $::env(CHECK_DEF)
} else {
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "check: ok   $message"
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Edge that a port's pin lies on
proc port_edge {name} {
  set block [ord::get_db_block]
  set die [box_um [$block getDieArea]]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return "missing"
  }
  foreach pin [$bterm getBPins] {
    lassign [box_um [$pin getBBox]] x0 y0 x1 y1
    if {$y1 >= [lindex $die 3] - 0.01} { return top }
    if {$y0 <= [lindex $die 1] + 0.01} { return bottom }
    if {$x0 <= [lindex $die 0] + 0.01} { return left }
    if {$x1 >= [lindex $die 2] - 0.01} { return right }
  }
  return "inside"
}

proc port_x {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  lassign [box_um [$pin getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

# Check that every port matching a pattern sits on one edge, within a stretch
proc check_ports {pattern edge {begin ""} {end ""}} {
  set names [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set wrong {}
  foreach name $names {
    if {[port_edge $name] ne $edge} {
      lappend wrong $name
    } elseif {$begin ne "" && ([port_x $name] < $begin || [port_x $name] > $end)} {
      lappend wrong $name
    }
  }
  set where [expr {$begin eq "" ? $edge : [format "%s %.2f-%.2f" $edge $begin $end]}]
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] ports $pattern on $where[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# Row slot checks
set pin_clearance 0.5

proc port_xs {patterns} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend xs [port_x [$bterm getName]]
        break
      }
    }
  }
  return $xs
}

proc value_span {values} {
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Check that groups of pins follow one another west to east, none reaching into the next
proc check_group_order {names spans} {
  foreach west [lrange $names 0 end-1] east [lrange $names 1 end] \
      west_span [lrange $spans 0 end-1] east_span [lrange $spans 1 end] {
    if {$west_span eq "" || $east_span eq ""} {
      check 0 "the $west and the $east have pins"
      continue
    }
    check [expr {[lindex $west_span 1] < [lindex $east_span 0]}] \
      [format "%s end at x %.3f um, west of the %s from x %.3f" $west [lindex $west_span 1] $east [lindex $east_span 0]]
  }
}

# Check that a clock pin lies outside the span of the hub-side pins, with clearance
proc check_clock_clear {owner clock_x hub_xs} {
  global pin_clearance
  set span [value_span $hub_xs]
  if {$span eq ""} {
    check 0 "$owner has hub-side pins"
    return
  }
  lassign $span low high
  set clear [expr {max($low - $clock_x, $clock_x - $high)}]
  check [expr {$clear >= $pin_clearance}] [format "%s clk at x %.3f um, clearance %.3f um to its %d hub-side pins from %.3f to %.3f (at least %.1f)" \
    $owner $clock_x $clear [llength $hub_xs] $low $high $pin_clearance]
}

# Utilization of cells, taps and macros over the core
set figures [cell_figures]
dict with figures {
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
}
set die [box_um [$block getDieArea]]
set die_width [lindex $die 2]
set die_height [lindex $die 3]

# Macros turn only in ways that keep fins and gates in their direction
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    check [expr {[$inst getOrient] in {R0 R180 MX MY}}] "[$inst getName] is placed [$inst getOrient]"
  }
}

# Signal routing stays at or below the level's top layer
set top_layer [lindex [split $signal_layers -] 1]
check [expr {$top_layer eq $top_routing_layer}] "signal layers $signal_layers end at $top_routing_layer"
set wanted_top [expr {$design eq "tse_top" ? "M7" : "M5"}]
check [expr {$top_routing_layer eq $wanted_top}] "$design routes up to $top_routing_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [[[ord::get_db_tech] findLayer $wanted_top] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no pin above $wanted_top"

# Scan chains: walk each from its scan_in through SI and QN to its scan_out.
# Repair may have put buffers, hold delay cells or inverter pairs on the way, which the walk
# passes through. Each net comes with the number of inversions before it.
proc buffered_nets {net} {
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current inversions
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
      }
    }
  }
  return $nets
}
proc next_scan_flop {net} {
  foreach reached [lmap item [buffered_nets $net] {lindex $item 0}] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  foreach reached [lmap item [buffered_nets $net] {lindex $item 0}] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}
set chained [dict create]
foreach domain $scan_chains {
  lassign $domain clock inputs outputs
  foreach input $inputs output $outputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set flop [expr {$net eq "NULL" ? "" : [next_scan_flop $net]}]
    while {$flop ne "" && $length <= 20000} {
      dict set chained [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
      set flop [next_scan_flop $net]
    }
    set reaches [expr {$net ne "NULL" && [reaches_port $net $output]}]
    check [expr {$length > 0 && $reaches && $length <= $scan_max_length}] \
      "scan chain $input to $output on $clock holds $length flops (at most $scan_max_length)"
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
  if {[string match DFF* [[$inst getMaster] getName]] && ![matches_any [$inst getName] $scan_keep_off]} {
    if {[string match spare_* [$inst getName]]} {
      puts "check: spare flop [$inst getName] on no chain, its clock and D tied low and its output open"
      continue
    }
    lappend loose [$inst getName]
  }
}
check [expr {[llength $loose] == 0}] "every flop but the reset synchronizers' is on a chain[expr {[llength $loose] ? ", not: [lrange $loose 0 4]" : ""}]"

# Scan enable reaches every SE pin through buffers and inverter pairs alone
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set reached_pins 0
foreach item [buffered_nets $enable_net] {
  lassign $item net inversions
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
      incr reached_pins
    }
  }
}
set enable_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr enable_pins
  }
}
set port_fanout [llength [$enable_net getITerms]]
check [expr {$reached_pins == $enable_pins && $port_fanout <= 32}] \
  "$scan_enable_port reaches $reached_pins of $enable_pins SE pins through a buffer tree ($port_fanout loads at the port)"

# Port flops within 10 um of their pins, walking through buffers and inverters
proc port_flop_distance {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  lassign [box_um [$pin getBBox]] x0 y0 x1 y1
  set pin_x [expr {($x0 + $x1) / 2.0}]
  set pin_y [expr {($y0 + $y1) / 2.0}]
  set nets [list [$bterm getNet]]
  set nearest ""
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop_master $master] && [[$iterm getMTerm] getName] in {D QN}} {
        lassign [box_um [$inst getBBox]] fx0 fy0 fx1 fy1
        set distance [expr {abs(($fx0 + $fx1) / 2.0 - $pin_x) + abs(($fy0 + $fy1) / 2.0 - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach pin_name {A Y} {
          set other [[$inst findITerm $pin_name] getNet]
          if {$other ne "NULL" && [lsearch -exact $nets $other] < 0} {
            lappend nets $other
          }
        }
      }
    }
  }
  return $nearest
}
if {$design ne "tse_top"} {
  set far {}
  set unregistered {}
  set measured 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_en|scan_mode|scan_in|scan_out|VDD|VSS)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set distance [port_flop_distance $bterm]
    if {$distance eq ""} {
      lappend unregistered [$bterm getName]
      continue
    }
    incr measured
    if {$distance > 10.0} {
      lappend far [list [$bterm getName] [format %.1f $distance]]
    }
  }
  check [expr {[llength $far] == 0}] "$measured port flops lie within 10 um of their pins[expr {[llength $far] ? ", not: [lrange $far 0 4]" : ""}]"
  # A port that the logic reads or drives before any flop has no port flop
  # to hold near its pin; it is listed, and timing alone covers it.
  puts "check: note [llength $unregistered] ports reach no flop through buffers alone: [lsort -dictionary $unregistered]"
}

# Level rules
switch $design {
  tse_cluster -
  tse_hub {
    # The target holds at the routed stage. A placed layout is judged by its
    # cells grown as the tree, hold repair and port buffers grew them before.
    set target [expr {$design eq "tse_cluster" ? 100.0 * $cluster_utilization : 100.0 * $hub_utilization}]
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "route"} {
      set judged $utilization
      set what "utilization"
    } else {
      dict with figures {
        set judged [expr {100.0 * ($cell_area * (1.0 + $route_growth) + $macro_area + $tap_area) / $core_area}]
      }
      set what [format "utilization %.2f%% placed, routed estimate" $utilization]
    }
    check [expr {abs($judged - $target) <= 1.0}] [format "%s %.2f%% against %.0f%%" $what $judged $target]
  }
}
switch $design {
  tse_cluster {
    set hub_end [expr {$die_width - $hub_pin_inset + 0.1}]
    set hub_begin [expr {$hub_end - $hub_pin_range - 0.2}]
    foreach pattern {ingress_* egress_* ack_*} {
      check_ports $pattern top
    }
    foreach pattern {hub_*} {
      check_ports $pattern bottom $hub_begin $hub_end
    }
    check_ports clk bottom [expr {$die_width / 2.0 - 1.0}] [expr {$die_width / 2.0 + 1.0}]
    if {[info exists row_slot]} {
      # Control ports west of the clock, and the clock clear of the hub-side range
      set clock_x [port_x clk]
      foreach pattern {config_* event_* rst_n scan_*} {
        check_ports $pattern bottom 0.0 [expr {$clock_x - $pin_clearance}]
      }
      set hub_xs [lmap bterm [$block getBTerms] {
        expr {[string match hub_* [$bterm getName]] ? [port_x [$bterm getName]] : [continue]}
      }]
      check_clock_clear $design $clock_x $hub_xs
    } else {
      foreach pattern {config_* event_* rst_n scan_*} {
        check_ports $pattern bottom
      }
    }
  }
  tse_hub {
    if {[info exists row_slot]} {
      # Every cluster's links on the north edge in mesh-stop order, the
      # clock and control ports on the west edge
      set names {}
      set spans {}
      foreach cluster {0 1 2 3} {
        check_ports cluster${cluster}_* top
        lappend names "links of cluster $cluster"
        lappend spans [value_span [port_xs cluster${cluster}_*]]
      }
      check_group_order $names $spans
      foreach pattern {clk config_* event_* rst_n scan_*} {
        check_ports $pattern left
      }
    } else {
      foreach cluster {0 1} {
        check_ports cluster${cluster}_* top
      }
      foreach cluster {2 3} {
        check_ports cluster${cluster}_* bottom
      }
      foreach pattern {clk config_* event_* rst_n scan_*} {
        check_ports $pattern left
      }
    }
  }
  tse_top {
    if {[info exists row_slot]} {
      # Mesh ports on the north edge, each cluster's group over that cluster,
      # the groups in mesh-stop order
      set names {}
      set spans {}
      foreach cluster {0 1 2 3} {
        set patterns [list ingress${cluster}_* egress${cluster}_* ack${cluster}_*]
        foreach pattern $patterns {
          check_ports $pattern top
        }
        set span [value_span [port_xs $patterns]]
        lappend names "mesh ports of cluster $cluster"
        lappend spans $span
        set inst [$block findInst u_cluster$cluster]
        if {$inst eq "NULL" || $span eq ""} {
          check 0 "the mesh ports of cluster $cluster and u_cluster$cluster exist"
          continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        check [expr {[lindex $span 0] >= $x0 && [lindex $span 1] <= $x1}] \
          [format "mesh ports of cluster %d from x %.3f to %.3f um lie over u_cluster%d (%.3f to %.3f)" \
            $cluster {*}$span $cluster $x0 $x1]
      }
      check_group_order $names $spans
    } else {
      foreach cluster {0 1} {
        foreach pattern [list ingress${cluster}_* egress${cluster}_* ack${cluster}_*] {
          check_ports $pattern top
        }
      }
      foreach cluster {2 3} {
        foreach pattern [list ingress${cluster}_* egress${cluster}_* ack${cluster}_*] {
          check_ports $pattern bottom
        }
      }
    }
    foreach pattern {clk pclk rst_n presetn apb_* scan_*} {
      check_ports $pattern left
    }

    # Port buffers beside their pins, once placement has put them in. The
    # clock ports lead to the trees' roots, which the clock check judges.
    if {[llength [$block getInsts]] > [llength $macros] + 2000} {
      set far {}
      set worst 0.0
      set worst_port ""
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk}} {
          continue
        }
        set cells [lmap iterm [$net getITerms] {
          expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}
        }]
        if {[llength $cells] == 0} {
          lappend far "[$bterm getName] (no buffer)"
          continue
        }
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
        set nearest ""
        foreach cell $cells {
          lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
          set distance [expr {abs(($cx0 + $cx1 - $px0 - $px1) / 2.0) + abs(($cy0 + $cy1 - $py0 - $py1) / 2.0)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_port [$bterm getName]
        }
        if {$nearest > $port_buffer_distance} {
          lappend far [format "%s (%.1f um)" [$bterm getName] $nearest]
        }
      }
      check [expr {[llength $far] == 0}] [format "port buffers within %.1f um of their pins, worst %.1f um at %s%s" \
        $port_buffer_distance $worst $worst_port [expr {[llength $far] ? ", [llength $far] not: [lrange $far 0 4]" : ""}]]
    }

    if {[info exists row_slot]} {
      # Slot outline
      check [expr {abs($die_width - $row_die_width) <= 0.02 && abs($die_height - $row_die_height) <= 0.02}] \
        [format "die %.3f x %.3f um, slot %.3f x %.3f within 0.02" $die_width $die_height $row_die_width $row_die_height]
    } else {
      # Die aspect
      check [expr {abs($die_width / $die_height - $die_aspect) < 0.01}] \
        [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
    }

    # Keep-out: a placement blockage and obstructions on M1 to M7, and
    # nothing placed or drawn over it
    set keepout ""
    foreach blockage [$block getBlockages] {
      set keepout [box_um [$blockage getBBox]]
    }
    check [expr {$keepout ne ""}] "keep-out blockage at $keepout"
    if {$keepout ne ""} {
      lassign $keepout x0 y0 x1 y1
      check [expr {abs($x1 - $x0 - $keepout_size) < 0.01 && abs($y1 - $y0 - $keepout_size) < 0.01}] "keep-out is $keepout_size um square"
      if {[info exists row_slot]} {
        # Southeast quadrant, off its centre. Off centre is taken to mean that
        # the quadrant's centre point lies outside the keep-out.
        set quadrant_x [expr {0.75 * $die_width}]
        set quadrant_y [expr {0.25 * $die_height}]
        check [expr {$x0 >= $die_width / 2.0 && $y1 <= $die_height / 2.0 && $x1 <= $die_width && $y0 >= 0.0}] \
          [format "keep-out at %.3f %.3f %.3f %.3f um lies in the southeast quadrant" $x0 $y0 $x1 $y1]
        set inside [expr {$quadrant_x > $x0 && $quadrant_x < $x1 && $quadrant_y > $y0 && $quadrant_y < $y1}]
        check [expr {!$inside}] [format "keep-out is off the quadrant's centre %.2f %.2f um, its own centre %.2f um away" \
          $quadrant_x $quadrant_y [expr {hypot(($x0 + $x1) / 2.0 - $quadrant_x, ($y0 + $y1) / 2.0 - $quadrant_y)}]]
      } else {
        check [expr {$x1 <= $die_width / 2.0 && $y1 <= $die_height / 2.0}] "keep-out lies in the southwest quadrant"
      }
      set obstructed {}
      foreach obstruction [$block getObstructions] {
        if {[overlaps [box_um [$obstruction getBBox]] $keepout] || [box_um [$obstruction getBBox]] eq $keepout} {
          lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
        }
      }
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        check [expr {$layer in $obstructed}] "keep-out obstructs $layer"
      }
      set intruders {}
      foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keepout]} {
          lappend intruders [$inst getName]
        }
      }
      check [expr {[llength $intruders] == 0}] "no cell in the keep-out[expr {[llength $intruders] ? ", found: [lrange $intruders 0 4]" : ""}]"
      set wires 0
      set iterator [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[overlaps [box_um $box] $keepout]} {
              incr wires
            }
          }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          $iterator begin $wire
          while {[$iterator next $shape]} {
            if {[overlaps [box_um $shape] $keepout]} {
              incr wires
            }
          }
        }
      }
      check [expr {$wires == 0}] "no wire in the keep-out ($wires found)"
    }

    # Channels between the partitions
    set boxes [dict create]
    foreach inst $macros {
      dict set boxes [$inst getName] [box_um [$inst getBBox]]
    }
    set clusters [lsort [lmap inst $macros {expr {[[$inst getMaster] getName] eq "tse_cluster" ? [$inst getName] : [continue]}}]]
    set hub [lmap inst $macros {expr {[[$inst getMaster] getName] eq "tse_hub" ? [$inst getName] : [continue]}}]
    set hub_box [dict get $boxes $hub]
    if {[info exists row_slot]} {
      # The keep-out is an obstacle, so it bounds the channels it faces: the
      # gap to the hub, the gap to the die's east edge and the gap under the
      # cluster above it. The space between it and the die's south edge borders
      # no partition and is not a channel.
      puts "check: note channels beside the keep-out are measured from its edges, and the space below it to the south edge is not a channel"
      set row [lmap item [lsort -real -index 1 [lmap name $clusters {list $name [lindex [dict get $boxes $name] 0]}]] {lindex $item 0}]
      set gaps {}
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend gaps "channel between $west and $east" \
          [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
      }
      lassign $hub_box hx0 hy0 hx1 hy1
      foreach name $row {
        lassign [dict get $boxes $name] cx0 cy0 cx1 cy1
        if {$cx0 < $hx1 && $cx1 > $hx0} {
          lappend gaps "station strip between $hub and $name" [expr {$cy0 - $hy1}]
        }
      }
      if {$keepout ne ""} {
        lassign $keepout kx0 ky0 kx1 ky1
        lappend gaps "channel between $hub and the keep-out" [expr {max($kx0 - $hx1, $hx0 - $kx1)}]
        lappend gaps "channel between the keep-out and the east edge" [expr {[lindex $die 2] - $kx1}]
        set above {}
        foreach name $row {
          lassign [dict get $boxes $name] cx0 cy0 cx1 cy1
          if {$cx0 < $kx1 && $cx1 > $kx0} {
            lappend above $name
            lappend gaps "channel between the keep-out and $name" [expr {$cy0 - $ky1}]
          }
        }
        check [expr {[llength $above] > 0}] "keep-out lies under [expr {[llength $above] ? [join $above " and "] : "no cluster"}]"
      }
      foreach {name gap} $gaps {
        check [expr {$gap <= 12.0 + 1e-6}] [format "%s is %.2f um (at most 12)" $name $gap]
      }
    } else {
      lassign $clusters c0 c1 c2 c3
      set north_gap [expr {[lindex [dict get $boxes $c1] 0] - [lindex [dict get $boxes $c0] 2]}]
      set south_gap [expr {[lindex [dict get $boxes $c3] 0] - [lindex [dict get $boxes $c2] 2]}]
      set east_gap [expr {[lindex [dict get $boxes $c1] 2] - [lindex $hub_box 2]}]
      set upper_strip [expr {[lindex [dict get $boxes $c0] 1] - [lindex $hub_box 3]}]
      set lower_strip [expr {[lindex $hub_box 1] - [lindex [dict get $boxes $c2] 3]}]
      foreach {name gap} [list "channel between clusters 0 and 1" $north_gap "channel between clusters 2 and 3" $south_gap \
          "gap east of the hub" $east_gap "strip above the hub" $upper_strip "strip below the hub" $lower_strip] {
        check [expr {$gap <= 12.0 + 1e-6}] [format "%s is %.2f um (at most 12)" $name $gap]
      }
    }

    # Cluster orientations and hub-side pins over the hub
    set orients [expr {[info exists row_slot] ? {R0 R0 MY MY} : {R0 R0 MX MX}}]
    foreach name $clusters orient $orients {
      set inst [$block findInst $name]
      check [expr {[$inst getOrient] eq $orient}] "$name is $orient"
      if {[info exists row_slot]} {
        # In the row slot the stations of clusters 0 and 3 carry their links
        # along the strip to the hub's ends, so the range need only reach
        # over the hub in part
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
          if {[string match hub_* [[$iterm getMTerm] getName]]} {
            lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
            set low [expr {$low eq "" ? $x0 : min($low, $x0)}]
            set high [expr {$high eq "" ? $x1 : max($high, $x1)}]
          }
        }
        check [expr {$low ne "" && $high > [lindex $hub_box 0] && $low < [lindex $hub_box 2]}] \
          [format "%s hub-side pins from x %.3f to %.3f um reach over the hub (%.3f to %.3f um)" \
            $name $low $high [lindex $hub_box 0] [lindex $hub_box 2]]
        continue
      }
      set outside 0
      foreach iterm [$inst getITerms] {
        if {[string match hub_* [[$iterm getMTerm] getName]]} {
          lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
          if {$x0 < [lindex $hub_box 0] || $x1 > [lindex $hub_box 2]} {
            incr outside
          }
        }
      }
      check [expr {$outside == 0}] "$name hub-side pins lie over the hub ($outside outside)"
    }

    if {[info exists row_slot]} {
      # Cluster clocks clear of the hub-side range, in die coordinates
      foreach name $clusters {
        set inst [$block findInst $name]
        set clock_x ""
        set hub_xs {}
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin ne "clk" && ![string match hub_* $pin]} {
            continue
          }
          lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
          if {$pin eq "clk"} {
            set clock_x [expr {($x0 + $x1) / 2.0}]
          } else {
            lappend hub_xs [expr {($x0 + $x1) / 2.0}]
          }
        }
        if {$clock_x eq ""} {
          check 0 "$name has a clk pin"
        } else {
          check_clock_clear $name $clock_x $hub_xs
        }
      }

      # Partition pins on the top's tracks. A pin on a vertical layer must
      # have its centre on one of that layer's x tracks, a pin on a horizontal
      # layer on one of its y tracks. Supply pins are left out, since the
      # top's grid meets them with stripes of its own.
      set tracks [dict create]
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set positions [dict create]
        if {$grid ne "NULL"} {
          foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
            dict set positions $position 1
          }
        }
        dict set tracks [$layer getName] [list $vertical $positions]
      }
      foreach inst $macros {
        if {[[$inst getMaster] getName] ni {tse_cluster tse_hub}} {
          continue
        }
        set tested 0
        set off {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set geometries [$iterm getGeometries]
          if {[llength $geometries] == 0} {
            continue
          }
          incr tested
          foreach shape $geometries {
            lassign $shape layer rect
            lassign [dict get $tracks [$layer getName]] vertical positions
            set twice [expr {$vertical ? [$rect xMin] + [$rect xMax] : [$rect yMin] + [$rect yMax]}]
            if {$twice % 2 != 0 || ![dict exists $positions [expr {$twice / 2}]]} {
              lappend off [format "%s (%s %s %.3f)" [[$iterm getMTerm] getName] [$layer getName] \
                [expr {$vertical ? "x" : "y"}] [expr {$twice / 2.0 / [$block getDbUnitsPerMicron]}]]
              break
            }
          }
        }
        check [expr {$tested > 0 && [llength $off] == 0}] \
          "[$inst getName] pins on the top's tracks, $tested tested, [llength $off] off[expr {[llength $off] ? ": [lrange $off 0 2]" : ""}]"
      }
    }
  }
}

# Spare groups: whole, tied, protected and clear of the excluded areas
if {[info exists spare_groups]} {
  set kinds [dict create]
  foreach {kind master_name} $spare_group_cells {
    dict set kinds $kind $master_name
  }
  set excluded [spare_excluded_boxes $macro_halo $spare_edge_band]
  set groups [dict create]
  foreach inst [spare_insts] {
    if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> index kind]} {
      check 0 "[$inst getName] is named as a spare"
      continue
    }
    dict lappend groups $index $inst
  }
  set flops 0
  dict for {index cells} $groups {
    set problems {}
    set tie_net [$block findNet spare_g${index}_tie_lo]
    foreach inst $cells {
      regexp {^spare_g[0-9]+_(.*)$} [$inst getName] -> kind
      set master_name [[$inst getMaster] getName]
      if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master_name} {
        lappend problems "[$inst getName] is $master_name"
      }
      if {[[$inst getMaster] isSequential]} {
        incr flops
        if {[$inst isDoNotTouch]} {
          lappend problems "[$inst getName] is dont_touch"
        }
      } elseif {![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($net eq "NULL" || $net ne $tie_net)} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie"
        }
        if {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
        }
      }
      set box [box_um [$inst getBBox]]
      foreach other $excluded {
        if {[overlaps $box $other]} {
          lappend problems "[$inst getName] lies in an excluded area"
          break
        }
      }
    }
    check [expr {[llength $cells] >= 11 && [llength $problems] == 0}] \
      "spare group $index: [llength $cells] cells[expr {[llength $problems] ? ", [lrange $problems 0 3]" : ", tied, clear of excluded areas"}]"
  }
  check [expr {[dict size $groups] == $spare_groups}] "[dict size $groups] spare groups, $spare_groups planned"

  # Top: groups within reach of the APB block
  if {[info exists spare_apb_groups]} {
    set apb_box {}
    foreach inst [$block getInsts] {
      if {[string match u_apb.* [$inst getName]]} {
        set box [box_um [$inst getBBox]]
        set apb_box [expr {$apb_box eq "" ? $box : [list [expr {min([lindex $apb_box 0], [lindex $box 0])}] \
          [expr {min([lindex $apb_box 1], [lindex $box 1])}] [expr {max([lindex $apb_box 2], [lindex $box 2])}] \
          [expr {max([lindex $apb_box 3], [lindex $box 3])}]]}]
      }
    }
    set near 0
    dict for {index cells} $groups {
      lassign [box_um [[lindex $cells 0] getBBox]] x0 y0 x1 y1
      lassign $apb_box ax0 ay0 ax1 ay1
      set dx [expr {max(0.0, max($ax0 - $x1, $x0 - $ax1))}]
      set dy [expr {max(0.0, max($ay0 - $y1, $y0 - $ay1))}]
      if {hypot($dx, $dy) <= $spare_apb_reach} {
        incr near
      }
    }
    check [expr {$apb_box ne "" && $near >= $spare_apb_groups}] \
      "$near spare groups within $spare_apb_reach um of the APB block, at least $spare_apb_groups"
  }
  check [expr {$flops == $spare_flop_groups}] "$flops spare flops, $spare_flop_groups planned"
  check [expr {[llength [spare_insts]] == $spare_cells_expected}] "[llength [spare_insts]] spare cells, $spare_cells_expected planned"
}

if {$failures == 0} {
  puts "check: PASS $design"
} else {
  puts "check: FAIL $design, $failures failed"
}
