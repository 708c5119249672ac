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
