# Hub settings of the 1.0 GHz grade

# Synthesis
# The period comes from the constraints. Synthesis maps to RVT and LVT
# alone, with the registers in LVT as in release 1.1.
set synthesis_vts {LVT RVT}

# Floorplan
set fixed_outline [dict create width 194.400 height 43.200]

# Placement
set place_density 0.62

# Clock tree
# Sign-off holds port registers within 50.0 ps of the mean arrival, and the
# released lead of 50 ps came out at 47. The input-port flops lead by 40 ps
# here, and hold repair makes up the other 10 ps at the ports.
set input_port_lead 40
set clock_max_skew 50

# Repair
# SLVT is barred, and a stage frees it for a second pass only where setup
# still fails after LVT. Input ports are repaired to 3 ps of hold beyond the
# constraints, since the flow's mean clock arrival at FF reads late against
# sign-off's. Without it sign-off read the worst port at +3.7 ps, and 6 ps
# took the routed utilization to 53.06%.
set repair_dont_use {*_ASAP7_75t_SL}
set hold_margin 6
set port_hold_margin 3

# The ECO stage repairs only the class of violation that it finds, as in
# release 1.1
