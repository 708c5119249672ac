# Quiet-reset ECO on the spare top, in metal only

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_steps.tcl
source $flow_dir/route_held_wires.tcl
set stage_start [clock seconds]
set start_dir $::env(START_DIR)
read_top_stage_corners $start_dir/final.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_setup_repair_from
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
set block [ord::get_db_block]
set before [eco_violations]
report_violations start $before

# Reset values before and after the change

proc package_value {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "$name\\s*=\\s*(\[0-9\]+)?'?(\[sS\]?\[dDhHbB\])?(\[0-9a-fA-F_\]+)\\s*;" $text -> width base digits]} {
    error "quiet_reset: no value of $name in $file"
  }
  set digits [string map {_ ""} $digits]
  switch -- [string tolower [string trimleft $base sS]] {
    h {return [expr "0x$digits"]}
    b {return [expr "0b$digits"]}
    default {return [scan $digits %d]}
  }
}

set value_before [package_value $::env(PACKAGE_BEFORE) QUIET_CYCLES_DEFAULT]
set value_after [package_value $::env(PACKAGE_AFTER) QUIET_CYCLES_DEFAULT]
set changed_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {(($value_before ^ $value_after) >> $bit) & 1} {
    lappend changed_bits $bit
  }
}
if {[llength $changed_bits] == 0} {
  error "quiet_reset: QUIET_CYCLES_DEFAULT is $value_before in both packages"
}
puts [format "quiet_reset: QUIET_CYCLES_DEFAULT 0x%04X to 0x%04X, bits %s change" $value_before $value_after $changed_bits]

# Netlist queries

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "quiet_reset: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc iterm_place {iterm} {
  return [inst_centre [$iterm getInst]]
}

# Ports, registers and gates in the combinational fan-in of a net
proc cone {net depth} {
  set ports {}
  set registers {}
  set cells {}
  set nets [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach current $nets {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      set iterm [net_driver $current]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [dict create ports [lsort -unique $ports] registers [lsort -unique $registers] cells [lsort -unique $cells]]
}

# Find a register by the name of its RTL signal
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [plain_name $inst]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "quiet_reset: [llength $found] registers named $name"
  }
  set inst [lindex $found 0]
  if {![[$inst getMaster] isSequential]} {
    error "quiet_reset: $name is a [[$inst getMaster] getName]"
  }
  return $inst
}

# Registers whose reset value changes

set registers [dict create]
foreach bit $changed_bits {
  set register [find_register "u_apb.quiet_cycles_q\[$bit\]"]
  set old [expr {($value_before >> $bit) & 1}]
  if {[regexp {\$_S?DFFE?_[PN][PN]([01])} [plain_name $register] -> named] && $named != $old} {
    error "quiet_reset: [plain_name $register] is named for reset value $named, the package gives $old"
  }
  dict set registers $bit $register
  puts "quiet_reset: bit $bit register [plain_name $register] ([[$register getMaster] getName]), reset $old to [expr {1 - $old}], D net [[pin_net $register D] getName]"
}

# The synchronized presetn. It is the register in the registers' fan-in
# that follows, through buffers and inverters only, a register cleared
# asynchronously from the presetn port.
proc async_from_port {inst port} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked] || $pin in {D SI SE}} {
      continue
    }
    if {$port in [dict get [cone [$iterm getNet] 4] ports]} {
      return 1
    }
  }
  return 0
}

proc synchronized_from {inst port {stages 4}} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    if {[async_from_port $inst $port]} {
      return 1
    }
    set net [pin_net $inst D]
    while {1} {
      set iterm [net_driver $net]
      if {$iterm eq "NULL"} {
        return 0
      }
      set driver [$iterm getInst]
      if {![is_buffer $driver] && ![is_inverter $driver]} {
        break
      }
      set net [pin_net $driver A]
    }
    if {![[$driver getMaster] isSequential]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set sources [dict create]
dict for {bit register} $registers {
  foreach inst [dict get [cone [pin_net $register D] 10] registers] {
    if {$inst ne $register && [synchronized_from $inst presetn]} {
      dict set sources $inst 1
    }
  }
}
if {[dict size $sources] != 1} {
  error "quiet_reset: [dict size $sources] synchronized presetn registers in the fan-in: [lmap inst [dict keys $sources] {plain_name $inst}]"
}
set reset_register [lindex [dict keys $sources] 0]
puts "quiet_reset: synchronized presetn from [plain_name $reset_register]"

# The presetn tree: the register's output, then buffers and inverters. The
# register holds 0 in reset, so its QN is high there. Each net is kept
# with its level during reset.
set tree [dict create]
foreach iterm [$reset_register getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    dict set tree [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}]
  }
}
set queue [dict keys $tree]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      continue
    }
    set output [pin_net $inst Y]
    if {![dict exists $tree $output]} {
      dict set tree $output [expr {[is_inverter $inst] ? 1 - [dict get $tree $net] : [dict get $tree $net]}]
      lappend queue $output
    }
  }
}

