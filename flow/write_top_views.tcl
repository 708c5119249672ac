# Block views of the routed top

source [file join [file dirname [info script]] tse_top setup.tcl]
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# Load one corner only, the partitions by their views of that corner, so
# that the view keeps the corner's own clock-to-output
read_kit_lefs
read_kit_libs $corner
foreach {folder name} $partition_views {
  read_lef $folder/$name.lef
  read_liberty $folder/${name}_$corner.lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Time the tree and the extracted wires. The SDC is read without its driving
# cells, as for the partitions' views.
set ::env(TSE_NO_DRIVING_CELL) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $views_dir
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "views: wrote the $corner view of $design"
