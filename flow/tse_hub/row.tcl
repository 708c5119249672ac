# Hub settings of the row-slot derivative

# Floorplan
# The hub keeps release 1.4's outline, SRAMs at the east end and clock pin
# on the west edge, and takes every cluster link on its north edge. With
# its clock pin at the north edge under the die's centre, its own insertion
# fell to a mean of 150 ps at SS against the cluster's 184, so its link
# registers launched that much before the stations, and the top's hold
# buffers rose to 8.43% of its cell area.
set row_slot 1

# The links start clear of the west edge's port regions. Starting at 1 um,
# cluster 0's first upload flops shared the north-west corner with the
# control ports' region, and 32 of them found no legal site.
set links_begin 8.0

# Neighbouring clusters' links stand 2 um apart. Touching ranges made the
# port flop regions at their ends overlap, and a flop of cluster 1 that lay
# in both failed sign-off's legality check.
set links_gap 2.0

# The link flops' regions reach 6 um in from the north edge. With the gaps
# the links are denser than in release 1.4, and at 5 um two ack flops at the
# start of the ranges of clusters 2 and 3 found no legal site.
set link_flop_depth 6.0
