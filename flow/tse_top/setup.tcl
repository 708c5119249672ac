# Top level settings

set design tse_top
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

# Partition views
set partition_views [list $::env(CLUSTER_VIEWS) tse_cluster $::env(HUB_VIEWS) tse_hub]

# Routing
set signal_layers M2-M7
set top_routing_layer M7

# Scan: three clk chains and one pclk chain of the top's own flops
set scan_enable_port scan_en
set scan_keep_off {u_rst_clk.* u_rst_pclk.* u_preset_clk.* u_preset_pclk.*}
set scan_max_length 1200
set scan_chains [list \
  [list clk {scan_in[20] scan_in[21] scan_in[22]} {scan_out[20] scan_out[21] scan_out[22]}] \
  [list pclk {scan_in[23]} {scan_out[23]}]]

# Placement
set place_density 0.60

# Read the kit, the partition views and the top's netlist
proc read_top_stage {netlist_or_odb sdc {corner SS}} {
  global partition_views design
  read_kit_lefs
  foreach {folder name} $partition_views {
    read_lef $folder/$name.lef
  }
  read_kit_libs $corner
  foreach {folder name} $partition_views {
    read_liberty $folder/${name}_$corner.lib
  }
  if {[string match *.odb $netlist_or_odb]} {
    read_db $netlist_or_odb
  } else {
    read_verilog $netlist_or_odb
    link_design $design
  }
  read_sdc $sdc
  set_kit_rc
  set_kit_dont_use
}
