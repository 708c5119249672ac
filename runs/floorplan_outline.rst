Outline from the first netlists
===============================

The outline was derived from the first synthesized netlists of all three
levels (``BATCHES_IN_FLIGHT`` = 24), with the flow in ``flow/`` and
``make place-top``. Each partition is sized from its own netlist: standard
cell area, the growth of the scan twins that replace its flops, an allowance
for placement growth, and its two SRAMs, divided by the utilization target.
The die follows from the cluster outline, the middle band and the aspect of
1.4, and the hub from its own area and the cluster width.

Derived figures
---------------

=====================  ==========================  ===========================
Item                   Derivation                  Result
=====================  ==========================  ===========================
Middle band            2 x (30 + 2 x 1.5) um       66.0 um, 66.2 after rounding
Cluster core           (1,933.3 + 274.1) x 1.03    5,250.8 um2 wanted,
                       + 561.8, over 0.54          110.592 x 47.520 um
Cluster                core + 1.08 um margin       112.752 x 49.680 um
Hub core               (2,743.0 + 374.8) x 1.05    7,375.9 um2 wanted,
                       + 561.8, over 0.52          180.144 x 41.040 um
Hub                    core + 1.08 um margin       182.304 x 43.200 um
Die height             2 x 49.680 + 66 + 2 x 2     169.560 um (rounded to 1.08)
Die width              1.4 x 169.560               237.600 um, aspect 1.401
Cluster channel        237.600 - 4 - 2 x 112.752   8.10 um
Hub                    east edge on the clusters'  x 53.30 to 235.60 um,
                       east edge, centred in band  y 63.18 to 106.38 um
West section           hub x - die margin          51.30 um
Station strips         (66.2 - 43.2) / 2           11.50 um each
Keep-out               west section, band bottom   x 5.0 to 35.0 um,
                       + 1.5 um                    y 53.18 to 83.18 um
Clusters 0 and 1       north band, R0              y 117.88 um, x 2.0 and 122.85
Clusters 2 and 3       south band, MX              y 2.0 um, x 2.0 and 122.85
=====================  ==========================  ===========================

The keep-out ends 1.6 um below the centre line (y 84.78 um), so it lies
wholly in the southwest quadrant. The middle band is as high as it is because
of that, and not because of the hub.

Cause and fix: the hub shape
----------------------------

The first hub was made as tall as the band allowed (strips of 6 um), which
gave 144.720 x 54.000 um and left a west section of 88.4 um for the APB block
and the keep-out. That section would have held the top's registers at a few
percent density beside the keep-out. The hub is now as flat as the 12 um limit
on the station strips and the unturned SRAM (33.6 um plus its halo and two
rows above and below) allow, which is the wide, flat hub of the plan. It must
also be at least a cluster width plus the channel plus the pin range wide,
so that each cluster's hub-side pins lie over it at both sites of a band. The
range was 16 um at first and is now 32 um (see the first placement's record);
at 182.3 um the hub clears that by 25.5 um.

The floorplan check then failed on the upper strip::

    check: FAIL strip above the hub is 12.11 um (at most 12)

Rounding the die height up to 1.08 um had added 0.2 um to the band, and the
hub had been placed against the band as planned, so the whole of it went to
the upper strip. The hub is now sized for strips of 11.5 um and centred in the
band as rounded.

Cause and fix: the aspect
-------------------------

With the cluster's placement allowance lowered from 5% to the measured 3%, the
cluster became 112.752 um wide while its height stayed at 49.680 um (a whole
number of row pairs), and the die came out at 233.712 x 169.560 um, an aspect
of 1.378. The die width is now taken from the aspect, and the channel between
the clusters of a band takes up the rounding (8.10 um, under the 12 um limit).

=====================  ==============  ==============  ==============
Figure                 First cut       Flat hub        Now
=====================  ==============  ==============  ==============
Hub                    144.7 x 54.0    187.1 x 42.1    182.3 x 43.2
West section           88.4 um         46.1 um         51.3 um
Upper strip            6.0 um          12.11 um        11.50 um
Die                    237.2 x 169.6   237.2 x 169.6   237.6 x 169.6
Aspect                 1.399           1.399           1.401
Cluster channel        4.2 um          4.2 um          8.1 um
=====================  ==============  ==============  ==============

Sized at the routed stage
-------------------------

The outline above rested on placed partitions without clock trees. Routed,
they came to 57.30% (cluster) and 55.54% (hub) against targets of 54% and
52%, in the whole sign-off runs on the layouts of commit 0639357. From the
scan netlist to the routed layout the cells had grown by 2.9% in placement
and by another 7.0% (cluster, 2,270.7 to 2,430.7 um2) and 7.8% (hub, 3,267.0
to 3,521.0 um2) from the clock tree, hold repair and port buffers. Each core
is now sized for the routed stage::

    core area = ((cells + scan twins) x (1 + placement) x (1 + routing) + SRAMs) / target

with a placement growth of 3% (cluster) and 5% (hub) and a routing growth
of 7% and 8%. The floorplan check judges a placed layout by its cells grown
by the routing share. A routed DEF is judged by its own utilization.

=====================  ==========================  ===========================
Item                   Derivation                  Result
=====================  ==========================  ===========================
Cluster core           (1,933.3 + 274.1) x 1.03    5,545.5 um2 wanted,
                       x 1.07 + 561.8, over 0.54   113.184 x 49.140 um
Cluster                core + 1.08 um margin       115.344 x 51.300 um
Hub core               (2,743.0 + 374.8) x 1.05    7,879.6 um2 wanted,
                       x 1.08 + 561.8, over 0.52   192.240 x 41.040 um
Hub                    core + 1.08 um margin       194.400 x 43.200 um
Die height             2 x 51.300 + 66 + 2 x 2     172.800 um (rounded to 1.08)
Die width              1.4 x 172.800               241.920 um, aspect 1.400
Die area                                           41,803.8 um2
Cluster channel        241.920 - 4 - 2 x 115.344   7.23 um
Hub                    east edge on the clusters'  x 45.52 to 239.92 um,
                       east edge, centred in band  y 64.80 to 108.00 um
West section           hub x - die margin          43.52 um
Station strips         (66.2 - 43.2) / 2           11.50 um each
Keep-out               west section, band bottom   x 5.0 to 35.0 um,
                       + 1.5 um                    y 54.8 to 84.8 um
=====================  ==========================  ===========================

The keep-out ends 1.6 um below the centre line (y 86.4 um). The hub is
still held to 41.04 um of core height by the 12 um strips and the upright
SRAM, so its extra area went into width; at 194.4 um it clears the east
clusters' pin ranges by more than before.

Routed at commit 6ad7839 (``make route-cluster``, ``make route-hub``), the
partitions came to:

=========  ==========  ==========  ===========  ===========
Partition  Placed      Routed      Target       Own check
=========  ==========  ==========  ===========  ===========
Cluster    51.45%      53.95%      54%          PASS
Hub        48.75%      52.40%      52%          PASS
=========  ==========  ==========  ===========  ===========

The placed figures are the floorplan check's, the routed ones the own
layout-shares check's on the routed databases. The cluster first failed
detailed placement on this outline (DPL-0036 on two ack_data port flops):
the last run of mesh pins held two pins, and its region beside the
east SRAM's halo was narrower than a scan flop beside a tap. A last run of
fewer than half a run's pins now joins the run before it.
