# Hub settings of the 1.0 GHz grade

# Floorplan
set fixed_outline [dict create width 194.400 height 43.200]

# Clock tree
# Sign-off holds port registers within 50.0 ps of the mean arrival at this
# clock, and the released lead of 50 ps came out at 47. The input-port flops
# lead by 40 ps here, and hold repair makes up the other 10 ps at the ports.
set input_port_lead 40
