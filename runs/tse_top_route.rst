Top clock tree and routing
==========================

The top was placed again over the routed partitions' views, then taken
through its clock tree, global and detailed routing, fill and extraction,
and streamed to GDS with each partition's own routed GDS inside. The runs
were ``make place-top``, ``make cts-top``, ``make route-top`` and ``make
picture-route-top``. The partitions' routed databases and views were used
as they stood (``build/tse_cluster/route_views``, ``build/tse_hub/route_views``)
and were not rebuilt. Make was given the views' LEF and Liberty files with
``-o``, because every level's netlist depends on every RTL file and the
last RTL change touched only the top's APB block.

Layout on the frozen outline
----------------------------

The top was laid out again on the die that the outline sized for the
routed stage gives (241.920 x 172.800 um, ``runs/floorplan_outline.rst``),
over the partitions routed at commit 6ad7839, with ``make route-top``. The
flow is the one described below, unchanged.

================  =======  =======  =======  ======  =========
Stage             Setup    Hold SS  Hold FF  Cells   Cell area
                                                     (um2)
================  =======  =======  =======  ======  =========
Placed            +22.3                      8,812   1,304.5
Clock tree        +2.0     +14.5    +6.5     9,531   1,482.4
Global route      -20.9    +16.4    +3.2     9,531   1,482.4
Repaired          -20.7    +27.4    +8.0     9,816   1,501.9
Routed            +4.4     +27.2    +7.6     9,816   1,501.9
================  =======  =======  =======  ======  =========

