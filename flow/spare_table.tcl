# Spare table of a routed level

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Write every spare with its place and state. A spare is used once an input
# leaves its group's tie or an output drives a load.
set out [open $::env(SPARE_TABLE) w]
puts $out "instance,cell,x_um,y_um,orientation,state"
set counts [dict create free 0 used 0]
set names [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  set tie [$block findNet ${group}_tie_lo]
  set state free
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie} {
      set state used
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $tie && [llength [$net getITerms]] > 1} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $state]
  dict incr counts $state
}
close $out
set total [expr {[dict get $counts free] + [dict get $counts used]}]
if {$total == 0} {
  error "spare table: no spare_ instance in $::env(LAYOUT_DB)"
}
puts "spare table: $total spares, [dict get $counts free] free and [dict get $counts used] used, in $::env(SPARE_TABLE)"
