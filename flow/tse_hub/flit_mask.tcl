# Mended hub of release 1.1.1, over release 1.0's settings

# Keep release 1.0's outline, so that release 1.1's top takes the mended hub
# as it stands. Sized from its own netlist, the hub came out 1.296 um narrower.
if {![info exists fixed_outline]} {
  set fixed_outline [dict create width 194.400 height 43.200]
}

# Pad the row-slot hub's SRAM inputs that meet hold by less than 12 ps at the
# fast corner. Sign-off's extraction read one write-data pin 5.4 ps later than
# the router's did and missed hold there by 4.8 ps.
if {[info exists row_slot]} {
  set macro_hold_floor 12
}
