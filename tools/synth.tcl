# Duiker-TSE synthesis

# Usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC [BLACKBOX ..]
lassign $argv top out_dir sdc
set blackboxes [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count 4

# Read the slow corner. LVT comes first because the flow takes the registers
# and clock buffers from the first library named, and their shorter
# clock-to-output and insertion delay are needed by the hub's retire path and
# the 590 ps insertion limit. The SRAM comes last: the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {LVT RVT SLVT}

# Take the thresholds from a speed grade's settings where it names them
if {[info exists ::env(TSE_GRADE)]} {
  source flow/$top/grade_$::env(TSE_GRADE).tcl
  if {[info exists synthesis_vts]} {
    set vts $synthesis_vts
  }
}
puts "synth: thresholds $vts"
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the layers and cell sizes for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef

# Bar the platform's own list, every register without a scan twin, the scan
# registers themselves (they are swapped in after the floorplan) and clock
# gates other than those the RTL places. The flop with asynchronous clear stays
# for the reset synchronizers, which are kept off the scan chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's register-by-register checks find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed

# Read the RTL, package first. RTL_DIR names a patched copy of the RTL.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [list $rtl_dir/tse_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt

# Count cells by threshold voltage, registers and macros. Black boxes (the
# partitions at the top) have no area and are counted apart.
set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0 macros 0 registers 0 boxes 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    dict incr counts boxes
    continue
  }
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    fakeregfile_* { dict incr counts macros }
  }
  if {[string match DFF* $master]} {
    dict incr counts registers
  }
}
set cells [dict get $counts cells]
set summary [open $out_dir/summary.txt w]
puts $summary "top $top"
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_share %.3f" [expr {$cells ? double([dict get $counts SLVT]) / $cells : 0.0}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
puts "synth: [dict get $counts cells] cells, [dict get $counts registers] registers, SLVT [dict get $counts SLVT]"
