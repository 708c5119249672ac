# Clock H-tree procedures

# Make a clock buffer of the tree at a point. Detailed placement snaps it to
# the rows later.
proc add_tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a clock net from a buffer's output
proc add_tree_net {driver} {
  set net [odb::dbNet_create [ord::get_db_block] "[$driver getName]_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Centre of a pin, in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean centre of a list of pins
proc iterms_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Sort the loads of a clock net into groups by instance name. Each group is a
# list of glob patterns, and a load that matches none stops the script.
proc group_clock_loads {net groups} {
  set found [dict create]
  foreach name [dict keys $groups] {
    dict set found $name {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst_name [[$iterm getInst] getName]
    set group ""
    dict for {name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set group $name
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      error "clock: $inst_name on [$net getName] belongs to no tap"
    }
    dict lappend found $group $iterm
  }
  return $found
}

# Move loads from their net to a tap net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Arrival of a clock's rising edge at a pin in one corner, midway between
# early and late, in ps
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  foreach line [split $text "\n"] {
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clock: no arrival of clk at $pin in corner $corner"
}

# Arrivals at every tap, in one corner
proc tap_arrivals {taps corner} {
  set arrivals [dict create]
  dict for {name pin} $taps {
    dict set arrivals $name [clock_pin_arrival $pin $corner]
  }
  return $arrivals
}

# Spread of a dict of arrivals
proc arrival_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Size each listed buffer so that its tap comes closest to a target arrival
# in both corners (a dict of corner and target). Each buffer is tried with
# every master of the list, and the larger of the two misses decides.
proc size_to_arrival {buffers taps targets masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach {buffer tap} $buffers {
    set inst [$block findInst $buffer]
    set best ""
    set best_gap 0.0
    foreach master $masters {
      $inst swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set gap 0.0
      dict for {corner target} $targets {
        set gap [expr {max($gap, abs([clock_pin_arrival [dict get $taps $tap] $corner] - $target))}]
      }
      if {$best eq "" || $gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    $inst swapMaster [$db findMaster $best]
    puts [format "clock: %s is %s, %.1f ps off the target" $buffer $best $best_gap]
  }
  estimate_parasitics -placement
}

# Shortest and longest clock tree path of a partition from its timing view,
# rising, at a clock slew of 20 ps
proc view_tree_paths {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[^\"\]+)\"" $text -> values]} {
      error "clock: $lib_file has no $kind"
    }
    lappend paths [lindex [split $values ,] 3]
  }
  return $paths
}

# Internal insertion of a partition: the mean of its shortest and longest path
proc view_insertion {lib_file} {
  lassign [view_tree_paths $lib_file] shortest longest
  return [expr {($shortest + $longest) / 2.0}]
}

# Register clock pins behind a list of clock nets. The walk follows buffers
# and clock gates down to the registers.
proc tree_clock_pins {nets} {
  set pins {}
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Mean arrival at a list of clock pins in one corner. Every few pins are
# sampled on a wide tree to keep the padding loop quick.
proc mean_pin_arrival {pins corner {samples 48}} {
  set step [expr {max(1, [llength $pins] / $samples)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [clock_pin_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$total / max($count, 1)}]
}

# Mean arrival at the register clock pins behind a tap net, in one corner
proc local_tree_arrival {net corner {samples 48}} {
  set pins [tree_clock_pins [list $net]]
  return [list [mean_pin_arrival $pins $corner $samples] [llength $pins]]
}

# Register clock pins behind one load of a tap net
proc branch_clock_pins {load} {
  set inst [$load getInst]
  if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    return [tree_clock_pins $outputs]
  }
  return [list "[$inst getName]/[[$load getMTerm] getName]"]
}

# Take a buffer out of a clock net again, its loads back on its input net
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Pad one branch of a clock net to a mean arrival in the slow corner at its
# register clock pins. Delay cells are put in one at a time ahead of the
# branch's load pin. Each new cell gets the master that comes closest to the
# target, and is kept only if it brings the mean closer. Returns the number
# of cells kept.
proc pad_branch {load pins target masters location prefix first} {
  set db [ord::get_db]
  set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set added 0
  while {$added < 16} {
    set gap [expr {$target - [mean_pin_arrival $pins slow 256]}]
    if {$gap <= 0} {
      break
    }
    set name "${prefix}_pad[expr {$first + $added}]"
    insert_buffer -buffer_cell [lindex $masters 0] -load_pins [get_pins $load_pin] -location $location \
      -buffer_name $name -net_name ${name}_net
    set pad ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    set best ""
    set best_gap [expr {abs($gap)}]
    foreach master $masters {
      $pad swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set trial [expr {abs($target - [mean_pin_arrival $pins slow 256])}]
      if {$trial < $best_gap} {
        set best $master
        set best_gap $trial
      }
    }
    if {$best eq ""} {
      take_out_buffer $pad
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock: branch at %s padded with %d cells, mean %.1f ps against %.1f" \
    $load_pin $added [mean_pin_arrival $pins slow 256] $target]
  return $added
}

# Pad a local tree to a mean arrival in the slow corner, one branch of its
# tap net at a time, so that a branch behind a clock gate is not padded
# along with the free branch beside it
proc pad_local_tree {tap_buffer target masters} {
  set inst [[ord::get_db_block] findInst $tap_buffer]
  set location [iterm_centre [$inst findITerm Y]]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set added 0
  foreach load $loads {
    incr added [pad_branch $load [branch_clock_pins $load] $target $masters $location $tap_buffer $added]
  }
  set mean [lindex [local_tree_arrival [[$inst findITerm Y] getNet] slow] 0]
  puts [format "clock: %s padded with %d cells, mean %.1f ps against %.1f" $tap_buffer $added $mean $target]
}

# Report the tree's figures in both corners and keep them beside a stage's
# figures: tap arrivals and their spread, the mean arrival of every local
# tree, and the insertion across both levels (tap plus the longest path
# inside a partition, or the latest register of a local tree)
proc report_tree_figures {stage taps views} {
  global build_dir
  set out [open $build_dir/$stage.figures a]
  foreach corner {slow fast} lib_corner {SS FF} {
    set arrivals [tap_arrivals $taps $corner]
    set lines [list [format "tap_spread_%s_ps %.1f" $corner [arrival_spread $arrivals]]]
    set latest 0.0
    dict for {name time} $arrivals {
      lappend lines [format "tap_%s_%s_ps %.1f" $name $corner $time]
      if {[dict exists $views $name]} {
        lassign [view_tree_paths [dict get $views $name]_$lib_corner.lib] shortest longest
        set latest [expr {max($latest, $time + $longest)}]
        lappend lines [format "mean_%s_%s_ps %.1f" $name $corner [expr {$time + ($shortest + $longest) / 2.0}]]
      } else {
        set buffer [[ord::get_db_block] findInst [lindex [split [dict get $taps $name] /] 0]]
        lassign [local_tree_arrival [[$buffer findITerm Y] getNet] $corner 100000] mean count
        lappend lines [format "mean_%s_%s_ps %.1f" $name $corner $mean]
      }
    }
    set latest [expr {max($latest, [latest_register_arrival $corner])}]
    lappend lines [format "insertion_both_levels_%s_ps %.1f" $corner $latest]
    foreach line $lines {
      puts "figure: $line"
      puts $out $line
    }
  }
  close $out
}

# Latest arrival at any register clock pin of the top itself, in one corner
proc latest_register_arrival {corner} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text "\n"] {
      if {[regexp {\((p?clk) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] && $clock eq "clk"} {
        set latest [expr {max($latest, $late)}]
      }
    }
  }
  return $latest
}
