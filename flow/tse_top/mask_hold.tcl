# Mask-hold ECO on the released top

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_steps.tcl
set start_dir $::env(START_DIR)
read_top_stage_corners $start_dir/final.odb $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [htree_nets] {
  set_net_routing -layers $tree_layers [get_nets [$net getName]]
}
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
set block [ord::get_db_block]
set before [eco_violations]
report_violations start $before

# Netlist queries

proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "mask_hold: [llength $found] registers named $prefix"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mask_hold: [$inst getName]/$pin is not connected"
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

proc driver_inst {net {masters *}} {
  set iterm [net_driver $net]
  if {$iterm eq "NULL"} {
    error "mask_hold: net [$net getName] has no cell driver"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match $masters $master]} {
    error "mask_hold: [$net getName] is driven by $master, not $masters"
  }
  return $inst
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a net up through buffers to the net that feeds them
proc source_net {net} {
  while {1} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

# The net and every buffered copy of it
proc net_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend copies [pin_net $inst Y]
      }
    }
  }
  return $copies
}

# The buffered net of an input port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "mask_hold: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# Ports and registers in the combinational fan-in of a net
proc cone_support {net {depth 10}} {
  set support {}
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend support [$bterm getName]
      }
      set iterm [net_driver $current]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend support [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $support]
}

proc require_support {what net expected} {
  set support [cone_support $net]
  if {$support ne [lsort $expected]} {
    error "mask_hold: $what ([$net getName]) depends on {$support}, not {[lsort $expected]}"
  }
  puts "mask_hold: $what is [$net getName]"
}

# Find, in the fan-in of a register's D input, the pin group that pairs a
# register's output (by default its own) with one other net, and return that net
proc partner_net {register depth {paired ""}} {
  if {$paired eq ""} {
    set paired $register
  }
  set own {}
  foreach copy [net_copies [pin_net $paired QN]] {
    lappend own [$copy getName]
  }
  set nets [list [pin_net $register D]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      set iterm [net_driver $net]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set inst [$iterm getInst]
      set groups [dict create]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set pin [[$input getMTerm] getName]
        dict lappend groups [string index $pin 0] [[$input getNet] getName]
        lappend next [$input getNet]
      }
      dict for {group names} $groups {
        set others [lsort -unique [lmap name $names {expr {$name in $own ? [continue] : $name}}]]
        if {[llength $others] == 1 && [llength $others] < [llength $names]} {
          return [[ord::get_db_block] findNet [lindex $others 0]]
        }
      }
    }
    set nets $next
  }
  error "mask_hold: no pin group in the fan-in of [$register getName] pairs [$paired getName] with another net"
}

# Find the nets the change joins. CONTROL bit 1 resets to 0, as MASK_HOLD
# does, so its next-state gate gives the write enable and reset terms.
set control_bit [find_register {u_apb.quiet_cycles_q[1]}]
set control_next [driver_inst [pin_net $control_bit D] AO32*]
set control_write [pin_net $control_next A1]
set apb_running [pin_net $control_next A3]
set control_keep [pin_net $control_next B2]
if {[source_net [pin_net $control_next A2]] ne [[$block findBTerm {apb_pwdata[1]}] getNet]} {
  error "mask_hold: CONTROL bit 1 is not loaded from apb_pwdata\[1\]"
}
foreach bit {2 3 4 5 6 7 8} {
  set other [driver_inst [pin_net [find_register "u_apb.quiet_cycles_q\[$bit\]"] D] AO32*]
  if {[source_net [pin_net $other A1]] ne [source_net $control_write]
      || [source_net [pin_net $other A3]] ne [source_net $apb_running]} {
    error "mask_hold: CONTROL bit $bit has another write enable or reset term"
  }
}
set preset_sync [find_register u_preset_pclk.hold2_q]
set preset_active [pin_net $preset_sync QN]
if {[pin_net [driver_inst [source_net $apb_running] INV*] A] ne $preset_active} {
  error "mask_hold: CONTROL's reset term is not the synchronized presetn"
}
puts "mask_hold: CONTROL write enable [$control_write getName], reset term [$apb_running getName]"
set write_bit [port_net {apb_pwdata[16]}]
set write_direction [port_net apb_pwrite]

# The read of CONTROL: the address decode pairs with each QUIET_CYCLES bit
# in the read data's next state, and the hold term pairs with the read
# data's own output
set read_bit [find_register {u_apb.prdata_q[16]}]
set read_next [pin_net $read_bit D]
set read_next_low [pin_net [driver_inst $read_next INV*] A]
set address_other [partner_net [find_register {u_apb.prdata_q[1]}] 3 $control_bit]
require_support "address other than CONTROL" $address_other \
  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "apb_paddr\[$bit\]"}]
