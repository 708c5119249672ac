# Row-slot top with a mirrored cluster moved onto the track grid

set platform_dir $::env(PLATFORM_DIR)
set name $::env(INSTANCE)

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

# Move the cluster half an M5 pitch west, which puts its origin on the
# 0.048 um grid
set inst [$block findInst $name]
if {$inst eq "NULL" || [$inst getOrient] ne "MY"} {
  error "spoiled: $name is not a mirrored cluster of the layout"
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [ord::microns_to_dbu 0.024]}] $y
$inst setPlacementStatus $status
puts [format "spoiled: moved %s from x %.3f to %.3f um" $name [ord::dbu_to_microns $x] \
  [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]

write_db $::env(BAD_DB)
puts "spoiled: wrote $::env(BAD_DB)"
