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
proc read_kit_libs {{corner SS} {scene ""}} {
  global platform_dir kit_lib_vts
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $kit_lib_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$options [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  read_liberty {*}$options $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# Read the slow and the fast corner into one session, for repair after the
# clock tree. The SRAM has one view, which serves both.
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_libs SS slow
  read_kit_libs FF fast
}

# Keep repair away from thin cells and from flops without a scan twin
proc set_kit_dont_use {} {
  global repair_dont_use
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
  if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
  }
}

# Let hold repair use the delay cells, which the thin-cell pattern bars.
# They give far more delay for their area than a chain of buffers.
proc free_delay_cells {} {
  unset_dont_use {HB*_ASAP7*}
}

# Wire values of the kit
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
