IR drop of the top
==================

The last whole sign-off run of the top (see the record Top sign-off) passed
its IR check with 1.45%, against the top's share of 1.5%. Every figure
here rests on the SRAM's typical-only view and is an estimate. These are the
check's lines from that run::

    drop/VDD  1.4456 % (at most 1.5), 10.1 mV at u_cluster0 (58.788, 145.15)
    drop/VSS  1.4343 % (at most 1.5), 10 mV at u_cluster0 (58.596, 145.148)

Where the drop lies
-------------------

The worst node is not in the top's own rows. It is the middle of the
supply pins of the north-west cluster, far from the keep-out, the middle
band and the station strips. Standard cells in the top's rows see at most
1.8 mV on VDD, and 2.6 mV on VSS beside the south-east corner of the keep-out
(x 35.5, y 56.2).

The solver draws a partition's current from the middle of each of its M5
supply pins (about 1.4 mA a pin for a cluster). The M6 pairs, at a pitch of
5.4 um, cross the pins of clusters 0 and 1 at y 142.377 and 147.777, which
is 2.8 and 2.6 um from the middle at y 145.15. The per-segment currents of
the check show 0.74 and 0.78 mA flowing along those two lengths of the
0.12 um pin, about 10.7 and 10.1 ohms, so roughly 7.9 mV of the 10.1 mV
falls along the partition's own pin before the first via. The M6 and M7
straps and the vias to the M7 sources add the remaining 2 mV. Clusters 2
and 3 have their middle 1.3 um from a strap and read 8.7 and 7.8 mV. The
hub has its middle 2.0 um from a strap but draws less current a pin, and
reads 6.2 mV.

Because the drop sits on the pin between M6 straps, more M7 straps would
only act on the last 2 mV. That change was therefore not run.

Change tried
------------

The top's grid was rebuilt on a copy of the routed top. Its supply wiring
was removed, the grid of ``top_grid`` was built again with or without the
change, and a DEF was written. The unchanged grid came out equal to the
routed top's supply wiring line for line. Each DEF then went through the IR
check alone, with a copy of the top's configuration whose ``[files]`` point
at that DEF and whose partitions name their own whole runs' reports::

    signoff run <copy>.toml -j 4 --only ir -D ir_def=<rebuilt DEF>

The change adds one M6 pair (VSS below, VDD above, 0.384 um apart) centred
on the middle line of each row of clusters, at y 27.65 and 145.15. Every
cluster pin then has a via 0.19 um from its middle. The hub gets no pair,
because the H-tree's root and trunk run on M6 along its middle line (y
86.54 and 86.61, from x 2.9 to 120.9 um).

===================  ============  ============
Node (mV, VDD/VSS)   Before        After
===================  ============  ============
u_cluster0           10.12/10.04   3.63/3.75
u_cluster1           9.40/9.17     2.07/2.06
u_cluster2           8.65/7.81     3.42/3.47
u_cluster3           7.75/6.61     1.98/1.93
u_hub                6.16/5.81     6.16/5.81
Top's own cells      1.83/2.58     1.83/2.59
Worst drop           1.45%         0.88%
===================  ============  ============

The figures before come from the IR-only run on the rebuilt unchanged grid,
which gave exactly the whole run's lines. The figures after come from the
IR-only run on the rebuilt grid with the change::

    drop/VDD  0.87943 % (at most 1.5), 6.16 mV at u_hub (142.824, 86.4)
    drop/VSS  0.83057 % (at most 1.5), 5.81 mV at u_hub (142.632, 86.4)

The hub is now the worst node. A real partition draws its current along
the whole length of its pins, so the gain in silicon is smaller than the
check's figures show.

Track cost
----------

The grid grows from 32 to 34 M6 pairs. Each pair blocks about 12 of the
2,700 M6 tracks, so the change takes about 24 tracks (0.9%). In the routed
top, the signal wires on M6 within the two new pairs' footprints add up to
0 um at y 145.15 and 6 um (five segments of the ingress2 mesh link) at
y 27.65, where an M6 band of the same height carries 148 um on average.
The H-tree does not use these lines. ``top_grid`` now derives the two
lines from the placed clusters and adds the pairs. On the routed top, the
edited procedure gave the same supply wiring as the tested DEF.

With the edge rows
------------------

The port buffers' rows along the north and south edges (see the record Top
port buffers at their pins) brought their own supply. The first M6 pair now
lies inside the south rows. The north rows lie above the last regular pair,
and with their rails fed only at the ends and through the channel between
the clusters the IR-only run on that layout read::

    fail drop/VDD: 7.9856 % (at most 1.5), 55.9 mV at input2909 (15.741, 171.45)

A narrow pair (0.16 um straps) now runs over the north rows. The generator
refuses a pair closer than about 0.1 um to the core's edge, so it sits
0.2 um below it. A middle pair that comes within 0.2 um of a regular pair
is moved away from it, because the generator dropped one strap of such a
pair. On the top laid out and routed again with all of this, over the
partitions of commit 6ad7839, the IR-only run read::

    drop/VDD  0.83729 % (at most 1.5), 5.86 mV at u_hub (142.824, 86.4)
    drop/VSS  0.77086 % (at most 1.5), 5.4 mV at u_hub (142.632, 86.4)

The figure of the whole sign-off is in the sign-off records.

Not checked
-----------

The hub was given no pair of its own, and one just below the H-tree's trunk
was not tried. A first IR-only run, whose configuration named no partition
reports, counted the partitions at 0 mW and was discarded.
