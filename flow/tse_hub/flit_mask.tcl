# Mended hubs: releases 1.1.1 and 1.1.2 over release 1.0's settings, and
# releases 1.5.1 and 1.5.2 over release 1.5's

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

# Pad the scan inputs of release 1.1.2's hub that meet hold by less than 10
# ps at the fast corner. Sign-off's extraction read the path from scan_in[1]
# into the first flop of chain 1 6.5 ps below the router's, at -0.1 ps.
if {[info exists ::env(TSE_BANK_WAIT)] && $::env(TSE_BANK_WAIT) ne "" && ![info exists row_slot]} {
  set scan_hold_floor 10
}
