# Port buffer moved away from its pin

set platform_dir $::env(PLATFORM_DIR)
set port $::env(PORT)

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
set south [ord::microns_to_dbu $::env(SOUTH_UM)]

# Find the cells on the port's net, leaving out the partitions
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "spoiled: the layout has no port $port"
}
set buffers {}
foreach iterm [[$bterm getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend buffers [$iterm getInst]
  }
}
if {[llength $buffers] != 1} {
  error "spoiled: $port drives [llength $buffers] cells, not one buffer"
}

# Move the buffer south, keeping it on the die
set buffer [lindex $buffers 0]
lassign [$buffer getLocation] x y
set y_new [expr {$y - $south}]
if {$y_new < [[$block getDieArea] yMin]} {
  error "spoiled: [$buffer getName] would leave the die"
}
$buffer setPlacementStatus PLACED
$buffer setLocation $x $y_new
puts "spoiled: moved [$buffer getName] ([[$buffer getMaster] getName]) of $port $::env(SOUTH_UM) um south"

write_def $::env(BAD_DEF)
puts "spoiled: wrote $::env(BAD_DEF)"