Global routing ended with no overflow (34 gcell edges over the adjusted
capacity, all within their free tracks) and detailed routing with no
violation. The worst routed setup path now runs from ``egress1_ready``
through the top's port buffer into the cluster's egress data registers,
and setup came back from the global route's estimate of -20.7 ps once the
wires were extracted. The taps spread over 9.5 ps at SS and 5.2 ps at FF,
insertion across both levels is 369.9 ps at SS and 235.8 ps at FF, and
hold repair inserted 367 cells (22.0 um2, 1.46% of the top's cell area).
The register block's local tree came out 5 ps early against the clusters'
mean (296.5 against 301.6 to 303.3 ps at SS).

The rest of this record describes the first route of the top on the
earlier outline (237.600 x 169.560 um), where the flow was developed.

The clock tree
--------------

The H-tree is placed by ``flow/tse_top/clock.tcl`` and routed on M6 and M7
alone. A root buffer at the west ``clk`` port drives a trunk buffer at the
west edge of the hub, 1.6 um above the keep-out. The trunk runs over the hub
to the middle of the array (x 118.8 um), where it splits north and south to
one buffer in each station strip. Each of these drives a bar along the
middle of its strip to a buffer at each end, right under the clusters'
clock pins (x 58.4 and 179.2 um). Every corner buffer drives the tap
buffers of its cluster and its station group. The north-west corner also
drives the register block's tap and the south-west corner the hub's tap, so
that every tap has the same five stages of LVT buffers and nearly the same
wire. The tap buffers are then sized until each tap arrives with the latest
cluster tap at both corners.

Local trees are built by the tree builder under the tap of each station
group and of the register block, and under the APB block's ``pclk``. They
are then padded with LVT buffers after their tap buffer until their mean
arrival at SS equals the cluster tap plus the cluster's internal insertion
(152.7 ps, the mean of the shortest and longest clock tree path of the
cluster's SS view at a 20 ps clock slew). The clusters' views are the
reference because the mesh ports reach the clusters' port registers
through a single port buffer, while their budgets count from the mean of
the top's own registers.

Figures are on the routed, extracted layout. A tap is a partition's clock
pin, or the output of the tap buffer above a local tree. The mean of a
partition adds the mean of its view's shortest and longest clock path to
its tap. Insertion across both levels is the latest tap plus the longest
path inside a partition (the hub's, 231.9 ps at SS), or the latest register
of the top if that is later.

==================  ==========  ==========  ===========  ===========
Tap                 Tap SS      Tap FF      Mean SS      Mean FF
                    (ps)        (ps)        (ps)         (ps)
==================  ==========  ==========  ===========  ===========
cluster0            151.8       95.9        304.5        187.0
cluster1            151.6       94.6        304.3        185.6
cluster2            151.3       95.8        304.0        186.8
cluster3            151.6       94.5        304.3        185.6
hub                 150.8       94.6        344.9        219.4
stations0           148.3       94.4        301.2        182.4
stations1           148.5       93.0        303.5        181.5
stations2           148.0       93.0        300.2        180.4
stations3           148.8       93.1        307.8        184.2
registers           144.3       91.8        302.3        178.9
==================  ==========  ==========  ===========  ===========

=================================  ===========  ==========
Figure                             Routed       Limit
=================================  ===========  ==========
Tap spread, SS                     7.5 ps       20 ps
Tap spread, FF                     4.1 ps       20 ps
Insertion across both levels, SS   382.7 ps     590 ps
Insertion across both levels, FF   242.8 ps
Station and register means         -4.1 to      (matched to
against the clusters' mean, SS     +3.5 ps      the clusters)
Hold cells                         802 cells,   8%
                                   47.3 um2,
                                   3.22%
=================================  ===========  ==========

The skew limit of 100 ps has no figure of its own here.
``report_clock_skew`` counts a partition at its pin and reads 237.8 ps
between a register of the top and the hub's pin, which leaves out the
hub's internal 194 ps. The top's own registers are held by sign-off's port
skew and clock checks, which passed. Between a station and the port
registers on either side, the means above are 4 ps from the cluster's and
40 ps from the hub's, whose input port registers lead its mean by 50 ps.

Figures
-------

Slack is in ps, at SS for setup and at both corners for hold. The placed
figure has an ideal clock, the tree's is on placement estimates, and the
routed figures are on extracted wires. Cells and area are the top's own.

================  =======  =======  =======  ======  =========
Stage             Setup    Hold SS  Hold FF  Cells   Cell area
                                                     (um2)
================  =======  =======  =======  ======  =========
Placed            +72.8                      8,847   1,305.3
Clock tree        +36.3    +21.7    +7.4     9,233   1,439.2
Global route      +33.9    +22.2    +2.7     9,233   1,439.2
Repaired          +37.8    +33.9    +7.3     9,774   1,471.9
Routed            +40.7    +32.3    +6.6     9,774   1,471.9
================  =======  =======  =======  ======  =========

Global routing ended with no overflow. It counted 30 gcell edges over the
capacity left by the 25% layer adjustment, all within their free tracks,
along the die edge beside the clusters' mesh pins. Detailed routing ended
with no violation, and the keep-out holds no cell, wire or via of the top
on any layer (checked on the routed database by ``route.tcl``). The worst
routed setup path is the 32-bit post counter (``u_counters.posts_q[0]`` to
``posts_q[31]``).

Cause and fix: the west branch
------------------------------

The first tree fed the hub and the register block from a branch of their
own in the west section, which is far shorter than the H. Its buffers were
sized, delay cells among them, to the clusters' taps on placement
estimates, where the taps came within 7.0 ps at SS and 21.1 ps at FF. Once
routed, the H's long M6 and M7 wires were faster than estimated and the
cells were not, and the spread was 37.6 ps::

    tap_cluster0_slow_ps 151.2
    tap_hub_slow_ps 183.1
    tap_registers_slow_ps 176.3

Both taps now hang on corners of the H, so that every tap has the same
cells and nearly the same wire, and the sizing no longer needs delay cells.

Cause and fix: clock gates at the leaves
----------------------------------------

The tree builder hung the register block's clock gates at the leaves of its
tree and did not balance the gated branches against it. The gated
registers came 50 to 85 ps late, and hold failed from the ungated ones
(worst -56.6 ps at FF before repair, from ``u_counters`` into
``u_config.mask_q``). The gates are now moved to the root of their local
tree after it is built.

Cause and fix: hold on the mesh inputs
--------------------------------------

The first local trees were padded in delay cells to the mean of the
cluster's and the hub's insertion. The mean of the top's registers then sat
above the clusters' mean, most of all at FF, where delay cells slow down
less than the clusters' LVT trees. The pads are now LVT buffers matched to
the clusters' insertion alone.

The mesh inputs still missed hold at FF, because their budgets count from
the mean of the top's registers with a minimum of 0, the cluster's port
registers lead its mean by 40 ps, and the uncommon clock path between a
station and a cluster carries the 5% derates. The ports met the clusters'
pins with no cell between, and hold repair put no buffer on those nets, so
748 mesh inputs stayed failing after repair::

    Startpoint: ingress0_data[43] (input port clocked by clk)
    Endpoint: u_cluster0 (rising edge-triggered flip-flop clocked by clk)
      69.33  206.53   library hold time
             -15.73   slack (VIOLATED)

Every port now gets a buffer of its own at placement, which the plan's
port budgets count on anyway. Hold then closed with 255 hold cells at the
tree stage.

===========================  ============  =============  ===========
Figure                       West branch,  Taps on the    Final
                             delay-cell    H, LVT pads,
                             pads          no port
                                           buffers
===========================  ============  =============  ===========
Tap spread, routed SS        37.6 ps       not routed     7.5 ps
Hold FF after repair         -3.3 ps       -15.7 ps       +6.6 ps
                             (routed)      (tree stage)   (routed)
===========================  ============  =============  ===========

Sign-off
--------

``signoff run signoff/tse_top.toml -j 4 --out
build/signoff-tse_top-full`` was run once on the routed layout, after its
``[files]`` were pointed at ``route.def`` and ``route.gds`` and the
partitions' ``[[macro]]`` entries at their routed views and GDS. It failed
on two items. Every timing, layout, deck, power, equivalence and bench
check passed::

    FAIL  levels       0 of 2 items passed, 0 s
            fail tse_cluster: .../signoff-tse_cluster-full/report.json says
            FAIL, but changed since: rtl/tse_apb_regs.sv
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tse_top: run once
            with --record, and commit it
    OPEN  mutants      1 of 2 items passed, 1409 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL tse_top (not signed off): 27 passed; failed: levels,
    record; open: mutants

The levels item fails because the partitions' own runs failed (gate
simulation and mutants, see their routing records) and the RTL has
changed since. The record item needs a run with ``--record``, which was not
part of this run. The mutants are on the pending list.

=========================  ==========  ==============
Figure                     Sign-off    Limit
=========================  ==========  ==============
Setup slack (SS)           +46.0 ps    0
Hold slack (FF)            +8.1 ps     0
Mean clock arrival (SS)    302 ps      none
Clock skew, own registers  49.4 ps     100 ps
Port register skew         25.7 ps     58.8 ps
Clock slew (TT)            25.5 ps     60 ps
IR drop                    1.44%       1.5%
Power                      109.6 mW    (partitions as
                                       their own runs)
Router violations          0           0
DRC                        passed      (82 of 408
                                       windows)
=========================  ==========  ==============

The slack is timed by the partitions' views, not flat.

The project's own layout checks were run on the final routed database,
with their logs kept in the scratch folder. The shares check counts 802
hold cells (47.3 um2, 3.22%) and no port buffer resized into a delay cell,
with SLVT at 0.12%, and passes. Its earlier FAIL at 8.91% in the own checks'
record was taken on the first routed top, the west-branch layout above. The
channels check passes, with no cell and no shape in the keep-out on M1 to
M7.

Open
----

On the first route the port buffers lay 20 to 70 um from their pins (689 of
1,112 between 50 and 60 um). The die margin along the clusters' mesh edges
holds no rows, so the buffers went to the channels and station strips, and
each mesh net crosses its cluster twice on M6 and M7. The frozen outline
keeps the same 2 um margin, so this holds on the current layout too, though
the distances were not measured again. Setup and hold close, but rows along
those edges would need a wider die margin. The floorplan check was not run
on the routed layout, because its scan walk cannot pass the hold cells and
its wire walk does not run there. The keep-out is checked by the route
script and by the own channels check.