set read_hold [source_net [partner_net $read_bit 3]]
set read_gate [driver_inst $read_hold NAND2*]
if {[pin_net $read_gate A] ne [source_net $apb_running]} {
  error "mask_hold: the read data's hold term is not gated by the synchronized presetn"
}
set read_idle [pin_net $read_gate B]
require_support "read data idle" $read_idle \
  [list apb_psel apb_penable [[find_register u_apb.pready_q] getName]]

# The mask shadow's clock enable: the landing update or the clk reset
set mask_gate [$block findInst u_config.u_mask_gate.u_icg]
set snapshot_gate [$block findInst u_config.u_snapshot_gate.u_icg]
set mask_enable [driver_inst [pin_net $mask_gate ENA] OR2*]
set capture [pin_net $snapshot_gate ENA]
if {[pin_net $mask_enable A] eq $capture} {
  set capture_pin A
} elseif {[pin_net $mask_enable B] eq $capture} {
  set capture_pin B
} else {
  error "mask_hold: the mask enable does not take the landing update"
}
puts "mask_hold: mask load [[pin_net $mask_gate ENA] getName] from capture [$capture getName]"

# Chain 23, from its scan output back to its scan input
proc chain_registers {out_port in_port} {
  set block [ord::get_db_block]
  set net [source_net [[$block findBTerm $out_port] getNet]]
  set chain {}
  while {1} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      error "mask_hold: chain $out_port passes [[$inst getMaster] getName] [$inst getName]"
    }
    set chain [linsert $chain 0 $inst]
    set net [source_net [pin_net $inst SI]]
  }
  if {[$net getName] ne [[[$block findBTerm $in_port] getNet] getName]} {
    error "mask_hold: chain $out_port does not start at $in_port"
  }
  return $chain
}
set chain [chain_registers {scan_out[23]} {scan_in[23]}]
puts "mask_hold: chain 23 holds [llength $chain] registers"

# Add the register and its gates

set cells [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental

proc add_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "mask_hold: cannot add $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set hold_low [add_net u_apb.mask_hold_n]
set hold_high [add_net eco_net_mask_hold]
set hold_next [add_net eco_net_mask_hold_next]
set read_other [add_net eco_net_mask_hold_read_other]
set read_hold_bit [add_net eco_net_mask_hold_read]
set read_next_new [add_net eco_net_prdata_16_next]
set capture_held [add_net eco_net_capture_held]

set register [add_cell u_apb.mask_hold_q [[$control_bit getMaster] getName] [list \
  CLK [pin_net $control_bit CLK] SE [pin_net $control_bit SE] D $hold_next QN $hold_low]]
set added [list $register \
  [add_cell eco_mask_hold_high INVx1_ASAP7_75t_R [list A $hold_low Y $hold_high]] \
  [add_cell eco_mask_hold_next AO32x1_ASAP7_75t_R [list A1 $control_write A2 $write_bit A3 $apb_running \
    B1 $hold_high B2 $control_keep Y $hold_next]] \
  [add_cell eco_mask_hold_read_other OR4x1_ASAP7_75t_R [list A $address_other B $read_idle \
    C $write_direction D $preset_active Y $read_other]] \
  [add_cell eco_mask_hold_read NOR2x1_ASAP7_75t_R [list A $read_other B $hold_low Y $read_hold_bit]] \
  [add_cell eco_prdata_16_next OR2x2_ASAP7_75t_R [list A $read_next B $read_hold_bit Y $read_next_new]] \
  [add_cell eco_capture_held AND2x2_ASAP7_75t_R [list A $capture B $hold_low Y $capture_held]]]

# Take the read data and the mask enable from the new gates
[$read_bit findITerm D] disconnect
[$read_bit findITerm D] connect $read_next_new
[$mask_enable findITerm $capture_pin] disconnect
[$mask_enable findITerm $capture_pin] connect $capture_held

# Read constraints on the new cells that a test of the repair adds
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
  puts "mask_hold: read $::env(EXTRA_SDC)"
}

# Stitch the register into chain 23 ahead of the nearest chain register
set anchor [$control_bit getLocation]
set nearest ""
set best 1e30
foreach inst $chain {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  if {$distance < $best && [pin_net $inst CLK] eq [pin_net $control_bit CLK]} {
    set best $distance
    set nearest $inst
  }
}
if {$nearest eq ""} {
  error "mask_hold: no chain 23 register on CONTROL's clock leaf"
}
set shift_in [pin_net $nearest SI]
[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect $hold_low
[$register findITerm SI] connect $shift_in
puts "mask_hold: stitched ahead of [$nearest getName], chain 23 now [expr {[llength $chain] + 1}] registers"

# Place the new cells in free sites beside the cells they join. Only the
# fillers around those places are taken out, and every released cell is
# locked while the new ones are legalized.
proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc clear_fillers_around {inst radius} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $radius]
  set removed 0
  foreach other [$block getInsts] {
    if {![is_filler $other]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach \
        && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
      odb::dbInst_destroy $other
      incr removed
    }
  }
  return $removed
}

