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
