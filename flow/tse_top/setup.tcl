# Top level settings

set design tse_top
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/htree.tcl

# Partition views
set partition_views [list $::env(CLUSTER_VIEWS) tse_cluster $::env(HUB_VIEWS) tse_hub]

# Routing
set signal_layers M2-M7
set top_routing_layer M7
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan: three clk chains and one pclk chain of the top's own flops
set scan_enable_port scan_en
set scan_keep_off {u_rst_clk.* u_rst_pclk.* u_preset_clk.* u_preset_pclk.*}
set scan_max_length 1200
set scan_chains [list \
  [list clk {scan_in[20] scan_in[21] scan_in[22]} {scan_out[20] scan_out[21] scan_out[22]}] \
  [list pclk {scan_in[23]} {scan_out[23]}]]

# Placement
set place_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_R

# A port buffer must stand in the rows beside its pin. The mesh edges have
# three rows between the die edge and the clusters, the west edge the rows
# of the middle band.
set port_buffer_distance 6.0
set pin_access_strip 0.3

# Clock H-tree and local trees. The H-tree is routed on M6 and M7 alone, and
# the local trees under its taps on M4 and M5 with the signals.
set tree_layers M6-M7
set clock_layers M4-M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set tap_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set local_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_skew 60
set tap_spread_limit 20.0
set hold_margin 6

# Read the kit, the partition views and the top's netlist
proc read_top_stage {netlist_or_odb sdc {corner SS}} {
  global partition_views design
  read_kit_lefs
  foreach {folder name} $partition_views {
    read_lef $folder/$name.lef
  }
  read_kit_libs $corner
  foreach {folder name} $partition_views {
    read_liberty $folder/${name}_$corner.lib
  }
  if {[string match *.odb $netlist_or_odb]} {
    read_db $netlist_or_odb
  } else {
    read_verilog $netlist_or_odb
    link_design $design
  }
  read_sdc $sdc
  skip_setup_repair_from
  set_kit_rc
  set_kit_dont_use
}

# Read a saved stage with the slow and the fast corner, each partition with
# its own view of that corner
proc read_top_stage_corners {odb sdc} {
  global partition_views
  read_kit_lefs
  foreach {folder name} $partition_views {
    read_lef $folder/$name.lef
  }
  define_corners slow fast
  foreach corner {SS FF} scene {slow fast} {
    read_kit_libs $corner $scene
    foreach {folder name} $partition_views {
      read_liberty -corner $scene $folder/${name}_$corner.lib
    }
  }
  read_db $odb
  read_sdc $sdc
  skip_setup_repair_from
  set_kit_rc
  set_kit_dont_use
}

# Tap pins of the H-tree: each partition's clock pin, and the output of the
# tap buffer under which a local tree hangs
proc top_tap_pins {} {
  set taps [dict create]
  foreach name {cluster0 cluster1 cluster2 cluster3 hub} {
    dict set taps $name u_$name/clk
  }
  foreach name {stations0 stations1 stations2 stations3 registers} {
    dict set taps $name htree_tap_$name/Y
  }
  return $taps
}

# Timing views of the partition behind each partition tap, without the corner
proc top_tap_views {} {
  global partition_views
  set views [dict create]
  foreach name {cluster0 cluster1 cluster2 cluster3} {
    dict set views $name [lindex $partition_views 0]/tse_cluster
  }
  dict set views hub [lindex $partition_views 2]/tse_hub
  return $views
}

# Nets of the H-tree itself, from the port down to the partitions' pins and
# the tap buffers of the local trees
proc htree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match htree_* $name] && ![string match htree_tap_stations* $name] \
        && ![string match htree_tap_registers* $name]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# Report the hold buffers' share of the cell area, and keep it beside a
# stage's figures. Hold repair names every cell that it adds hold*.
proc report_hold_cells {stage} {
  global build_dir
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr count
    }
  }
  set cell_area [dict get [cell_figures] cell_area]
  set out [open $build_dir/$stage.figures a]
  foreach line [list "hold_cells $count" [format "hold_cell_area_um2 %.1f" $area] \
      [format "hold_cell_share_pct %.2f" [expr {100.0 * $area / $cell_area}]]] {
    puts "figure: $line"
    puts $out $line
  }
  close $out
}

# Lay full-width rows between two heights on the core's row grid, with a
# tap at each end and every 25 um. Rows and taps already there are replaced.
proc add_edge_rows {bottom top} {
  global row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
  set tap_width [$tap_master getWidth]
  set pitch [ord::microns_to_dbu $row_height]
  set first [expr {int(ceil(([ord::microns_to_dbu $bottom] - [$core yMin]) / double($pitch) - 1e-6))}]
  set last [expr {int(floor(([ord::microns_to_dbu $top] - [$core yMin]) / double($pitch) + 1e-6)) - 1}]
  set count 0
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $pitch}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        odb::dbRow_destroy $row
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [lindex [$inst getLocation] 1] == $y} {
        odb::dbInst_destroy $inst
      }
    }
    set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    set sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
    odb::dbRow_create $block EDGE_ROW_$index $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
    set row_end [expr {[$core xMin] + $sites * $site_width}]
    set spacing [ord::microns_to_dbu 25.0]
    set positions [list [$core xMin] [expr {$row_end - $tap_width}]]
    for {set x [expr {[$core xMin] + ($index % 2 == 0 ? $spacing : $spacing / 2)}]} {$x < $row_end - $spacing / 2} {incr x $spacing} {
      lappend positions [expr {$x - $x % $site_width}]
    }
    foreach x $positions {
      set tap [odb::dbInst_create $block $tap_master EDGE_TAP_${index}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
    incr count
  }
  return $count
}

# Settings of a speed grade, over those above
if {[info exists ::env(TSE_GRADE)]} {
  source $flow_dir/$design/grade_$::env(TSE_GRADE).tcl
}

# Spare cells of a grade's base, over its settings
if {[info exists ::env(TSE_SPARE)]} {
  source $flow_dir/lib/spare.tcl
  source $flow_dir/$design/spare_$::env(TSE_GRADE).tcl
}

# Low-power revision of a grade, over its spare base's settings
if {[info exists ::env(TSE_LP)] && $::env(TSE_LP) ne ""} {
  source $flow_dir/$design/lp_$::env(TSE_GRADE).tcl
}

# Row-slot derivative of the low-power revision, over its settings
if {[info exists ::env(TSE_ROW)] && $::env(TSE_ROW) ne ""} {
  source $flow_dir/$design/row.tcl
}

# Trial settings over the low-power revision's
if {[info exists ::env(TSE_LP_TRIAL)] && $::env(TSE_LP_TRIAL) ne ""} {
  source $flow_dir/$design/lp_trial_$::env(TSE_LP_TRIAL).tcl
}
