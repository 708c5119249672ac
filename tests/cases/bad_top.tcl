# Spoiled copy of the top layout for the channels check

set platform_dir $::env(PLATFORM_DIR)

# Read the kit and partition views, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Move the north-east cluster 5 um east
set moved ""
set east -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_cluster"} {
    lassign [$inst getLocation] x y
    if {$y > [ord::microns_to_dbu 100] && $x > $east} {
      set east $x
      set moved $inst
    }
  }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
puts "spoiled: moved [$moved getName] 5 um east"

# Move the keep-out 40 um north, across the centre line, and make it the
# box that the buffer and the wire below are put into
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] == [ord::microns_to_dbu 30.0] && [$box dy] == [ord::microns_to_dbu 30.0]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    break
  }
}
if {$keepout eq ""} {
  error "spoiled: the layout has no keep-out blockage"
}
lassign $keepout kx0 ky0 kx1 ky1
set shift [ord::microns_to_dbu 40.0]
set ky0 [expr {$ky0 + $shift}]
set ky1 [expr {$ky1 + $shift}]
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
puts "spoiled: moved the keep-out 40 um north"

# Move one buffer into the keep-out
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$kx0 + [ord::microns_to_dbu 15.0]}] [expr {$ky0 + [ord::microns_to_dbu 5.0]}]
    puts "spoiled: moved [$inst getName] into the keep-out"
    break
  }
}

# Draw one M3 wire across the keep-out on a net of its own
set net [odb::dbNet_create $block spoiled_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {$kx0 + [ord::microns_to_dbu 5.0]}] [expr {$ky0 + [ord::microns_to_dbu 15.0]}]
$encoder addPoint [expr {$kx0 + [ord::microns_to_dbu 5.0]}] [expr {$ky0 + [ord::microns_to_dbu 20.0]}]
$encoder end
puts "spoiled: drew an M3 wire in the keep-out"

write_db $::env(BAD_DB)
puts "spoiled: wrote $::env(BAD_DB)"
