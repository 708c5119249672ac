# Block views of a placed partition

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
set corner $::env(CORNER)

# Time the placed partition at one corner only, so that the view keeps that
# corner's clock-to-output. The SDC is read without its driving cells.
read_kit_lefs
read_kit_libs $corner
read_db $build_dir/place.odb
set ::env(TSE_NO_DRIVING_CELL) 1
read_sdc $::env(SDC_FILE)
set_kit_rc
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
puts "views: wrote the $corner view of $design"
