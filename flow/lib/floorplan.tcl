# Floorplan procedures

# Sum the standard cells of the netlist, and what the scan twins will add
proc netlist_cell_area {} {
  set area 0.0
  set scan_growth 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
      set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
  }
  return [list $area $scan_growth]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Collect the block instances whose master matches a pattern
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread ports evenly and in order over a stretch of an edge, west to east
# or south to north. Each pin goes to the nearest free track of its layer.
proc place_ports_in_order {ports edge begin end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set step [expr {($end - $begin) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0.0] }
      top { set location [list $along $die_height] }
      left { set location [list 0.0 $along] }
      right { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Flops that take a port straight in or drive it, with the inverters or
# buffers between (a flop has only QN, so an output often comes through one)
proc port_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set cells {}
  for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop_master $master] && [[$iterm getMTerm] getName] in {D QN}} {
        lappend cells $inst
      } elseif {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} $master]} {
        lappend cells $inst
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return $cells
}

# Put a buffer between each input port and the flops or logic it meets.
# Ports that meet only buffers or inverters keep their nets as they are.
proc buffer_bare_inputs {clock_port buffer_cell} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name eq $clock_port || $net eq "NULL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set master_name [$master getName]
      if {![regexp {^(BUF|INV)} $master_name]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
    lappend buffered $name
  }
  puts "floorplan: buffered [llength $buffered] inputs"
}

# Hold the nets between the inputs and their first cells, so that repair
# neither removes a port's buffer nor puts logic straight on the port
proc hold_input_port_nets {clock_port} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "floorplan: held the nets of $held inputs"
}

