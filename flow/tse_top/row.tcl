# Top settings of the row-slot derivative

# Floorplan
# The slot fixes the die at 295.920 x 147.960 um. The clusters stand in a
# row along the north edge, 0 and 1 unturned and 2 and 3 mirrored, so that
# each cluster's hub-side pins lie near the hub.
set row_slot 1

# Clock tree
# The H-tree runs along the station strip on M6, branches at the die's
# centre and midway between the clock pins of clusters 0 and 1 and of
# clusters 2 and 3, and hangs the hub's tap, on the hub's west edge, on the
# west branch with the register block's.
set htree_shape row

# Spare stage
# The strip leaves 7.5 um between the partitions' halos, and 5 um bins on the
# core's grid straddle one halo or the other, so bins are 4 um. The five
# strip groups lie along the one strip over the hub, which at 40 um apart
# took only three of them.
set spare_bin 4.0
set spare_spacing 20.0

# Placement
# The egress ready inputs drive the clusters' egress pop ahead of its
# register, the die's worst flat path. Release 1.4's repair left one of the
# four port buffers at the BUFx2 of buffer_ports and sized the others up,
# which cost that path 15 ps flat, so all four get the larger cell here.
set ready_buffer_cell BUFx6f_ASAP7_75t_L

# The constraints hold scan_mode at 0 outside shift, so repair leaves its
# net alone. Across the slot its one port buffer left 328 to 352 ps of slew
# at the pins of clusters 1 to 3, over the 320 ps limit, so it gets a BUFx6f
# and a repeater for clusters 2 and 3.
set constant_port_drive {scan_mode BUFx6f_ASAP7_75t_R {u_cluster2 u_cluster3}}
