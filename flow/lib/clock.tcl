# Clock tree procedures

# Take the clock pins of every macro of a master off their nets, so that the
# tree builder does not give the macros a tree of their own
proc detach_macro_clocks {master pins} {
  set detached {}
  foreach inst [macros_of $master] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $inst $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "clock: took [llength $detached] macro clock pins off the tree"
  return $detached
}

# True where a clock net reaches the clock port through buffers alone
proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf nets of the register tree: driven by a tree buffer, not behind a
# clock gate, and reaching register clock pins
proc register_leaf_nets {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_flop_master [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0 || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[ungated_clock_net $net $port]} {
      lappend leaves [list $net [[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# Give each macro with detached clock pins a buffer of its own, fed from
# the net that feeds the nearest leaf of the register tree, so that the
# macro is clocked with the flops around it. Hung on the leaf itself, its
# pins would load that leaf several times over.
proc attach_macro_clocks {detached port master} {
  set block [ord::get_db_block]
  set leaves [register_leaf_nets $port]
  if {[llength $leaves] == 0} {
    error "clock: no leaf of the $port tree to hang the macros on"
  }
  set by_macro [dict create]
  foreach item $detached {
    lassign $item inst pin
    dict lappend by_macro [$inst getName] $pin
  }
  dict for {name pins} $by_macro {
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set feed ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$feed eq "NULL" || $feed eq ""} {
      error "clock: the leaf [$best getName] has no feed"
    }
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    puts "clock: $name ([join $pins {, }]) on $buffer_name, fed from [$feed getName]"
  }
  global_connect
}

# Report the mean insertion at the register clock pins of each corner, and
# keep it beside a stage's figures if one is named. The mean comes from
# the procedure that the constraints source.
proc report_insertion {clock {stage ""}} {
  global build_dir
  report_clock_latency -clock $clock
  foreach corner {slow fast} {
    set line [format "insertion_%s_ps %.1f" $corner [mean_clock_arrival $clock $corner]]
    puts "figure: $line"
    if {$stage ne ""} {
      set out [open $build_dir/$stage.figures a]
      puts $out $line
      close $out
    }
  }
}

# Clock pins of the flops that take an input port in, straight or through
# at most a few cells of logic. Scan inputs are left out, as scan_en reaches
# every flop.
proc input_port_clock_pins {clock_port {levels 3}} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq $clock_port || [string match scan_* $name]} {
      continue
    }
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only -levels $levels] {
      if {[get_property $pin is_port] || [get_property $pin name] ne "D"} {
        continue
      }
      set inst [get_property $pin instance]
      if {[is_flop_master [get_property [get_property $inst liberty_cell] name]]} {
        lappend pins [get_pins -of_objects $inst -filter "name == CLK"]
      }
    }
  }
  return [lsort -unique $pins]
}

# Hold the input ports to a margin of their own. With both corners loaded,
# the register nearest the mean clock arrival is chosen for both at once, and
# at the fast corner it can lie 5 ps after the fast mean that sign-off takes,
# one corner at a time. Hold at the ports then reads that much better here.
proc add_port_hold_margin {clock margin} {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [all_inputs -no_clocks]
  puts "clock: input ports held to $margin ps of hold margin beyond the constraints"
}

# Driver of a net: the instance pin that drives it, or "" for none
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gates that drive the clock pins of every macro of a master.
# Stops where a macro clock pin is not driven by a gate of its own.
proc macro_clock_gates {master pins} {
  set gates {}
  foreach inst [macros_of $master] {
    foreach pin $pins {
      set driver [net_driver [[$inst findITerm $pin] getNet]]
      if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock: [$inst getName]/$pin is not driven by a clock gate"
      }
      lappend gates [list [$driver getInst] $inst $pin]
    }
  }
  return $gates
}

# Take the macros' clock gates off the tree builder. Their outputs stay on
# the macro clock pins, so the macros are clocked only when enabled.
proc detach_macro_clock_gates {master pins} {
  set gates [macro_clock_gates $master $pins]
  foreach item $gates {
    [[lindex $item 0] findITerm CLK] disconnect
  }
  puts "clock: took [llength $gates] macro clock gates off the tree"
  return $gates
}

