# Block views of a placed partition

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
set corner $::env(CORNER)

# Time the placed partition at one corner only, so that the view keeps that
# corner's clock-to-output. The SDC is read without its driving cells.
read_kit_lefs
read_kit_libs $corner
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build_dir/$stage.odb
set ::env(TSE_NO_DRIVING_CELL) 1

# A routed partition is timed with its tree and its extracted wires
if {$stage in {route final}} {
  read_spef $build_dir/$stage.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set views_dir $build_dir/route_views
} else {
  read_sdc $::env(SDC_FILE)
  set_kit_rc
  estimate_parasitics -placement
  set views_dir $build_dir/views
}

file mkdir $views_dir
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "views: wrote the $corner view of $design"
