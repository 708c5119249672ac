# Hub settings of the 1.0 GHz grade's low-power revision

# Clock tree
# Each SRAM clock pin keeps its own gate, fed from the tree where it clocks
# the pin nearest the registers' mean arrival. The RTL places the gates at
# the size that the 25 fF pins need, and repair stays off every clock gate,
# since a register bank's gate upsized by repair clocks its bank at a
# higher power.
set macro_clock_gates 1
