# Power of a saved stage

# Environment: LAYOUT_DB, SDC_FILE, ACTIVITY (VCD of the bench), ACTIVITY_SCOPE,
# POWER_DIR, and optional SPEF and BLOCK_LIBS (the partitions' TT views)
set flow_dir [file normalize [file dirname [info script]]]
set out_dir $::env(POWER_DIR)
set_thread_count $::env(THREADS)
source $flow_dir/lib/kit.tcl

# Load the stage at TT
read_kit_lefs
read_kit_libs TT
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)

# Take the built clock tree where there is one
if {[llength [get_cells -quiet clkbuf_*]] + [llength [get_cells -quiet htree_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted, else estimated from placement
set_kit_rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "power: parasitics $parasitics"

# Read the activity
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# Count the pins that the file annotated, and stop under 95%
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [join [lrange [split $annotation "\n"] 0 30] "\n"]
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^vcd\s+(\d+)$} [string trim $line] -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} [string trim $line] -> count]} {
    set unannotated $count
  }
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins == 0 ? 0.0 : 100.0 * $annotated / $pins}]
puts [format "power: %d of %d pins (%.2f%%) have activity from %s" $annotated $pins $share $::env(ACTIVITY)]
if {$share < 95.0} {
  puts "power: FAIL under 95% of pins have activity from the file"
  exit 1
}

report_power > $out_dir/report_power.txt
report_power

# Classify the cells
set corner [sta::cmd_corner]
set registers {}
set macros {}
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[string match fakeregfile* $name] || [string match tse_* $name]} {
    lappend macros $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend registers $inst
  }
}

# Write every cell's power in W
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set switching_of [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $corner] internal switching leakage sum
  puts $table "[get_full_name $inst]\t$cell\t$internal\t$switching\t$leakage\t$sum"
  set total [expr {$total + $sum}]
  if {$switching > 0.0} {
    dict set switching_of [get_full_name $inst] $switching
  }
}
close $table

set macro 0.0
foreach inst $macros {
  set macro [expr {$macro + [lindex [sta::instance_power $inst $corner] 3]}]
}

# Share each driver's switching power among its output nets by load
# capacitance times toggle rate, and list the nets
set nets [open $out_dir/nets.tsv w]
puts $nets "net\tdriver\tswitching_w\tcapacitance_f\tdensity_per_s"
dict for {name switching} $switching_of {
  set shares {}
  set weight 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set capacitance [$net capacitance $corner max]
    set density [lindex [get_property $pin activity] 0]
    lappend shares [list [get_full_name $net] $capacitance $density]
    set weight [expr {$weight + $capacitance * $density}]
  }
  foreach entry $shares {
    lassign $entry net capacitance density
    set part [expr {$weight > 0.0 ? $switching * $capacitance * $density / $weight : 0.0}]
    puts $nets "$net\t$name\t$part\t$capacitance\t$density"
  }
}
close $nets

# Write the activity of the SRAMs' pins
set file [open $out_dir/sram_pins.tsv w]
puts $file "pin\tdensity_per_s\tduty\torigin"
foreach inst $macros {
  if {![string match fakeregfile* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    lassign [get_property $pin activity] density duty origin
    puts $file "[get_full_name $pin]\t$density\t$duty\t$origin"
  }
}
close $file

# Take each register's internal power with every pin but the clock held
# still: that is the part its clock pin costs
set clock_parts [open $out_dir/registers.tsv w]
puts $clock_parts "instance\tcell\tinternal_w\tclock_internal_w"
set before [dict create]
foreach inst $registers {
  dict set before [get_full_name $inst] [lindex [sta::instance_power $inst $corner] 0]
}
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock] && [get_property $pin direction] ne "internal"} {
      lappend still $pin
    }
  }
}
if {[llength $still] > 0} {
  set_power_activity -pins $still -density 0 -duty 0
}
foreach inst $registers {
  set name [get_full_name $inst]
  set clock_internal [lindex [sta::instance_power $inst $corner] 0]
  puts $clock_parts "$name\t[get_property $inst ref_name]\t[dict get $before $name]\t$clock_internal"
}
close $clock_parts

set summary [format "power: total %.4f mW, macro %.4f mW, logic %.4f mW" \
  [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {($total - $macro) * 1e3}]]
set file [open $out_dir/summary.txt w]
puts $file $summary
puts $file [format "pins: %d of %d annotated (%.2f%%)" $annotated $pins $share]
puts $file "parasitics: $parasitics"
puts $file "activity: $::env(ACTIVITY) at $::env(ACTIVITY_SCOPE)"
close $file
puts $summary
