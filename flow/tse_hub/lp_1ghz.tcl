# Hub settings of the 1.0 GHz grade's low-power revision

# Clock tree
# Each SRAM clock pin keeps its own gate. The two gates of a macro share a
# buffer beside it, fed from the highest net of the tree that still clocks
# the macro no earlier than the registers' mean arrival. The RTL places the
# gates at the size that the 25 fF pins need, and repair stays off every
# clock gate, since a bank's gate upsized by repair clocks its bank at a
# higher power.
set macro_clock_gates 1

# The ack payload registers at the input ports are gated, and only the
# ungated port registers lead the mean. The lead asked of the tree builder
# behind the gates put the whole tree 40 ps later, and gates lifted up the
# tree to give it hung long wires on the tree's upper nets, which put it
# 44 ps later once routed. Hold repair covers the gated registers.
set ungated_port_lead 1
