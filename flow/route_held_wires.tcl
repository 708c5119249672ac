# Wires of routed nets from a DEF

# Return the NETS entries of the named nets in a DEF, by name
proc def_net_entries {def_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set entries [dict create]
  set channel [open $def_file]
  set inside 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[string match "    - *" $line]} {
      set current [lindex [split [string trim $line] " "] 1]
      if {![dict exists $wanted $current]} {
        set current ""
      }
    }
    if {$current ne ""} {
      dict append entries $current "$line\n"
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $entries $name]} {
      error "route_held: $def_file has no net $name"
    }
  }
  return $entries
}

# Draw a net's wire from the routing of its DEF entry. A point may reuse a
# coordinate of the one before it (*), carry an extension, and be followed
# by vias and patches (RECT) relative to it.
proc load_def_wire {net entry} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set start [string first " + ROUTED " $entry]
  if {$start < 0} {
    error "route_held: [$net getName] has no routing in its entry"
  }
  set text [string range $entry [expr {$start + 9}] end]
  regsub -all {\+ (SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)[^+;]*} $text "" text
  set tokens [regexp -all -inline {\S+} [string map {"(" " ( " ")" " ) " ";" " ; "} $text]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set index 0
  set expect layer
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq ";"} {
      break
    }
    if {$token eq "NEW"} {
      set expect layer
      incr index
      continue
    }
    if {$expect eq "layer"} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "route_held: [$net getName] names unknown layer $token"
      }
      $encoder newPath $layer ROUTED
      set expect point
      incr index
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      continue
    }
    if {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
      continue
    }
    if {$token in {MASK STYLE TAPER TAPERRULE VIRTUAL}} {
      error "route_held: [$net getName] uses $token, which is not read here"
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        error "route_held: [$net getName] names unknown via $token"
      }
      $encoder addVia $via
    }
    incr index
  }
  $encoder end
  return $wire
}