# Cells of the APB block: its registers and their combinational fan-in
set apb_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match u_apb.* [plain_name $inst]] && [[$inst getMaster] isSequential]} {
    dict set apb_cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        foreach cell [dict get [cone [$iterm getNet] 6] cells] {
          dict set apb_cells $cell 1
        }
      }
    }
  }
}

# Leaf nets of the tree that are low in reset and load APB cells. Nets with
# wire on V4 or above are passed over, because the ECO keeps those layers.
proc upper_shapes {net} {
  set count 0
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level >= 5} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getSWires]]}]
}

set leaves {}
dict for {net level} $tree {
  if {$level != 0} {
    continue
  }
  set apb_loads 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $apb_cells $inst] && ![is_buffer $inst] && ![is_inverter $inst]} {
      incr apb_loads
    }
  }
  if {$apb_loads == 0} {
    continue
  }
  if {[upper_shapes $net] > 0} {
    puts "quiet_reset: reset net [$net getName] passed over, it has wire on V4 or above"
    continue
  }
  lappend leaves $net
  puts "quiet_reset: reset leaf [$net getName] with [llength [net_loads $net]] loads, $apb_loads in the APB block"
}
if {[llength $leaves] == 0} {
  error "quiet_reset: no net of the presetn tree that is low in reset loads the APB block"
}

# Free spares, by group: outputs open, every input on the group's tie net
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [plain_name $inst] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
set free [dict create]
dict for {group cells} $groups {
  if {![dict exists $cells tie]} {
    continue
  }
  set tie_net [pin_net [dict get $cells tie] L]
  dict for {kind inst} $cells {
    if {$kind eq "tie" || $kind eq "dff"} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set open 0
      }
      if {[$iterm isInputSignal] && $net ne $tie_net} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free [regsub {[0-9]+$} $kind ""] [list $group $inst]
    }
  }
}
puts "quiet_reset: [dict size $groups] spare groups, free: [join [lmap kind [lsort [dict keys $free]] {string cat $kind " " [llength [dict get $free $kind]]}] {, }]"

