# Clock tree figures across the levels

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set corner $::env(CORNER)
set tap_spread_limit 20.0
set insertion_limit 590.0
set skew_limit 100.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set slew_limit 60.0
puts "clocks: corner $corner"

# Read the cells and every level's final netlist
read_kit_libs $corner
foreach netlist [list $::env(CLUSTER_NETLIST) $::env(HUB_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "clocks: FAIL missing netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design tse_top

# Annotate the top, then each partition instance with its own extraction
foreach spef [list $::env(TOP_SPEF) $::env(CLUSTER_SPEF) $::env(HUB_SPEF)] {
  if {![file exists $spef]} {
    puts "clocks: FAIL missing parasitics $spef"
    exit 1
  }
}
read_spef $::env(TOP_SPEF)
foreach instance {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  read_spef -path $instance $::env(CLUSTER_SPEF)
}
read_spef -path u_hub $::env(HUB_SPEF)

# Read the functional constraints after the tree
set ::env(TSE_MODE) func
set ::clock_tree_built 1
read_sdc constraints/tse_top.sdc
set_propagated_clock [all_clocks]

set failures 0
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "clocks: PASS $text"
  } else {
    puts "clocks: FAIL $text"
    incr failures
  }
}

# Collect the register clock pins of clk at every level
# A spare flop's clock pin is tied low and has no clock. It is listed and
# left out; any other register clock pin without a clock fails.
set registers {}
set spare_flops 0
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin is_register_clock]} {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
      if {[string match spare_* [lindex [split [get_property $pin full_name] /.] end-1]]} {
        incr spare_flops
        continue
      }
      judge 0 "register clock pin [get_full_name $pin] has no clock"
      continue
    }
    if {[lsearch -exact [get_full_name $pin_clocks] clk] >= 0} {
      lappend registers $pin
    }
  }
}
if {$spare_flops > 0} {
  puts "clocks: $spare_flops spare flops left out, their clock pins tied low"
}
if {[llength $registers] < 1000} {
  puts "clocks: FAIL only [llength $registers] register clock pins of clk found"
  exit 1
}
puts "clocks: [llength $registers] register clock pins on clk"

# Measure the taps: partition clock pins' drivers and the local trees' roots
set taps {}
foreach inst [get_cells htree_tap_*] {
  set name [get_full_name $inst]
  if {![string match *_pad* $name]} {
    lappend taps [get_pins $name/Y]
  }
}
if {[llength $taps] != 10} {
  puts "clocks: FAIL expected 10 tap buffers, found [llength $taps]"
  exit 1
}
set tap_arrivals [lmap pin $taps {get_property $pin arrival_max_rise}]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
judge [expr {$tap_spread <= $tap_spread_limit}] \
  [format "taps spread over %.1f ps (at most %.0f), %d taps" $tap_spread $tap_spread_limit [llength $taps]]

# Measure insertion and skew over the late arrivals at the registers
set latest -1e9
set earliest 1e9
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
judge [expr {$latest <= $insertion_limit}] \
  [format "insertion %.1f ps from the clk port (at most %.0f), at %s" $latest $insertion_limit $latest_pin]
judge [expr {$latest - $earliest <= $skew_limit}] \
  [format "skew %.1f ps between any two registers (at most %.0f), %s at %.1f ps" \
    [expr {$latest - $earliest}] $skew_limit $earliest_pin $earliest]

# Measure the slew at every pin of the clock network
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin is_clock]} {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
# Measure the SRAM clock pins and their gates' clock pins on their own, so
# that a revision with gated SRAM clocks shows each of them timed
set macro_pins [get_pins -hierarchical -quiet -filter "name == rclk || name == wclk" */*]
set macro_slew 0.0
set macro_timed 0
foreach pin $macro_pins {
  if {[get_property $pin is_clock]} {
    incr macro_timed
    set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
  }
}
puts [format "clocks: %d of %d SRAM clock pins on the clock network, worst slew %.1f ps" \
  $macro_timed [llength $macro_pins] $macro_slew]
if {[info exists ::env(CLOCK_MACRO_PINS)] && $::env(CLOCK_MACRO_PINS) ne ""} {
  judge [expr {$macro_timed == $::env(CLOCK_MACRO_PINS) && [llength $macro_pins] == $::env(CLOCK_MACRO_PINS)}] \
    "$macro_timed SRAM clock pins timed on the clock network (expected $::env(CLOCK_MACRO_PINS))"
}

# The slew limit holds at the typical corner, as the sign-off's clock check
# takes it for this kit. The slow and fast figures are reported only.
if {$corner eq "TT"} {
  judge [expr {$worst_slew <= $slew_limit}] \
    [format "clock slew %.1f ps (at most %.0f at TT), at %s" $worst_slew $slew_limit $worst_slew_pin]
} else {
  puts [format "clocks: note clock slew %.1f ps at %s, judged at TT only" $worst_slew $worst_slew_pin]
}

if {$failures > 0} {
  puts "clocks: FAIL $corner, $failures findings"
  exit 1
}
puts "clocks: PASS $corner"
