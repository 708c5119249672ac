# Hub settings of the 1.0 GHz grade

# Floorplan
set fixed_outline [dict create width 194.400 height 43.200]

# Clock tree
# Sign-off holds port registers within 50.0 ps of the mean arrival at this
# clock, and the released lead of 50 ps came out at 47. The input-port flops
# lead by 40 ps here, and hold repair makes up the other 10 ps at the ports.
set input_port_lead 40

# Threshold voltages
# Synthesis maps to RVT and LVT alone, registers in LVT as before. Repair
# works with SLVT barred and frees it for a second pass only where ends
# still fail after LVT. The clock trees keep their own buffers.
set synthesis_vts {LVT RVT}
set repair_dont_use {*_ASAP7_75t_SL}
