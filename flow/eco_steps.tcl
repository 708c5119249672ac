# ECO steps on a routed level

# Count what the timed layout breaks. Slack is taken at the slow corner for
# setup and at the fast corner for hold, and the endpoint, slew and load
# counts over both corners.
proc eco_violations {} {
  return [dict create \
    setup_ps [worst_slack -max -corner slow] \
    hold_ps [worst_slack -min -corner fast] \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc eco_failing {violations} {
  dict with violations {
    return [expr {$setup_ps < 0 || $hold_ps < 0 || $setup + $hold + $slew + $capacitance > 0}]
  }
}

proc report_violations {stage violations} {
  dict with violations {
    puts [format "eco: %s setup at slow %.1f ps (%d failing ends), hold at fast %.1f ps (%d failing ends), %d slew and %d capacitance violations" \
      $stage $setup_ps $setup $hold_ps $hold $slew $capacitance]
  }
}

# Record every instance's master, place and orientation
proc placement_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Record the pins of every signal net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc connection_snapshot {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set connections [$net getName] [net_pins $net]
  }
  return $connections
}

# Lock every cell that repair left alone, so that legalization moves only
# the new, resized and moved ones. Returns the cells locked.
proc lock_unchanged_cells {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $cells $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Compare the layout with its snapshots: cells added, removed, resized and
# moved, and the signal nets whose pins changed or moved
proc layout_changes {cells connections} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
      lappend resized $name
    } elseif {[dict get $cells $name] ne $now} {
      lappend moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set removed {}
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved nets [dict keys $touched]]
}

# Take the wires off each touched net, so that the router draws it anew
proc destroy_net_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Give each hold endpoint that repair left a delay cell of its own in front
# of it. Hold repair can leave a few such ends (RSZ-0064).
proc buffer_hold_leftovers {delay_cell {limit 50}} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count $limit -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name eco_hold -net_name eco_hold \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  puts "eco: gave $count hold endpoints a delay cell of their own"
  return $count
}

# List the macro inputs that meet hold at the fast corner by less than the
# floor, in ps
proc macro_hold_ends {floor} {
  set names {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max $floor \
      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [$end pin]]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend names $name
    }
  }
  return $names
}

# Put a delay cell in front of each of these macro inputs, at the pin
proc pad_macro_inputs {names delay_cell} {
  set block [ord::get_db_block]
  foreach name $names {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name eco_hold -net_name eco_hold \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "eco: gave [llength $names] macro inputs a delay cell of their own"
}

# Scan inputs of flops that meet hold at the fast corner by less than the
# floor, on paths from the scan_in ports
proc scan_input_hold_ends {floor} {
  set names {}
  foreach end [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner fast -slack_max $floor \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [$end pin]]
  }
  return $names
}

# Put a delay cell in front of each of these scan inputs, at the pin
proc pad_scan_inputs {names delay_cell} {
  set block [ord::get_db_block]
  foreach name $names {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name eco_scan_hold \
      -net_name eco_scan_hold -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "eco: gave [llength $names] scan inputs a delay cell of their own"
}

# Route the touched nets in detail. The router can stop on a pin without an
# access point on a net that was not touched (DRT-1231), and then routes
# again with every signal wire taken off and the global routes kept.
proc route_touched_nets {drc_report top_layer} {
  set options [list -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report]
  if {[catch {detailed_route {*}$options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: the router stopped on a pin without access, so every signal net is routed again"
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
    destroy_net_wires $names
    detailed_route {*}$options
  }
  if {[file size $drc_report] > 0} {
    error "eco: detailed routing left violations, see $drc_report"
  }
  set faults [check_wiring]
  if {$faults > 0} {
    error "eco: $faults wiring faults after detailed routing"
  }
}

# Print what the stage changed
proc report_eco_changes {changes rerouted} {
  dict with changes {
    puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets touched, %d wires redrawn" \
      [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $nets] $rerouted]
    if {[llength $moved] > 0 && [llength $moved] <= 20} {
      puts "eco: moved [join $moved {, }]"
    }
  }
}
