# Layout picture of a saved stage

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Leave the rails and cell pins out, so that the placed cells show
save_image -width 900 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} $::env(PICTURE)
puts "wrote $::env(PICTURE)"
exit
