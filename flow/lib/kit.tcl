# ASAP7 kit views

set platform_dir $::env(PLATFORM_DIR)
set kit_vts {R L SL}
set kit_lib_vts {RVT LVT SLVT}

# Read the technology, the cells of every threshold and the SRAM
proc read_kit_lefs {} {
  global platform_dir kit_vts
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

# Read one corner (SS or FF). Every placed timing figure is taken at SS.
proc read_kit_libs {{corner SS}} {
  global platform_dir kit_lib_vts
  foreach vt $kit_lib_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# Keep repair away from thin cells and from flops without a scan twin
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
}

# Wire values of the kit
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