proc free_spares {kind} {
  global free
  return [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
}

proc take_spare {kind inst} {
  global free
  dict set free $kind [lmap item [dict get $free $kind] {expr {[lindex $item 1] eq $inst ? [continue] : $item}}]
}

# Choose the spares of each bit. A bit that turns to 1 takes an inverter
# and a NAND2, D = NAND2(INV(D_old), reset_n), which is D_old or reset. A
# bit that turns to 0 takes an AND2 of D_old and reset_n. Each bit takes
# the free cells, of one group, that give the shortest wires between the
# old D driver, the cells and the register.
set plans [dict create]
dict for {bit register} $registers {
  set old_net [pin_net $register D]
  set driver [net_driver $old_net]
  if {$driver eq "NULL"} {
    error "quiet_reset: D net [$old_net getName] of bit $bit has no driver"
  }
  set from [iterm_place $driver]
  set to [inst_centre $register]
  set kinds [expr {($value_after >> $bit) & 1 ? {inv nand} : {and}}]
  set best ""
  set best_cost 1e30
  foreach first [free_spares [lindex $kinds 0]] {
    lassign $first group first_inst
    if {[llength $kinds] == 1} {
      set cost [expr {[distance $from [inst_centre $first_inst]] + [distance [inst_centre $first_inst] $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list and $first_inst]
      }
      continue
    }
    foreach second [free_spares nand] {
      lassign $second second_group second_inst
      if {$second_group ne $group} {
        continue
      }
      set cost [expr {[distance $from [inst_centre $first_inst]] + [distance [inst_centre $first_inst] [inst_centre $second_inst]] \
        + [distance [inst_centre $second_inst] $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list inv $first_inst nand $second_inst]
      }
    }
  }
  if {$best eq ""} {
    error "quiet_reset: no free spares of kinds $kinds left for bit $bit"
  }
  foreach {kind inst} $best {
    take_spare $kind $inst
  }
  set gate [lindex $best end]
  set leaf ""
  set leaf_distance 1e30
  foreach net $leaves {
    foreach iterm [concat [net_loads $net] [net_driver $net]] {
      set reach [distance [iterm_place $iterm] [inst_centre $gate]]
      if {$reach < $leaf_distance} {
        set leaf_distance $reach
        set leaf $net
      }
    }
  }
  dict set plans $bit [dict create cells $best old $old_net leaf $leaf]
  puts [format "quiet_reset: bit %d takes %s, reset from %s, %.1f um of cell-to-cell distance" $bit \
    [join [lmap {kind inst} $best {string cat $kind " " [$inst getName]}] ", "] [$leaf getName] [ord::dbu_to_microns $best_cost]]
}

# Nets the change touches: old D nets, reset leaves, tie nets losing pins
# and the new nets. None may have wire on V4 or above.
set expected [dict create]
dict for {bit plan} $plans {
  dict set expected [[dict get $plan old] getName] 1
  dict set expected [[dict get $plan leaf] getName] 1
  foreach {kind inst} [dict get $plan cells] {
    dict set expected [[pin_net $inst A] getName] 1
  }
}
foreach name [dict keys $expected] {
  set count [upper_shapes [$block findNet $name]]
  if {$count > 0} {
    error "quiet_reset: net $name has $count shapes on V4 or above"
  }
}

# Rewire the spares

set cells [placement_snapshot]
set connections [connection_snapshot]
set length_before 0
foreach name [dict keys $expected] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr length_before [$wire getLength]
  }
}

proc rewire {inst connections} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

set used {}
dict for {bit plan} $plans {
  set register [dict get $registers $bit]
  set old_net [dict get $plan old]
  set leaf [dict get $plan leaf]
  set next_net [odb::dbNet_create $block quiet_reset_next_$bit]
  set spares [dict get $plan cells]
  if {[dict exists $spares inv]} {
    set low_net [odb::dbNet_create $block quiet_reset_low_$bit]
    rewire [dict get $spares inv] [list A $old_net Y $low_net]
    rewire [dict get $spares nand] [list A $low_net B $leaf Y $next_net]
  } else {
    rewire [dict get $spares and] [list A $old_net B $leaf Y $next_net]
  }
  [$register findITerm D] disconnect
  [$register findITerm D] connect $next_net
  foreach {kind inst} $spares {
    lappend used [$inst getName]
  }
}
puts "quiet_reset: rewired [join $used {, }]"

# Compare the change with the plan
set changes [layout_changes $cells $connections]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "quiet_reset: cells $kind: [dict get $changes $kind]"
  }
}
set touched [lsort [dict get $changes nets]]
dict for {bit plan} $plans {
  dict set expected quiet_reset_next_$bit 1
  if {[dict exists [dict get $plan cells] inv]} {
    dict set expected quiet_reset_low_$bit 1
  }
}
if {$touched ne [lsort [dict keys $expected]]} {
  error "quiet_reset: the nets touched, {$touched}, are not those planned, {[lsort [dict keys $expected]]}"
}
puts "quiet_reset: [llength $touched] nets touched: [join $touched {, }]"

