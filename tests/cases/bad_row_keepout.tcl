# Row-slot top with the keep-out moved south

set platform_dir $::env(PLATFORM_DIR)
set keepout_y [expr {double($::env(KEEPOUT_Y))}]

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

# Find the keep-out's placement blockage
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
set shift [expr {[ord::microns_to_dbu $keepout_y] - $ky0}]

# Move the blockage and every obstruction drawn over the keep-out
odb::dbBlockage_create $block $kx0 [expr {$ky0 + $shift}] $kx1 [expr {$ky1 + $shift}]
set moved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $keepout} {
    continue
  }
  set layer [$box getTechLayer]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $kx0 [expr {$ky0 + $shift}] $kx1 [expr {$ky1 + $shift}]
  lappend moved [$layer getName]
}
if {[llength $moved] != 7} {
  error "spoiled: found obstructions on [lsort $moved] over the keep-out, expected M1 to M7"
}
puts [format "spoiled: moved the keep-out and its obstructions on %s from y %.3f to %.3f um" \
  [join [lsort $moved] ,] [ord::dbu_to_microns $ky0] $keepout_y]

write_db $::env(BAD_DB)
puts "spoiled: wrote $::env(BAD_DB)"
