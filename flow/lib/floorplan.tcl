# Floorplan helpers

# Sum the standard cells of the netlist, and what the scan twins will add
proc netlist_cell_area {} {
  set area 0.0
  set scan_growth 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
      set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
  }
  return [list $area $scan_growth]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Collect the block instances whose master matches a pattern
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread ports evenly and in order over a stretch of an edge, west to east
# or south to north. Each pin goes to the nearest free track of its layer.
proc place_ports_in_order {ports edge begin end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set step [expr {($end - $begin) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0.0] }
      top { set location [list $along $die_height] }
      left { set location [list 0.0 $along] }
      right { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Put the well taps along the rows, clear of the macros' halo
proc insert_taps {} {
  global macro_halo
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Supply nets of every cell and macro
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: rails on M1 and M2, straps and supply pins on M5, and the
# SRAMs' M4 supply bars joined to the M5 straps that cross them
proc partition_grid {} {
  connect_supplies
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
  pdngen
}
