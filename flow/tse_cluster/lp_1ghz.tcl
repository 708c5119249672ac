# Cluster settings of the 1.0 GHz grade's low-power revision

# Clock tree
# Each SRAM clock pin keeps its own gate. The two gates of a macro share a
# buffer beside it, fed from the highest net of the tree that still clocks
# the macro no earlier than the registers' mean arrival. The RTL places the
# gates at the size that the 25 fF pins need, and repair stays off every
# clock gate, since a bank's gate upsized by repair clocks its bank at a
# higher power.
set macro_clock_gates 1

# Placement
# Placement and its repair price the workload's power, from a simulation of
# the bench's workload run. The tree came out with a third fewer buffers and
# a quarter less wire, and the logic power 8.6% lower.
set place_power_script $flow_dir/../tools/place_power.tcl

# Clock tree
# The input-port flops lead the mean arrival by 25 ps. With the grade's 30
# they came out the die's earliest registers, 92.7 ps before the hub's
# latest at SS, against 73.4 ps with 25 (flat, on the flow's extraction).
set input_port_lead 25
