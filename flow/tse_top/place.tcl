# Top placement

source [file join [file dirname [info script]] setup.tcl]
read_top_stage $build_dir/floorplan.odb $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# Place, then stitch the chains by where the flops landed. Timing-driven
# placement has already buffered scan_en to every SE pin by then.
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_max_length
check_constraints
global_placement -incremental -timing_driven -density $place_density

# Buffer every port. The mesh ports would otherwise meet the clusters' pins
# straight, and the top must drive each port with a cell of its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Move every port's buffer beside its pin. Timing-driven placement has
# already buffered a few long scan nets, and buffer_ports keeps those
# buffers where they stand, up to 50 um inside. It also skips scan_mode,
# which the constraints hold at 0, so that port gets its buffer here.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set cells [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}}]
  if {[llength $cells] == 1} {
    [lindex $cells 0] setLocation $x $y
  } elseif {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$bterm getName]_buffer
  }
}

# Hold the short nets between ports and their buffers. Repair would
# otherwise buffer a long scan net right at its port and leave the port
# buffer tens of microns inside.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk pclk}} {
    $net setDoNotTouch 1
  }
}

# Give the egress ready inputs the cell that the settings name, and keep
# repair off them
if {[info exists ready_buffer_cell]} {
  foreach bterm [$block getBTerms] {
    if {![string match egress*_ready [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        $inst swapMaster [[ord::get_db] findMaster $ready_buffer_cell]
        set_dont_touch [get_cells [$inst getName]]
        puts "place: [$inst getName] on [$bterm getName] is $ready_buffer_cell"
      }
    }
  }
}

# Repair and legalize
estimate_parasitics -placement
repair_design

# Drive the ports that the constraints hold constant, which repair leaves
# alone. The settings name each port, the cell of its buffer and of a
# repeater, and the partitions whose pins the repeater takes over.
if {[info exists constant_port_drive]} {
  foreach {port cell far} $constant_port_drive {
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set net [[$buffer findITerm Y] getNet]
    set names {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $far} {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [iterm_centre $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $far]}]
        set y [expr {$y + $pin_y / [llength $far]}]
      }
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_pins $names] \
      -location [list $x [expr {$y - 2.0}]] -buffer_name ${port}_repeater -net_name ${port}_far
    puts [format "place: %s buffered by %s, a repeater at %.1f %.1f um takes %s" $port $cell $x [expr {$y - 2.0}] $far]
  }
}
detailed_placement
check_placement

# Add the spare groups of a spare base on free sites, so that no placed cell
# moves
if {[info exists spare_groups]} {
  source $flow_dir/spare_stage.tcl
  detailed_placement
  check_placement
}

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place.timing.rpt
report_checks -path_delay max
report_design_area
report_stage place
write_stage place