# Route the touched nets with every other wire held. The scratch session
# reads the patched layout as DEF, and its wiring of the touched nets is
# spliced into the patched DEF.
destroy_net_wires $touched
write_def $build_dir/patched.def
set channel [open $build_dir/touched.nets w]
puts $channel [join $touched \n]
close $channel
set ::env(DEF_IN) $build_dir/patched.def
set ::env(DEF_OUT) $build_dir/held_route.def
set ::env(NETS_FILE) $build_dir/touched.nets
set ::env(BOTTOM_LAYER) M2
set ::env(TOP_LAYER) M4
puts "quiet_reset: routing the touched nets in a scratch session, log in $build_dir/held_route.log"
if {[catch {exec $::env(PNR_COMMAND) -exit $flow_dir/route_held.tcl > $build_dir/held_route.log 2>@1} message]} {
  puts [exec tail -20 $build_dir/held_route.log]
  error "quiet_reset: routing of the touched nets failed"
}
foreach line [split [exec grep "^route_held: " $build_dir/held_route.log] \n] {
  puts $line
}
puts [exec $::env(PYTHON) $flow_dir/splice_def.py splice $build_dir/patched.def $build_dir/held_route.def \
  $build_dir/touched.nets $build_dir/spliced.def]

# Draw the routed wires in the database
set entries [def_net_entries $build_dir/spliced.def $touched]
foreach name $touched {
  load_def_wire [$block findNet $name] [dict get $entries $name]
}
set faults [check_wiring]
if {$faults > 0} {
  error "quiet_reset: $faults wiring faults after the splice"
}
set length_after 0
foreach name $touched {
  incr length_after [[[$block findNet $name] getWire] getLength]
}

# Save the final layout. Its DEF must equal the spliced one, and differ
# from the start only in the touched nets.
write_stage final
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {[file_text $build_dir/final.def] ne [file_text $build_dir/spliced.def]} {
  error "quiet_reset: the final DEF differs from the spliced one"
}
puts [exec $::env(PYTHON) $flow_dir/splice_def.py compare $start_dir/final.def $build_dir/final.def $build_dir/touched.nets]
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.v"

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "wrote $build_dir/final.spef"
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set found [eco_violations]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/final.timing.rpt
set own_faults 0
foreach bit [dict keys $registers] {
  set pin [get_pins -of_objects [get_nets quiet_reset_next_$bit] -filter "direction == input"]
  report_checks -path_delay max -corner slow -to $pin >> $build_dir/final.timing.rpt
  report_checks -path_delay min -corner fast -to $pin >> $build_dir/final.timing.rpt
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  puts [format "quiet_reset: bit %d D setup %.1f ps at slow, hold %.1f ps at fast" $bit $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr own_faults
  }
}
report_stage final
report_corners final

# Report the change
set report [open $build_dir/changes.rpt w]
foreach name $used {
  puts $report "rewired $name"
}
foreach name $touched {
  puts $report "net $name"
}
close $report
set channel [open $build_dir/spares.txt w]
puts $channel [join $used \n]
close $channel

# Write the picture's window: the spares and registers with 5 um around them
set shown [concat [lmap name $used {$block findInst $name}] [dict values $registers]]
set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach inst $shown {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]] - 5.0)}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]] - 5.0)}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]] + 5.0)}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]] + 5.0)}]
}
set channel [open $build_dir/picture_window.txt w]
puts $channel [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
close $channel
puts [format "quiet_reset: %d spares rewired, 0 cells added, removed, moved or resized; %d nets touched and rerouted" \
  [llength $used] [llength $touched]]
puts [format "quiet_reset: touched nets' wire %.2f um before, %.2f um after, %.2f um added" \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after] [ord::dbu_to_microns [expr {$length_after - $length_before}]]]
report_violations start $before
report_violations final $found
puts "quiet_reset: run time [expr {[clock seconds] - $stage_start}] s"

# Stop on a failing ECO path, or on any violation beyond those of the start
if {$own_faults > 0} {
  error "quiet_reset: $own_faults rewired registers miss setup or hold"
}
if {[eco_failing $before]} {
  puts "quiet_reset: the start layout already fails timing; only what the ECO adds is judged"
}
foreach kind {setup hold slew capacitance} {
  if {[dict get $found $kind] > [dict get $before $kind]} {
    error "quiet_reset: the ECO adds $kind violations"
  }
}

# Re-extraction moves the worst slack of untouched paths by hundredths of
# a picosecond, so a worse negative slack counts from 1 ps on
foreach kind {setup_ps hold_ps} {
  if {[dict get $found $kind] < 0 && [dict get $found $kind] < [dict get $before $kind] - 1.0} {
    error [format "quiet_reset: the ECO takes the worst %s from %.2f to %.2f" $kind [dict get $before $kind] [dict get $found $kind]]
  }
}
puts "quiet_reset: PASS"
