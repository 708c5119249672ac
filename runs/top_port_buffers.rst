Top port buffers at their pins
==============================

The top drives every port through a buffer of its own. On the layouts of
commit 6ad7839 the 1,112 mesh port buffers stood 20 to 70 um from their
pins, in the middle band, because the taps' 2 um halo around the clusters
had taken out every row between a cluster and the die edge. Each mesh net
then crossed its cluster twice on M6 and M7, from the pin at the die edge to
the buffer and back to the cluster's pin beside it. The floorplan check on
that placement::

    check: FAIL port buffers within 6.0 um of their pins, worst 71.1 um at ingress2_data[16], 1164 not: ...

Cause and fix
-------------

The top's floorplan now lays full-width rows along the north and south
edges after the taps, with a tap at each end and every 25 um. In the north
the three rows between the clusters and the die edge are used. In the
south the row next to the clusters is left out. With it, the rails' via
stacks and the M5 straps reached to 27 nm below the clusters' mesh pins,
which are reached from below, and detailed routing ended with 28
violations on 24 of those nets. The M6 straps were moved 0.349 um down so
that none lies across the south clusters' edge, and the two south rows take
their supply from a pair inside the strip.

Placement then moves each port's buffer beside its pin before legalization,
because timing-driven placement had already buffered a few long scan nets
and the port buffering keeps those buffers where they stand. ``scan_mode``,
which the build constraints hold at 0 and which the port buffering
therefore skips, gets its buffer inserted there. The nets between the ports
and their buffers are then held from repair. The APB and scan pins moved
from beside cluster 0 into the upper half of the middle band's west edge,
where rows lie beside them.

The floorplan check of the top now fails when a port buffer stands more than
6 um from its pin (the clock ports are left to the clock check, which judges
the trees' roots). It was seen to fail on a copy of the new placement with
the buffer of ``egress0_ready`` moved 20 um south::

    check: FAIL port buffers within 6.0 um of their pins, worst 21.3 um at egress0_ready, 1 not: {egress0_ready (21.3 um)}

Results
-------

The figures below are from layouts of the top over the partitions routed at
commit 6ad7839, before the change and in a work run of this change on the
same partitions, at the route stage with the route's extraction, both with
the clock-tree script of commit 44d48fe. The flat figures come from the flat
timing script on that run, with the partitions' signed-off netlists and
parasitics.

=================================  ===============  ===============
Figure                             Before           After
=================================  ===============  ===============
Worst port-buffer distance         71.1 um          2.9 um
Wire length                        185,159 um       69,218 um
Wire length on M6 and M7           109,980 um       10,320 um
Cells                              9,816            9,163
Cell area                          1,501.9 um2      1,341.7 um2
Setup at SS (route stage)          +4.4 ps          +42.1 ps
Hold at FF (route stage)           +7.6 ps          +8.7 ps
Flat setup, func SS                +4.8 ps          +42.1 ps
``egress*_ready`` paths, flat SS   +4.8 ps          +45.3 ps
=================================  ===============  ===============

The flat margin on the ``egress*_ready`` paths is now over 20 ps, so the
cluster's egress logic was left as it is. The figures of the whole sign-off
are in the sign-off records.
