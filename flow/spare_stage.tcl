# Spare stage, after global placement and legalization

set excluded [spare_excluded_boxes $macro_halo $spare_edge_band]

# Find the cone to keep clear of
set cone [dict create]
if {[llength $spare_cone] > 0} {
  set registers [get_cells $spare_cone -filter "is_sequential == true"]
  set data_pins [get_pins -of_objects $registers -filter "direction == input"]
  estimate_parasitics -placement
  foreach cell [concat [get_cells -of_objects $data_pins] [get_fanin -to $data_pins -only_cells -flat -levels $spare_cone_levels]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slack_max] < $spare_cone_slack} {
        dict set cone [get_full_name $cell] 1
      }
    }
  }
  puts "spare: [dict size $cone] cells within $spare_cone_levels levels of $spare_cone and under $spare_cone_slack ps of slack kept clear"
}

# Score the core and pick the places
set bins [spare_bins $spare_bin $excluded $cone]
set clear_bins [llength $bins]
set bins [lmap entry $bins {expr {[lindex $entry 4] > $spare_cone_share ? [continue] : $entry}}]
puts "spare: [llength $bins] of $clear_bins bins clear of the excluded areas lie off the cone"

if {[info exists spare_apb_groups]} {
  # Top: near the APB block first, then along the station strips
  set apb_cells [lmap inst [[ord::get_db_block] getInsts] {expr {[string match u_apb.* [$inst getName]] ? $inst : [continue]}}]
  set apb_box [box_um [[lindex $apb_cells 0] getBBox]]
  foreach inst $apb_cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign $apb_box ax0 ay0 ax1 ay1
    set apb_box [list [expr {min($x0, $ax0)}] [expr {min($y0, $ay0)}] [expr {max($x1, $ax1)}] [expr {max($y1, $ay1)}]]
  }
  puts [format "spare: APB block %d cells within %.1f %.1f %.1f %.1f" [llength $apb_cells] {*}$apb_box]
  set hub [lindex [macros_of tse_hub] 0]
  lassign [box_um [$hub getBBox]] hub_x0 hub_y0 hub_x1 hub_y1
  lassign [box_um [[ord::get_db_block] getCoreArea]] core_x0 band_y0 core_x1 band_y1
  foreach cluster [macros_of tse_cluster] {
    lassign [box_um [$cluster getBBox]] x0 y0 x1 y1
    if {$y1 <= $hub_y0} {
      set band_y0 [expr {max($band_y0, $y1)}]
    } elseif {$y0 >= $hub_y1} {
      set band_y1 [expr {min($band_y1, $y0)}]
    }
  }
  set near_apb {}
  set strips {}
  foreach entry $bins {
    lassign $entry x y
    if {$y < $band_y0 || $y > $band_y1} {
      continue
    }
    lassign [grow_box $apb_box $spare_apb_reach] ax0 ay0 ax1 ay1
    if {$x < $hub_x0 && $x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} {
      lappend near_apb $entry
    } elseif {$x > $hub_x0 && $x < $hub_x1} {
      lappend strips $entry
    }
  }
  set points [pick_spare_bins $near_apb $spare_apb_groups [expr {2.0 * $spare_bin}]]
  if {[llength $points] < $spare_apb_groups} {
    error "spare: only [llength $points] places within $spare_apb_reach um of the APB block"
  }
  set points [pick_spare_bins $strips $spare_groups $spare_spacing $points]
} else {
  set points [pick_spare_bins $bins $spare_groups $spare_spacing]
}
if {[llength $points] < $spare_groups} {
  error "spare: only [llength $points] places for $spare_groups groups"
}

# Insert the groups
set cells [add_spare_groups $points 0 $spare_flop_groups $excluded $spare_spacing]
puts "spare: $cells cells in $spare_groups groups"
