# Cluster spare cells of the 1.0 GHz grade

# Spare stage
set spare_groups 10
set spare_flop_groups 10
set spare_bin 6.0
set spare_edge_band 8.0
set spare_spacing 12.0
set spare_cone {}
set spare_cone_share 0.0
set spare_cells_expected [expr {$spare_groups * 11 + $spare_flop_groups}]

# Repair
# The nets from the inputs to their buffers are held from the tree on.
# Repair once removed the buffer of egress_ready, which sign-off's port
# buffer check then failed; release 1.2's repair kept every one by chance.
set hold_input_port_nets 1
