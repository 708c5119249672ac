# Top spare cells of the 1.0 GHz grade

# Spare stage
# Three groups lie within 20 um of the APB block in the west section, the
# rest along the station strips above and below the hub.
set spare_groups 8
set spare_flop_groups 8
set spare_apb_groups 3
set spare_apb_reach 20.0
set spare_bin 5.0
set spare_edge_band 8.0
set spare_spacing 40.0
set spare_cone {}
set spare_cone_share 0.0
set spare_cells_expected [expr {$spare_groups * 11 + $spare_flop_groups}]

# Repair
# Setup from scan_en is left out of placement and repair, as in the spare hub,
# whose view now carries the unrepaired scan_en paths. Sign-off holds scan_en
# at 0 in func and shifts at 10 ns.
set repair_skip_setup_from {scan_en}
