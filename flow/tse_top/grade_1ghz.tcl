# Top settings of the 1.0 GHz grade

# Synthesis
# The period comes from the constraints. Synthesis maps to RVT and LVT
# alone, with the registers in LVT as in release 1.1.
set synthesis_vts {LVT RVT}

# Placement
set place_density 0.60

# Clock tree
# The H-tree and the local trees are release 1.1's, padded to the grade's
# partitions by their views.
set clock_max_skew 60

# Repair
# SLVT is barred, and a stage frees it for a second pass only where setup
# still fails after LVT.
set repair_dont_use {*_ASAP7_75t_SL}
set hold_margin 6