# Give each macro's clock gates a buffer of their own beside the macro, as
# an ungated macro gets, fed from the net that feeds the nearest leaf of the
# register tree or from one of the nets above it: the highest that still
# clocks the macro no earlier than the registers' mean arrival at the slow
# corner, or the leaf's feed where even that clocks it earlier. The gate and the buffer together take three or four tree
# levels, so a macro fed where an ungated one is fed came out 80 ps after
# the hub's mean. A macro clocked before the mean became the die's earliest
# register and widened the flat skew. The buffer keeps the wire from the
# tree off the gates' clock pins and the gates' load off the tree.
proc attach_macro_clock_gates {gates port master {levels 4}} {
  set block [ord::get_db_block]
  set leaves [register_leaf_nets $port]
  if {[llength $leaves] == 0} {
    error "clock: no leaf of the $port tree to hang the macro clock gates on"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set target [mean_clock_arrival $port slow]
  if {$target <= 0.0} {
    error "clock: no mean arrival of the $port tree to aim the macro clock pins at"
  }
  puts [format "clock: registers' mean arrival %.1f ps at SS before the macro clock gates are fed" $target]

  # Group the gates by macro
  set by_macro [dict create]
  foreach item $gates {
    lassign $item gate inst pin
    dict lappend by_macro [$inst getName] [list $gate $pin]
  }
  dict for {name items} $by_macro {
    set inst [$block findInst $name]
    lassign [lindex $items 0] first_gate first_pin
    set box [[$inst findITerm $first_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # Place the buffer and the gates beside the macro's clock pins
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block ${buffer_name}_net]
    $gate_net setSigType CLOCK
    [$buffer findITerm Y] connect $gate_net
    set offset 4.0
    foreach item $items {
      lassign $item gate pin
      $gate setLocation [expr {$x + [ord::microns_to_dbu $offset]}] $y
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $gate_net
      set offset [expr {$offset + 2.0}]
    }

    # Try the leaf's feed and the nets above it
    set feeds {}
    set net $best
    while {[llength $feeds] < $levels} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend feeds $net
    }
    if {[llength $feeds] == 0} {
      error "clock: the leaf [$best getName] has no feed"
    }
    set macro_pin [get_pins "$name/$first_pin"]
    set chosen ""
    foreach feed $feeds {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $feed
      estimate_parasitics -placement
      set arrival [get_property $macro_pin arrival_max_rise]
      puts [format "clock: $buffer_name on [$feed getName] clocks $name/$first_pin at %.1f ps" $arrival]
      if {$chosen eq "" || $arrival >= $target} {
        set chosen $feed
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    puts "clock: $name gates on $buffer_name, fed from [$chosen getName]"
  }
  global_connect
  estimate_parasitics -placement
  puts [format "clock: registers' mean arrival %.1f ps at SS with the macro clock gates fed" [mean_clock_arrival $port slow]]
}

# Fail wherever a macro clock pin is not driven by its own clock gate, or a
# gate's clock pin hangs on no net of the tree
proc check_macro_clock_gates {master pins port} {
  set failures 0
  set count 0
  foreach inst [macros_of $master] {
    foreach pin $pins {
      incr count
      set net [[$inst findITerm $pin] getNet]
      set driver [net_driver $net]
      set driver_master [expr {$driver eq "" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
      if {![string match ICG* $driver_master]} {
        puts "clock: FAIL [$inst getName]/$pin is driven by $driver_master, not by its clock gate"
        incr failures
        continue
      }
      set gate [$driver getInst]
      if {[llength [$net getITerms]] != 2} {
        puts "clock: FAIL [$gate getName] drives [expr {[llength [$net getITerms]] - 1}] pins, not [$inst getName]/$pin alone"
        incr failures
      }
      set clock_net [[$gate findITerm CLK] getNet]
      if {$clock_net eq "NULL" || ![ungated_clock_net $clock_net $port]} {
        puts "clock: FAIL [$gate getName] is not fed from the $port tree"
        incr failures
        continue
      }
      puts "clock: [$inst getName]/$pin on [$gate getName] ([[$gate getMaster] getName]), fed from [$clock_net getName]"
    }
  }
  if {$count == 0} {
    error "clock: no $master macro found"
  }
  if {$failures > 0} {
    error "clock: $failures of $count macro clock pins not on their gates"
  }
  puts "clock: all $count macro clock pins on their gates"
}

# Clock gates that drive any of these register clock pins, ahead of the tree
proc gates_of_pins {pins} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin $pins {
    set driver [net_driver [[$block findITerm [get_full_name $pin]] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gates [[$driver getInst] getName]
    }
  }
  return [lsort -unique $gates]
}
