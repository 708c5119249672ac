# Hub spare cells of the 1.0 GHz grade

# Spare stage
# Only two groups carry a flop, and no group lies among the retire cone,
# the cells within six levels of the retire registers with under 150 ps of
# setup slack, which hold the hub's worst paths. A bin of the core where
# they are over a tenth of the cells gets no group. Placement stops if the routed
# utilization it projects passes 52.85%: release 1.2's grade grew by 3.36
# points from placement (49.34%) to the routed hub (52.70%).
set spare_groups 8
set spare_flop_groups 2
set spare_bin 6.0
set spare_edge_band 8.0
set spare_spacing 10.0
set spare_cone {u_retire.*}
set spare_cone_levels 6
set spare_cone_slack 150
set spare_cone_share 0.1
set spare_cells_expected [expr {$spare_groups * 11 + $spare_flop_groups}]
set spare_routed_growth 3.36
set spare_utilization_stop 52.85

# Repair
# Setup from scan_en is left out of repair after the tree. The flow times
# scan_en at the func period so that hold repair sees the shift paths, but
# sign-off holds scan_en at 0 in func and shifts at 10 ns, where these paths
# have nanoseconds to spare. Setup repair spent up to 720 buffers on them,
# most of the hub's 0.3 points of headroom below 53%.
set repair_skip_setup_from {scan_en}

# The nets from the inputs to their buffers are held from the tree on.
# Repair once removed the buffer of egress_ready, which sign-off's port
# buffer check then failed; release 1.2's repair kept every one by chance.
set hold_input_port_nets 1
