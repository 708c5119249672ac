Closure of the row slot
=======================

The derivative's layouts took five passes of the top and three of the hub
after the first floorplan (run record Floorplan of the row slot). The cluster
closed on its first layout. Each pass below changed one thing for a cause
found in the reports, and the figures are the flow's final figures of each
layout unless marked as sign-off's.

Top: the egress ready buffers
-----------------------------

The first routed top met timing in the flow at +22.4 ps of setup and +5.4 ps
of hold. Release 1.4's flat setup had dropped on ``egress2_ready``, whose
port buffer repair had left at the ``BUFx2`` of the port buffering while the
other three ready buffers were sized up (run record Flat setup of release
1.4). The second pass gives all four egress ready inputs a ``BUFx6f`` held
from repair (``ready_buffer_cell`` in the top's row settings)::

    place: input3157 on egress2_ready is BUFx6f_ASAP7_75t_L

The top's setup rose to +31.0 ps and its hold to +7.0 ps.

Hub: overlapping port regions
-----------------------------

The first hub met timing in the flow at +72.9 ps, but its whole sign-off
failed on legality::

    FAIL  placement    3 of 4 items passed, 21 s
            fail legal: check_placement: region placement (1): _19089_

The links of clusters 0 and 1 touched at one point of the north edge. Each
run of port flops gets a region that reaches half a pin pitch and 0.5 um past
its last pin, so the last region of cluster 0 (x 44.724 to 47.432 um) and
the first of cluster 1 (from 46.431 um) overlapped. The inverter that drives
``cluster1_upload_grant`` stood in both. The flow's own legality check passed
it and sign-off's did not. The second hub puts 2 um between neighbouring
clusters' links (``links_gap``). With the ranges 1 um shorter, two ack flops
at the start of clusters 2's and 3's ranges then found no legal site, and
the link regions now reach 6 um in from the edge (``link_flop_depth``),
within the 10 um that the specification allows a port flop.

Hub: the clock pin
------------------

The first two hubs had their clock pin on the north edge under the die's
centre, with the top's hub tap on a branch of its own behind a delay buffer.
The second hub's layout gave its own tree a mean insertion of 150 ps at SS
(114 to 187 ps) against the cluster's 184 ps. The hub's link registers then
launched about 30 ps before the station registers that take their data, and
the top over that hub needed 1,692 hold cells::

    shares: hold repair inserted 1692 cells (99.8 um2) and resized 282 port buffers into delay cells (18.6 um2)
    shares: FAIL hold cells 8.43% of cell area (limit under 8%)

Its routed taps also spread 19.5 ps at SS, 0.5 ps inside the limit, because
the routed wires made the long branches faster than the estimate and left
the hub's short branch the latest. The third hub keeps release 1.4's clock
pin on its west edge, whose tree has a mean insertion of about 175 ps at SS
(142 to 208 ps), and the top hangs the hub's tap beside it on the west
branch, at about a cluster tap's wire length.

Top: scan_mode across the slot
------------------------------

The whole sign-off of the fourth top failed on slew alone::

    FAIL  electrical   11 of 13 items passed, 224 s
            fail slew/func/SS: 3 pins over; worst u_cluster3/scan_mode 0.3519 ns (at most 0.32), u_cluster2/scan_mode 0.3463 ns (at most 0.32)

The constraints hold ``scan_mode`` at 0 outside shift, so repair leaves its
net alone, and one ``BUFx2`` port buffer at the west edge drove the pins of
all four clusters and the hub, up to 270 um away. Cluster 1's pin read
328 ps as well. In release 1.4 the farthest pin was about half as far. The
fifth top gives the port a ``BUFx6f`` and puts a repeater near clusters 2
and 3, which takes their pins (``constant_port_drive`` in the top's row
settings)::

    place: scan_mode buffered by BUFx6f_ASAP7_75t_R, a repeater at 233.9 54.9 um takes u_cluster2 u_cluster3

Its whole sign-off passed the electrical check, 13 of 13.

Figures
-------

=======================  ======  =====  ===========  ==========  ==========
Layout                   Setup   Hold   Tap spread   Hold cells  Util.
                         (ps)    (ps)   SS (ps)      (flow)
=======================  ======  =====  ===========  ==========  ==========
Top 1, first floorplan   +22.4   +5.4   16.8         5.11%       80.09%
Top 2, ready buffers     +31.0   +7.0   16.2         4.93%       80.08%
Top 3, over hub 2        +37.6   +4.5   19.5         7.11%       80.17%
Top 4, over hub 3        +20.1   +3.6   13.9         5.51%       80.10%
Top 5, scan_mode driven  +19.3   +3.1   14.4         5.14%       80.10%
Hub 1                    +72.9   +7.1                            52.76%
Hub 2, links apart       +19.6   +3.6                            52.31%
Hub 3, clock on the      +59.9   +4.6                            52.86%
west edge
=======================  ======  =====  ===========  ==========  ==========

The own check reads the hold cells of top 3 as 8.43%, of top 4 as 6.99% and
of top 5 as 6.69%,
since it also counts the port buffers that hold repair turned into delay
cells. Sign-off read hub 1 at +81.3 ps of setup and +3.1 ps of hold, and hub
3 at +79.5 ps and +6.2 ps, both in their whole runs.

Not tried
---------

A smaller hold margin at the top would also have cut its hold cells, and was
left alone because the top's sign-off hold in release 1.4 came out 2.2 ps
under the flow's. The hub's north-edge clock pin was not tried with a delay
on the hub's own tree root.
