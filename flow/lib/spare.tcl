# Spare cells

# Cells of one spare group, by name and master. The tie cell comes last and
# ties every input of the others.
set spare_group_cells {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Boxes no spare may touch: port flop regions, blockages, macros with their
# halo, and bands along every core edge that holds signal pins, where the
# port buffers and port registers sit
proc spare_excluded_boxes {macro_margin edge_band} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [box_um $box]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [box_um [$blockage getBBox]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [grow_box [box_um [$inst getBBox]] $macro_margin]
    }
  }
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set edges {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set distances [dict create left [expr {$x0 - $core_x0}] right [expr {$core_x1 - $x1}] \
      bottom [expr {$y0 - $core_y0}] top [expr {$core_y1 - $y1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$nearest ni $edges} {
      lappend edges $nearest
    }
  }
  foreach edge $edges {
    switch $edge {
      left { lappend boxes [list $core_x0 $core_y0 [expr {$core_x0 + $edge_band}] $core_y1] }
      right { lappend boxes [list [expr {$core_x1 - $edge_band}] $core_y0 $core_x1 $core_y1] }
      bottom { lappend boxes [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $edge_band}]] }
      top { lappend boxes [list $core_x0 [expr {$core_y1 - $edge_band}] $core_x1 $core_y1] }
    }
  }
  return $boxes
}

# Score square bins of the core by the logic and registers placed in them.
# Returns a list of {x y cell_share flops cone_share} for every bin clear of
# the excluded boxes.
proc spare_bins {bin excluded cone} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set columns [expr {int(($core_x1 - $core_x0) / $bin)}]
  set rows [expr {int(($core_y1 - $core_y0) / $bin)}]
  array set area {}
  array set flops {}
  array set cone_cells {}
  array set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAP* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(([ord::dbu_to_microns $x] - $core_x0) / $bin)}]
    set row [expr {int(([ord::dbu_to_microns $y] - $core_y0) / $bin)}]
    set key $column,$row
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area($key) [expr {[info exists area($key)] ? $area($key) + $size : $size}]
    incr cells($key)
    if {[$master isSequential]} {
      incr flops($key)
    }
    if {[dict exists $cone [$inst getName]]} {
      incr cone_cells($key)
    }
  }
  set bins {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set box [list [expr {$core_x0 + $column * $bin}] [expr {$core_y0 + $row * $bin}] \
        [expr {$core_x0 + ($column + 1) * $bin}] [expr {$core_y0 + ($row + 1) * $bin}]]
      set clear 1
      foreach other $excluded {
        if {[boxes_overlap $box $other]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set key $column,$row
      set share [expr {[info exists area($key)] ? $area($key) / ($bin * $bin) : 0.0}]
      lappend bins [list [expr {$core_x0 + ($column + 0.5) * $bin}] [expr {$core_y0 + ($row + 0.5) * $bin}] $share \
        [expr {[info exists flops($key)] ? $flops($key) : 0}] \
        [expr {[info exists cone_cells($key)] ? double($cone_cells($key)) / $cells($key) : 0.0}]]
    }
  }
  return $bins
}

# Pick the densest bins, each at least the given distance from those
# already picked. Registers count twice the logic's share.
proc pick_spare_bins {bins count spacing {picked {}}} {
  set scored [lmap entry $bins {
    lassign $entry x y share flops
    list $x $y [expr {$share * (1.0 + min($flops, 8) / 8.0)}]
  }]
  foreach entry [lsort -real -decreasing -index 2 $scored] {
    if {[llength $picked] >= $count} {
      break
    }
    lassign $entry x y
    set near 0
    foreach other $picked {
      if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend picked [list $x $y]
    }
  }
  return $picked
}

# Free stretches of the rows within a window, as {row_y x0 x1 orient} in
# database units, on the row's site grid
proc free_row_stretches {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x0 [expr {[$box xMin] + (max($x0, [$box xMin]) - [$box xMin] + $site - 1) / $site * $site}]
    set row_x1 [expr {[$box xMin] + (min($x1, [$box xMax]) - [$box xMin]) / $site * $site}]
    lappend stretches [list [$box yMin] $row_x0 $row_x1 [$row getOrient] $site]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set free {}
  foreach stretch $stretches {
    lassign $stretch row_y row_x0 row_x1 orient site
    set cuts {}
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $row_y && $by1 > $row_y} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set cursor $row_x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $cursor} {
        lappend free [list $row_y $cursor [expr {min($cx0, $row_x1)}] $orient $site]
      }
      set cursor [expr {max($cursor, $row_x0 + max(0, $cx1 - $row_x0 + $site - 1) / $site * $site)}]
    }
    if {$cursor < $row_x1} {
      lappend free [list $row_y $cursor $row_x1 $orient $site]
    }
  }
  return $free
}

