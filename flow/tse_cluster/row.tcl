# Cluster settings of the row-slot derivative

# Floorplan
# The cluster is portrait, so that four fit along the slot's north edge. Its
# height is what the slot leaves over the hub, the station strip and the
# margins, and its width takes release 1.4's area on the 1.08 um grid.
set row_slot 1
set fixed_outline [dict create width 66.960 height 88.560]

# The hub-side range at the east end stops short of the clock pin at the
# middle of the south edge. Under MY the range comes to the west end, so
# that at every site it lies over the hub at least in part.
set hub_pin_range 30.0
set hub_pin_inset 2.0
