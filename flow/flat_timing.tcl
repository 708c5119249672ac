# Flat timing across the levels

source [file join [file dirname [info script]] lib kit.tcl]

set corner $::env(CORNER)
set mode $::env(TSE_MODE)
set report $::env(REPORT)
puts "flat: mode $mode, corner $corner"

# Read the cells and every level's final netlist
read_kit_libs $corner
foreach netlist [list $::env(CLUSTER_NETLIST) $::env(HUB_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "flat: missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design tse_top

# Annotate the top, then each partition instance with its own extraction
foreach spef [list $::env(TOP_SPEF) $::env(CLUSTER_SPEF) $::env(HUB_SPEF)] {
  if {![file exists $spef]} {
    error "flat: missing parasitics $spef"
  }
}
read_spef $::env(TOP_SPEF)
foreach instance {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  read_spef -path $instance $::env(CLUSTER_SPEF)
}
read_spef -path u_hub $::env(HUB_SPEF)

# Read the top's constraints after the tree, as sign-off does
set ::clock_tree_built 1
set sdc constraints/tse_top.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc $::env(SDC_FILE)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst paths, then those that cross a partition's edge
set partition_pins {}
foreach instance {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_hub} {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {![string match */clk $name] && ![string match */scan_* $name]} {
      lappend partition_pins $pin
    }
  }
}
puts "flat: [llength $partition_pins] partition pins on links"

set out [open $report w]
close $out
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -through $partition_pins -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay max -through $partition_pins -group_path_count 5 -format full_clock_expanded >> $report

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# Take the boundary figures from the path reports of the link pins alone
set boundary_setup_path [find_timing_paths -path_delay max -through $partition_pins]
set boundary_hold_path [find_timing_paths -path_delay min -through $partition_pins]
set boundary_setup [get_property $boundary_setup_path slack]
set boundary_hold [get_property $boundary_hold_path slack]
puts [format "flat: across partition edges, setup %.1f ps, hold %.1f ps" $boundary_setup $boundary_hold]

if {$setup < 0 || $hold < 0} {
  puts "flat: FAIL $mode $corner"
  exit 1
}
puts "flat: PASS $mode $corner"
