# Cluster settings of the 1.0 GHz grade

# Synthesis
# The period comes from the constraints. Synthesis maps to RVT and LVT
# alone, with the registers in LVT as in release 1.1.
set synthesis_vts {LVT RVT}

# Floorplan
set fixed_outline [dict create width 115.344 height 51.300]

# Placement
set place_density 0.62

# Clock tree
# The input-port flops lead the mean arrival by 30 ps, inside the 50.0 ps
# window for port registers.
set input_port_lead 30
set clock_max_skew 70

# Repair
# SLVT is barred, and a stage frees it for a second pass only where setup
# still fails after LVT. Input ports are repaired to 6 ps of hold beyond the
# constraints, since the flow's mean clock arrival at FF reads up to 5 ps
# late against sign-off's.
set repair_dont_use {*_ASAP7_75t_SL}
set hold_margin 6
set port_hold_margin 6

# The ECO stage repairs only the class of violation that it finds, as in
# release 1.1