# Make one group at a point: every input on the group's tie cell, outputs
# open, each cell on the free sites nearest the point, so that no placed
# cell moves. The gates are dont_touch; the flop stays free, because the
# tree builder stops at a dont_touch flop.
proc add_spare_group {index x y with_flop excluded reach} {
  global spare_group_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [odb::dbNet_create $block spare_g${index}_tie_lo]
  set centre_x [ord::microns_to_dbu $x]
  set centre_y [ord::microns_to_dbu $y]
  set window [ord::microns_to_dbu $reach]
  set free [free_row_stretches [expr {$centre_x - $window}] [expr {$centre_y - $window}] \
    [expr {$centre_x + $window}] [expr {$centre_y + $window}]]
  set cells {}
  foreach {kind master_name} $spare_group_cells {
    if {$kind eq "dff" && !$with_flop} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_g${index}_$kind]
    lappend cells $inst

    # Take the nearest free stretch that holds the cell clear of the excluded areas
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    set best_distance {}
    set best_index -1
    set stretch_index 0
    foreach stretch $free {
      lassign $stretch row_y x0 x1 orient site
      set cell_x [expr {min(max($x0, $centre_x - $width / 2), $x1 - $width)}]
      set cell_x [expr {$x0 + max(0, $cell_x - $x0) / $site * $site}]
      if {$cell_x + $width <= $x1} {
        set box [list [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $row_y] \
          [ord::dbu_to_microns [expr {$cell_x + $width}]] [ord::dbu_to_microns [expr {$row_y + $height}]]]
        set clear 1
        foreach other $excluded {
          if {[boxes_overlap $box $other]} {
            set clear 0
            break
          }
        }
        set distance [expr {abs($cell_x + $width / 2 - $centre_x) + abs($row_y + $height / 2 - $centre_y)}]
        if {$clear && ($best_distance eq "" || $distance < $best_distance)} {
          set best [list $cell_x $row_y $orient]
          set best_distance $distance
          set best_index $stretch_index
        }
      }
      incr stretch_index
    }
    if {$best_index < 0} {
      error "spare: no free site for spare_g${index}_$kind within $reach um of $x $y"
    }
    lassign $best cell_x row_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED

    # Split the stretch around the cell
    lassign [lindex $free $best_index] row_y x0 x1 orient site
    set pieces {}
    if {$cell_x > $x0} {
      lappend pieces [list $row_y $x0 $cell_x $orient $site]
    }
    if {$cell_x + $width < $x1} {
      lappend pieces [list $row_y [expr {$cell_x + $width}] $x1 $orient $site]
    }
    set free [lreplace $free $best_index $best_index {*}$pieces]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || ([$mterm getIoType] eq "OUTPUT" && [string match TIELO* $master_name])} {
        $iterm connect $net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Place the groups at the given points
proc add_spare_groups {points first flops_in excluded reach} {
  set cells 0
  set index $first
  foreach point $points {
    lassign $point x y
    set with_flop [expr {$flops_in < 0 || $index - $first < $flops_in}]
    incr cells [add_spare_group $index $x $y $with_flop $excluded $reach]
    puts [format "spare: group %d at %.1f %.1f%s" $index $x $y [expr {$with_flop ? "" : ", no flop"}]]
    incr index
  }
  return $cells
}

# Count the spares of a stage against what the settings ask for. Stages
# before the spare stage hold none.
proc check_spare_count {stage} {
  global spare_cells_expected
  set count [llength [spare_insts]]
  set expected [expr {$stage in {synth floorplan} ? 0 : $spare_cells_expected}]
  puts "spare: $count spare_ cells after $stage, $expected expected"
  if {$count != $expected} {
    error "spare: $count spare_ cells after $stage, $expected expected"
  }
}