set places [dict create \
  u_apb.mask_hold_q $control_bit eco_mask_hold_high $control_bit eco_mask_hold_next $control_bit \
  eco_mask_hold_read_other $read_bit eco_mask_hold_read $read_bit eco_prdata_16_next $read_bit \
  eco_capture_held $mask_enable]
set fillers_removed 0
foreach anchor_inst [lsort -unique [dict values $places]] {
  incr fillers_removed [clear_fillers_around $anchor_inst 3.0]
}
dict for {name anchor_inst} $places {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation {*}[$anchor_inst getLocation]
  $inst setPlacementStatus PLACED
}
puts "mask_hold: $fillers_removed fillers taken out around the new cells"

proc legalize_new_cells {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([dict exists $cells [$inst getName]] || [is_filler $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  release_cells $held
  check_placement
}
legalize_new_cells $cells

# Route the changed nets, fill the rows again and time the extracted layout
proc route_changes {cells connections} {
  global build_dir top_routing_layer filler_cells platform_dir
  set changes [layout_changes $cells $connections]
  set rerouted [destroy_net_wires [dict get $changes nets]]
  global_route -end_incremental
  route_touched_nets $build_dir/mask_hold.drc.rpt $top_routing_layer
  filler_placement $filler_cells
  global_connect
  check_placement
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
  return $rerouted
}
set rerouted [route_changes $cells $connections]
set found [eco_violations]
report_violations routed $found

# Repair only what the change broke. The released layout has no failing
# end, so each failing hold end is one that the change made, and it gets a
# delay cell of its own in each round. Resizing is left out, because it
# would change released cells. Setup, slew or load misses stop the stage.
set round 0
while {[eco_failing $found] && $round < 3} {
  incr round
  if {[dict get $found setup] + [dict get $found slew] + [dict get $found capacitance] > 0} {
    break
  }
  report_checks -path_delay min -corner fast -group_path_count 10
  global_route -start_incremental
  free_delay_cells
  set buffered [buffer_hold_leftovers HB4xp67_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] ne "PLACED" && ![is_filler $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
  set delay_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && ![is_filler $inst]} {
      lappend delay_cells $inst
    }
  }
  foreach inst $delay_cells {
    clear_fillers_around $inst 3.0
  }
  legalize_new_cells $cells
  incr rerouted [route_changes $cells $connections]
  set found [eco_violations]
  report_violations "repair round $round" $found
}

# Save the final layout, its netlist and extraction
write_stage final
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.v"
puts "wrote $build_dir/final.spef"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/final.timing.rpt
report_checks -path_delay min -corner fast -through [get_pins u_apb.mask_hold_q/QN] >> $build_dir/final.timing.rpt
report_checks -path_delay max -corner slow -through [get_pins u_apb.mask_hold_q/QN] >> $build_dir/final.timing.rpt
report_stage final
report_corners final
report_tree_figures final [top_tap_pins] [top_tap_views]
report_hold_cells final

# Report every change against the released layout. Fillers are counted
# apart, because the rows around the new cells are filled again.
set changes [layout_changes $cells $connections]
set report [open $build_dir/changes.rpt w]
foreach kind {added removed resized moved} {
  set real {}
  set fill 0
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? [lindex [dict get $cells $name] 0] : [[$inst getMaster] getName]}]
    if {[string match FILLER* $master]} {
      incr fill
    } else {
      lappend real $name
      puts $report "$kind $name $master"
    }
  }
  dict set counts $kind [llength $real]
  dict set counts fill_$kind $fill
}
foreach name [lsort [dict get $changes nets]] {
  puts $report "net $name"
}
close $report
puts [format "mask_hold: %d cells added, %d removed, %d resized, %d moved; fillers %d out and %d in; %d nets touched, %d wires redrawn" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [dict get $counts fill_removed] [dict get $counts fill_added] [llength [dict get $changes nets]] $rerouted]
puts "mask_hold: every change listed in $build_dir/changes.rpt"
report_violations "released layout" $before
report_violations final $found
foreach corner {slow fast} {
  set spread [arrival_spread [tap_arrivals [top_tap_pins] $corner]]
  if {$spread > $tap_spread_limit} {
    error "mask_hold: the taps spread over [format %.1f $spread] ps in the $corner corner"
  }
}
if {[eco_failing $found]} {
  error "mask_hold: violations remain"
}
if {[dict get $counts moved] + [dict get $counts removed] + [dict get $counts resized] > 0} {
  error "mask_hold: released cells were moved, removed or resized"
}
puts "mask_hold: PASS"