# Keep every port's flop near its pin. The ports of one edge stretch are cut
# into runs of a few pins, and each run's flops get a region of their own that
# reaches in from the core edge under those pins. A run spans about
# run_width, which must hold a scan flop beside a tap, and its region is made
# deeper where its cells would fill more than 60% of it. The last run takes
# up the pins that would make a run of less than half.
proc keep_port_flops_near_pins {name ports edge min_depth run_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set along {}
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {$edge in {top bottom}} {
      lappend along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lappend along [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set count [llength $ports]
  set pitch [ord::dbu_to_microns [expr {abs([lindex $along end] - [lindex $along 0]) / max($count - 1, 1)}]]
  set run [expr {max(1, int(round($run_width / max($pitch, 0.001))))}]
  set deepest 0.0
  for {set first 0} {$first < $count} {set first [expr {$last + 1}]} {
    # A last run of fewer than half the pins joins the one before it, since
    # a region that narrow can lose its whole width to a tap and the halo of
    # an SRAM beside it
    set last [expr {min($first + $run, $count) - 1}]
    if {$count - 1 - $last < ($run + 1) / 2} {
      set last [expr {$count - 1}]
    }
    set low [expr {$first == 0 ? [lindex $along 0] - ([lindex $along end] - [lindex $along 0]) / (2.0 * $count) - 500 \
      : ([lindex $along [expr {$first - 1}]] + [lindex $along $first]) / 2}]
    set high [expr {$last == $count - 1 ? [lindex $along end] + ([lindex $along end] - [lindex $along 0]) / (2.0 * $count) + 500 \
      : ([lindex $along $last] + [lindex $along [expr {$last + 1}]]) / 2}]
    set flops {}
    set flop_area 0.0
    foreach port [lrange $ports $first $last] {
      foreach flop [port_flops $port] {
        lappend flops $flop
        set flop_area [expr {$flop_area + [master_area [$flop getMaster]]}]
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    set width [ord::dbu_to_microns [expr {int($high - $low)}]]
    set depth [expr {max($min_depth, $flop_area / (0.6 * $width))}]
    set deepest [expr {max($deepest, $depth)}]
    set reach [ord::microns_to_dbu $depth]
    switch $edge {
      top { set box [list $low [expr {[$core yMax] - $reach}] $high [$core yMax]] }
      bottom { set box [list $low [$core yMin] $high [expr {[$core yMin] + $reach}]] }
      left { set box [list [$core xMin] $low [expr {[$core xMin] + $reach}] $high] }
      right { set box [list [expr {[$core xMax] - $reach}] $low [$core xMax] $high] }
    }
    set region [odb::dbRegion_create $block ${name}_$first]
    odb::dbBox_create $region {*}[lmap value $box {expr {int($value)}}]
    set group [odb::dbGroup_create $region ${name}_$first]
    foreach flop $flops {
      $group addInst $flop
    }
  }
  puts [format "floorplan: port flops of %s kept within %.1f um of the %s edge" $name $deepest $edge]
}

# Place each port on an edge right across from the block pin that its net reaches
proc place_ports_over_block_pins {ports edge layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "floorplan: port $port reaches no block pin"
    }
    set box [$target getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$edge eq "top" ? [ord::dbu_to_microns [$die yMax]] : 0.0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Take the rows out of a box, keeping the pieces on either side
proc cut_rows_at {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [ord::dbu_to_microns [$row_box yMin]]
    set row_y1 [ord::dbu_to_microns [$row_box yMax]]
    if {$row_y1 <= $y0 || $row_y0 >= $y1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set cut_x0 [ord::microns_to_dbu $x0]
    set cut_x1 [ord::microns_to_dbu $x1]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 [$row_box yMin] $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$row_box yMin] $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Put the well taps along the rows, clear of the macros' halo
proc insert_taps {} {
  global macro_halo
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Supply nets of every cell and macro
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: rails on M1 and M2, straps and supply pins on M5, and the
# SRAMs' M4 supply bars joined to the M5 straps that cross them
proc partition_grid {} {
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
  pdngen
  check_supplies
}

# Stop on any supply shape or pin that the grid leaves unconnected
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "floorplan: the $net grid leaves shapes or pins unconnected"
    }
  }
}

# Top grid: rails and M5 straps in the top's own rows, M6 and M7 straps over
# everything, and the partitions' M5 supply pins joined to the M6 straps
proc top_grid {} {
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  # Keep the first M6 pair inside the strip of rows under the south
  # clusters. One across their edge took the access to their mesh pins.
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.164
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

  # Add an M6 pair across the middle of each cluster row. The IR analysis
  # draws a partition's current from the middle of every M5 supply pin,
  # which the 5.4 um pitch can leave 2.7 um of thin pin away from a via.
  # The hub gets none, because the H-tree trunk runs on M6 along its middle.
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set middles {}
  foreach inst [macros_of tse_cluster] {
    set box [$inst getBBox]
    lappend middles [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  }
  # Move a pair that would come within 0.2 um of a regular one, which the
  # generator would otherwise drop
  set regular_low [expr {$core_bottom + 0.164 - 0.144}]
  foreach middle [lsort -unique -real $middles] {
    set low [expr {$middle - 0.336}]
    set phase [expr {fmod($low - $regular_low, 5.4)}]
    if {$phase < 0.872} {
      set low [expr {$low + 0.872 - $phase}]
    } elseif {$phase > 5.4 - 0.872} {
      set low [expr {$low - ($phase - (5.4 - 0.872))}]
    }
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
      -offset [expr {$low + 0.144 - $core_bottom}] -number_of_straps 1
  }

  # Add a narrow M6 pair over the edge rows along the north edge, which the
  # regular pitch misses. Fed only along their rails, the port buffers
  # there saw 8% of drop. The generator keeps a pair 0.1 um or more inside
  # the core's edge.
  set core_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
  add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$core_top - $core_bottom - 0.54}] -number_of_straps 1

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Space the M6 to M7 cuts wider than the generator's default, which the
  # rule deck's via spacing refuses
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tse_cluster tse_hub} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M5 M6}
  pdngen
  check_supplies
}
