# Spoiled copy of a routed partition for the shares check

set platform_dir $::env(PLATFORM_DIR)
set mode $::env(MODE)

# Read the kit views, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend logic_cells $inst
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

if {$mode eq "slvt"} {
  # Swap two cells in five for their SLVT twins
  set swapped 0
  set index 0
  foreach inst $logic_cells {
    incr index
    if {$index % 5 >= 2} {
      continue
    }
    set twin [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL" && $twin ne [[$inst getMaster] getName]} {
      $inst swapMaster $twin_master
      incr swapped
    }
  }
  puts "spoiled: swapped $swapped of [llength $logic_cells] cells for SLVT twins"
} elseif {$mode eq "hold"} {
  # Add delay cells under the hold repair's names, a tenth of the cell area
  set delay [$db findMaster HB1xp67_ASAP7_75t_R]
  set delay_area [expr {[ord::dbu_to_microns [$delay getWidth]] * [ord::dbu_to_microns [$delay getHeight]]}]
  set count [expr {int(ceil(0.10 * $cell_area / $delay_area))}]
  set core [$block getCoreArea]
  for {set number 0} {$number < $count} {incr number} {
    set inst [odb::dbInst_create $block $delay hold[expr {900000 + $number}]]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "spoiled: added $count delay cells named hold<N>"
} else {
  error "unknown MODE $mode"
}

write_db $::env(BAD_DB)
puts "spoiled: wrote $::env(BAD_DB)"
