# Hold-buffer, SLVT and utilization shares of a routed partition

set platform_dir $::env(PLATFORM_DIR)
set layout_db $::env(LAYOUT_DB)
set hold_limit_pct 8.0
set slvt_limit_pct 32.0
set utilization_tolerance_pct 1.0
set utilization_target_pct [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : ""}]

# Read the kit views, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}
puts "shares: reading $layout_db"
read_db $layout_db
set block [ord::get_db_block]
puts "shares: design [$block getName]"

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sort every instance into cells, macros, taps and physical-only cells.
# Hold repair names the buffers it inserts hold<N>, and the delay cells (HB)
# appear only where it inserted them or resized a port buffer into one.
set cells 0
set slvt 0
set lvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set hold_inserted 0
set hold_inserted_area 0.0
set hold_resized 0
set hold_resized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr lvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_inserted
    set hold_inserted_area [expr {$hold_inserted_area + $area}]
  } elseif {[string match HB* $name]} {
    incr hold_resized
    set hold_resized_area [expr {$hold_resized_area + $area}]
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $core_area <= 0.0} {
  puts "shares: FAIL no standard cells or no core in $layout_db"
  exit 1
}

set failures 0
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "shares: PASS $text"
  } else {
    puts "shares: FAIL $text"
    incr failures
  }
}

# Report the counts behind each share
puts [format "shares: %d cells, %.1f um2; macros %.1f um2; taps %.1f um2; core %.1f um2" \
  $cells $cell_area $macro_area $tap_area $core_area]
puts [format "shares: hold repair inserted %d cells (%.1f um2) and resized %d port buffers into delay cells (%.1f um2)" \
  $hold_inserted $hold_inserted_area $hold_resized $hold_resized_area]

# Judge the hold, SLVT and utilization shares
set hold_pct [expr {100.0 * ($hold_inserted_area + $hold_resized_area) / $cell_area}]
judge [expr {$hold_pct < $hold_limit_pct}] [format "hold cells %.2f%% of cell area (limit under %.0f%%)" $hold_pct $hold_limit_pct]

set slvt_pct [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_pct <= $slvt_limit_pct}] [format "SLVT %d cells, %.2f%% of cells (limit %.0f%%)" $slvt $slvt_pct $slvt_limit_pct]

puts [format "shares: LVT %d cells, %.2f%% of cells" $lvt [expr {100.0 * $lvt / $cells}]]

set utilization_pct [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
if {$utilization_target_pct eq ""} {
  puts [format "shares: utilization %.2f%% (no target at this level)" $utilization_pct]
} else {
  judge [expr {abs($utilization_pct - $utilization_target_pct) <= $utilization_tolerance_pct}] \
    [format "utilization %.2f%% against %.0f%% (within %.0f point)" $utilization_pct $utilization_target_pct $utilization_tolerance_pct]
}

if {$failures} {
  puts "shares: FAIL, $failures of the limits"
  exit 1
}
puts "shares: PASS"
