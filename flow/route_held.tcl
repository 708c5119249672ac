# Route a few nets with every other wire held

# The router moves wires that are already in the design to make way, so
# every net but the listed ones is made special, with its shapes as special
# wires, and only the listed nets are left for it. The session reads a DEF,
# because reading the database here crashes the router.

source [file join [file dirname [info script]] lib kit.tcl]
set_thread_count $::env(THREADS)
set def_in $::env(DEF_IN)
set def_out $::env(DEF_OUT)
set bottom_layer $::env(BOTTOM_LAYER)
set top_layer $::env(TOP_LAYER)

# Read the kit, the partitions and the layout
read_kit_lefs
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $def_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route
set channel [open $::env(NETS_FILE)]
set routed_names [lsort -unique [split [string trim [read $channel]]]]
close $channel
foreach name $routed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: no net $name in $def_in"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_held: $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "route_held: $name still has wires"
  }
}
puts "route_held: [llength $routed_names] nets to route on $bottom_layer to $top_layer"

# Give each shape of a net's wire a special wire of its own. A via's origin
# is found from its box, which the shape gives at its place.
proc hold_net {net} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}

# Sum up a net's special shapes, to find any that the router moved
proc special_signature {net} {
  set boxes {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
      lappend boxes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $boxes]
}

# Hold every other signal net
set held {}
set held_shapes 0
set start [clock milliseconds]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $routed_names} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr held_shapes [hold_net $net]
  }
  $net setSpecial
  lappend held $net
}
set signatures [dict create]
foreach net $held {
  dict set signatures [$net getName] [special_signature $net]
}
puts [format "route_held: %d nets held with %d shapes in %.1f s" [llength $held] $held_shapes \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route the listed nets
set start [clock milliseconds]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file [file rootname $def_out].guide
set drc_report [file rootname $def_out].drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -no_timing
puts [format "route_held: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Stop on violations, opens or a moved held shape
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "route_held: routing left violations, see $drc_report"
}
set faults [check_wiring]
if {$faults > 0} {
  error "route_held: $faults wiring faults"
}
set moved 0
foreach net $held {
  if {[special_signature $net] ne [dict get $signatures [$net getName]]} {
    puts "route_held: the router changed held net [$net getName]"
    incr moved
  }
}
if {$moved > 0} {
  error "route_held: $moved held nets changed"
}

# Check the layers and length of the new wiring. Only vias may reach below
# the bottom layer, to enter the pins.
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set total 0
set layers_used {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $routed_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "route_held: $name has no wire"
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
      if {$high < $bottom_level || $high > $top_level || $low > $top_level} {
        error "route_held: $name has via [$via getName] outside $bottom_layer to $top_layer"
      }
      dict set layers_used [$via getName] 1
    } else {
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} {
        error "route_held: $name has wire on [$layer getName]"
      }
      dict set layers_used [$layer getName] 1
    }
  }
  set length [ord::dbu_to_microns [[$net getWire] getLength]]
  set total [expr {$total + $length}]
  puts [format "route_held: %s %.2f um" $name $length]
}
puts [format "route_held: %d nets routed, %.2f um of wire, on %s" [llength $routed_names] $total \
  [join [lsort [dict keys $layers_used]] " "]]

write_def $def_out
puts "route_held: wrote $def_out"
