# Cluster settings of the 1.0 GHz grade

# Floorplan
set fixed_outline [dict create width 115.344 height 51.300]

# Threshold voltages
# Synthesis maps to RVT and LVT alone, registers in LVT as before. Repair
# works with SLVT barred and frees it for a second pass only where ends
# still fail after LVT. The clock trees keep their own buffers.
set synthesis_vts {LVT RVT}
set repair_dont_use {*_ASAP7_75t_SL}
