# Cluster settings of the 1.0 GHz grade

# Floorplan
set fixed_outline [dict create width 115.344 height 51.300]
