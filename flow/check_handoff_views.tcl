# Read-back check of a level's abstract and timing views

source [file join [file dirname [info script]] lib kit.tcl]
set design $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Take the signal pins from the hand-off's pin table
set pin_directions [dict create]
set table [open $handoff/${design}_pins.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name direction
  dict set pin_directions $name $direction
}
close $table
puts "check: $design pin table holds [dict size $pin_directions] signal pins"

# Take the die outline and the areas blocked on routing layers from the routed DEF
set die {}
set blocked {}
set in_blockages 0
set layout [open $::env(ROUTED_DEF)]
while {[gets $layout line] >= 0} {
  if {[regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set def_units $units
  }
  if {[regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
  }
  if {[regexp {^BLOCKAGES \d+} $line]} {
    set in_blockages 1
  } elseif {$in_blockages && [regexp {^END BLOCKAGES} $line]} {
    break
  } elseif {$in_blockages && [regexp {^\s*- LAYER \S+ .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    lappend blocked [list $x0 $y0 $x1 $y1]
  }
}
close $layout
if {$die eq ""} {
  error "check: no DIEAREA in $::env(ROUTED_DEF)"
}
set blocked [lsort -unique $blocked]

# Read the abstract over the kit's technology
read_kit_lefs
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check: $handoff/$design.lef holds no macro $design"
}
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
puts [format "check: LEF %s is %s, %.3f x %.3f um" $design [$master getType] {*}$size]
if {[$master getType] ne "BLOCK"} {
  fail "LEF class is [$master getType], not BLOCK"
}
foreach have $size want $die {
  if {abs($have - $want) > 0.0005} {
    fail "LEF size $size differs from the routed die $die"
    break
  }
}

# Expect the abstract to leave every blocked area open
foreach area $blocked {
  set label [lmap value $area {expr {double($value) / $def_units}}]
  lassign $label x0 y0 x1 y1
  set covered {}
  foreach box [$master getObstructions] {
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] bx0 by0 bx1 by1
    if {$bx0 < $x1 - 1e-4 && $bx1 > $x0 + 1e-4 && $by0 < $y1 - 1e-4 && $by1 > $y0 + 1e-4} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  if {[llength $covered] > 0} {
    fail "LEF obstructs the keep-out $label on [lsort -unique $covered]"
  } else {
    puts "check: LEF leaves the keep-out $label open"
  }
}

# Hold the LEF's pins against the pin table, and list its supply pins
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "check: LEF supply pin $name ([$mterm getSigType]) on [lsort -unique $layers], [llength $layers] shapes"
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach name [dict keys $pin_directions] {
  if {![dict exists $lef_pins $name]} {
    fail "LEF lacks pin $name"
  } elseif {[dict get $lef_pins $name] ne [dict get $pin_directions $name]} {
    fail "LEF pin $name is [dict get $lef_pins $name], the table says [dict get $pin_directions $name]"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $pin_directions $name]} {
    fail "LEF pin $name is not in the pin table"
  }
}
puts "check: LEF signal pins [dict size $lef_pins]"

# Read every corner's Liberty and hold its pins against the table
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_liberty -corner $corner $handoff/${design}_$corner.lib
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} {
    fail "Liberty ${design}_$corner.lib holds no cell $design"
    continue
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing 0
  foreach name [dict keys $pin_directions] {
    if {![dict exists $lib_pins $name]} {
      incr missing
    } elseif {[dict get $lib_pins $name] ne [dict get $pin_directions $name]} {
      fail "Liberty $corner pin $name is [dict get $lib_pins $name], the table says [dict get $pin_directions $name]"
    }
  }
  set extra [expr {[dict size $lib_pins] - ([dict size $pin_directions] - $missing)}]
  if {$missing > 0 || $extra > 0} {
    fail "Liberty $corner lacks $missing pins of the table and has $extra others"
  }
  puts "check: Liberty $corner cell $design with [dict size $lib_pins] pins"
}

if {$failures > 0} {
  puts "check: FAIL views of $design, $failures findings"
  exit 1
}
puts "check: PASS views of $design"
