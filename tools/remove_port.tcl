# Netlist copy without an output port

# Usage: tclsh tools/remove_port.tcl IN OUT TOP PORT
# The port becomes an inner wire of TOP, so that its drivers stay in place
# and the equivalence check compares the remaining outputs alone.
lassign $argv in_file out_file top port

set channel [open $in_file r]
set text [read $channel]
close $channel

# Find the port list of the top module
if {![regexp -indices "module\\s+\\\\?${top}\\s*\\(" $text header]} {
  error "remove_port: module $top not found in $in_file"
}
set list_start [expr {[lindex $header 1] + 1}]
set list_end [expr {[string first ")" $text $list_start] - 1}]
set ports {}
foreach name [split [string range $text $list_start $list_end] ","] {
  set name [string trim $name]
  if {$name ne $port} {
    lappend ports $name
  }
}
set text [string replace $text $list_start $list_end [join $ports ",\n    "]]

# Turn its declaration into a wire
set pattern "(\\n\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+${port}\\s*;"
if {![regsub $pattern $text "\\1wire\\2 ${port};" text]} {
  error "remove_port: no output $port in $top"
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "remove_port: $port is a wire of $top in $out_file"
