# Constraints of one mode, written out

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
set mode $::env(TSE_MODE)
set out_sdc $::env(OUT_SDC)

# Load the routed level at both corners, the top with its partitions' views
read_kit_lefs
if {[info exists partition_views]} {
  foreach {folder name} $partition_views {
    read_lef $folder/$name.lef
  }
}
define_corners slow fast
foreach corner {SS FF} scene {slow fast} {
  read_kit_libs $corner $scene
  if {[info exists partition_views]} {
    foreach {folder name} $partition_views {
      read_liberty -corner $scene $folder/${name}_$corner.lib
    }
  }
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Read the level's constraints after the tree, so that each port budget
# takes its reference register from the routed clock arrivals
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the mode as plain SDC
file mkdir [file dirname $out_sdc]
write_sdc -no_timestamp $out_sdc
puts "sdc: wrote $out_sdc for $design in mode $mode"
