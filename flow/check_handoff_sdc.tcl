# Read-back check of a level's netlist, parasitics and constraints in one mode

source [file join [file dirname [info script]] lib kit.tcl]
source [file join [file dirname [info script]] lib stage.tcl]
set design $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set partitions $::env(PARTITION_DIRS)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Read the kit and, under the top, the partitions' hand-off views, at the
# slow and the fast corner
read_kit_lefs
foreach folder $partitions {
  set name [file tail $folder]
  read_lef $folder/$name.lef
}
define_corners SS FF
foreach corner {SS FF} {
  read_kit_libs $corner $corner
  foreach folder $partitions {
    set name [file tail $folder]
    read_liberty -corner $corner $folder/${name}_$corner.lib
  }
}

# Link the final netlist and annotate its extracted wires
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/$design.spef

# Require parasitics on every driver with a load. Outputs that drive nothing
# (unused carry outputs, for example) have no wire and are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set reading [expr {$partial eq ""}]
    if {$partial ne "" && $count > 0} {
      fail "$count drivers are partly annotated"
    }
    continue
  }
  set pin_name [string trim $line]
  if {!$reading || $pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers with loads have no parasitics"
} else {
  puts "check: $design parasitics annotated on every loaded net"
}

# Read the mode's constraints as written, which source no script and read no variable
read_sdc $handoff/${design}_$mode.sdc
puts "check: read ${design}_$mode.sdc"
if {![check_setup_spares check]} {
  fail "the $mode constraints leave endpoints or registers untimed"
}

# Report the worst slack of the mode, setup at SS and hold at FF
set setup [worst_slack -max -corner SS]
set hold [worst_slack -min -corner FF]
puts [format "check: %s %s worst setup slack %.1f ps (SS), worst hold slack %.1f ps (FF)" $design $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "negative slack in mode $mode"
}

if {$failures > 0} {
  puts "check: FAIL $design $mode, $failures findings"
  exit 1
}
puts "check: PASS $design $mode"
