=============================
Duiker-TSE integration notes
=============================

Duiker-TSE reaches chip integration as one hardened block, ``tse_top``, built
in ASAP7 for ``clk`` at 850 MHz (1.176 ns) and ``pclk`` at 100 MHz. Its GDS
already holds the layouts of its four ``tse_cluster`` instances and its
``tse_hub``, so you place only the top. The partitions are handed over too,
with the views that the top was laid out over, so that you can time the
design flat and review the partitions' edges.

Eight releases have been handed over. Release 1.1 changes the top alone: an
ECO on release 1.0's final top layout adds the MASK_HOLD bit of CONTROL (see
Mask hold below) and stitches its register into scan chain 23. Its
partitions are those of release 1.0, file for file. Release 1.2 adds a
second speed grade of release 1.1, with ``clk`` at 1.0 GHz (1.000 ns), laid
out anew at every level in the same outlines and with the same pins (see
The 1.0 GHz grade below). Release 1.3 builds the grade again with spare
cells at every level and makes ``QUIET_CYCLES`` reset to 602 on that base
by a change in metal only (see Release 1.3: spare base and quiet-time reset
below). Release 1.4 builds the grade once more, with clock gates on every
SRAM port and on the register banks that are loaded seldom, and with the
same pins (see Release 1.4: low-power revision below). Release 1.5 lays
release 1.4 out again for another die slot (see Release 1.5: row-slot
derivative below). Releases 1.1.1 and 1.5.1 mend the hub of releases 1.1 and
1.5 and time ``scan_en`` in shift mode, in the released outlines and pins
(see Releases 1.1.1 and 1.5.1: mended hub below), and releases 1.1.2 and
1.5.2 mend its upload arbiter as well (see Releases 1.1.2 and 1.5.2: mended
upload arbiter below). A figure in these notes belongs to release 1.0 unless it
is marked as release 1.1's, the grade's or that of a later release, and was
not measured again on the 1.1 top.

The hand-off set
================

Each level has a folder ``build/handoff/tse_LEVEL`` (release 1.0) or
``build/handoff-1.1/tse_LEVEL`` (release 1.1) that holds the files below.
All of them come from the final layout of that level, which the ECO stage
writes from the routed one. The top of release 1.1 comes from the mask-hold
ECO's final layout in ``build/mask_hold``, which ``make mask-hold`` writes
from release 1.0's.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``tse_LEVEL.gds``          final layout, streamed from the DEF of the ECO stage
``tse_LEVEL.lef``          abstract: outline, pins, supply pins, obstructions
``tse_LEVEL_SS.lib``       timing view at SS, likewise ``_TT`` and ``_FF``
``tse_LEVEL.v``            final netlist of the router, with filler and tap cells
``tse_LEVEL.spef``         parasitics extracted from the routed layout
``tse_LEVEL_func.sdc``     constraints of the functional mode, plain SDC
``tse_LEVEL_shift.sdc``    constraints of the scan shift mode, plain SDC
``tse_LEVEL_pins.csv``     signal pins by edge, in order along each edge
``manifest.sha256``        checksum of every file, the commit, the state of the sources
=========================  ====================================================

The partitions' LEF and Liberty files are the ones that the top was laid out
over, copied unchanged. The top's are written from its routed database, one
session a corner, in the same way. Each timing view is written from the
level's constraints without their driving cells, because the writer would
otherwise count the clock port's driver into every arc and make hold at the
next level look better than it is.

Rebuilding the set
------------------

You build the set with ``make handoff``, or one level with ``make
handoff-cluster``, ``handoff-hub`` or ``handoff-top``. The top's target
builds the partitions' first, because it reads their views. The target
takes every level's layout as it stands and never reruns placement or
routing. Each level must therefore have been routed before, with ``make
route-cluster``, ``route-hub``, ``route-views-cluster``, ``route-views-hub``
and ``route-top``. The whole set takes about a minute.

The target fails if an input is missing, if a level's views are older than
its routed database, or if the top's layout is older than a partition's views
or GDS. A level is written into ``tse_LEVEL.partial`` and moved into place
only after every file has been read back (see Read-back checks below), so a
folder named ``tse_LEVEL`` is always complete. The session logs are kept in
``build/handoff/logs``.

The manifest starts with three comment lines: the commit that was checked
out, the sources (RTL, constraints, flow and tool scripts) that differed from
it, and whether make held the routed layout current with those sources. To
verify a copy of the set, run ``sha256sum -c manifest.sha256`` in its folder.

Release 1.1
-----------

You build release 1.1's set with ``make handoff-1.1``, after ``make
handoff``. It runs the same rules into ``build/handoff-1.1``, with the top
taken from ``build/mask_hold`` in place of ``build/tse_top``, and writes the
partitions again from their release 1.0 routed files. The top's manifest
then tells whether make holds ``build/mask_hold/final.gds`` current with the
sources, and the sources it watches include the ECO's patches (``eco``).

Two steps follow the read-back. The scan chains of the ECO's netlist
``build/mask_hold/final.v`` are traced, with the partitions' final netlists,
and the target fails unless chain 23 has 472 flops and a true output. Then
every file of ``build/handoff-1.1/tse_cluster`` and ``tse_hub`` is compared
with its namesake in ``build/handoff`` by SHA-256, and the target fails on a
file that differs or is in one set only. Of the manifests only the checksum
lines are compared, because the comment lines record the commit and the
sources at the time each set was written.

In the run of ``make handoff-1.1`` of that clean run, all 11
files of ``tse_cluster`` and all 11 of ``tse_hub`` were identical to those
that ``make handoff`` had written into ``build/handoff`` from the same
routed files. The partitions' hand-off files of release 1.1 are therefore
those of release 1.0, and the top's are the only new ones.

The 1.0 GHz grade
-----------------

Release 1.2 adds the 1.0 GHz grade of release 1.1: the same RTL with
MASK_HOLD, the same testbench, the same outlines, pins and pin order, laid
out anew at every level with ``clk`` at 1.000 ns. The die takes either
grade without a change to its floorplan. ``pclk`` stays at 100 MHz and the
shift clocks at 10 ns.

You build the grade's set with ``make handoff-1ghz``, after ``make
handoff-1.1``. It runs the same rules into ``build/handoff-1ghz``, with every
level taken from ``build/tse_LEVEL_1ghz``, and writes the constraints and
timing views with the grade's clock (``TSE_GRADE=1ghz``). The folders hold
the same files as release 1.1's. Two steps follow the read-back. The scan
chains of the grade's top are traced with its partitions' final netlists,
and each level's pin table is compared with release 1.1's, which it must
equal byte for byte.

The grade's constraints keep every budget that is a time, so the mesh
ports keep 500 ps in on ingress and ``egress*_ready``, 470 ps in on acks and
590 ps out. The budgets given as a share of the period follow the clock: the
partitions' ports at 60% outside take 600 ps, and the top's scan ports on
``clk`` 200 ps. The Duiker-TSE specification gives the whole table in
section 1.0 GHz grade.

Software must program ``QUIET_CYCLES`` from the grade's clock, because the
same count is 15% shorter in time at 1.0 GHz. The reset value of 512 cycles
is 602 ns at 850 MHz and 512 ns in release 1.2's grade, and the longest
sync-to-ack round trip at full rate is 454 ns and 386 ns. Release 1.3's ECO
top and release 1.4 reset the count to 602, which is 602 ns in the grade. The Duiker-TSE
interface specification gives these in section Quiet time and ack delay.

The figures below come from the clean run of release 1.2 (commit 3131c41):
the grade's whole sign-off runs, its flat timing and clock-tree checks on the
final netlists and parasitics of all three levels, and its layout-share
checks. Power and IR drop rest on the SRAM's typical view and are estimates.

==========================================  ===========  ===========  =============
Figure, 1.0 GHz grade                       Cluster      Hub          Top
==========================================  ===========  ===========  =============
Setup slack, func, SS                       +19.7 ps     +50.0 ps     +38.3 ps
Hold slack, FF                              +6.8 ps      +3.9 ps      +7.5 ps
Flat setup (SS) and hold (FF)                                         +33.0, +4.9 ps
Port register skew (limit 50.0 ps)          28.8 ps      40.0 ps      24.1 ps
Tap spread, flat, SS and FF                                           6.7, 3.2 ps
Insertion, clk port to any register, SS                               381.1 ps
Skew between any two registers, SS / FF                               71.1 / 55.0 ps
Clock slew at any clock pin, flat, TT                                 40.8 ps
Utilization, routed                         54.45%       52.70%       81.91%
Hold buffers, share of cell area            3.06%        3.56%        4.34%
SLVT cells                                  0.00%        1.49%        0.00%
Static IR drop, SRAMs at 4.71 mW            0.74%        0.46%        0.98%
Power at the workload                       25.1 mW      26.2 mW      129.7 mW, die
==========================================  ===========  ===========  =============

The hub's SLVT cells are its clock tree. The grade's set was read back like
release 1.1's, on the router's SPEF with both corners loaded (logs in
``build/handoff-1ghz/logs``). Every manifest names commit 3131c41 with no
source changed and every layout current.

=======  =====  ==============  ============
Level    Mode   Setup, SS       Hold, FF
=======  =====  ==============  ============
cluster  func   +16.4 ps        +6.5 ps
cluster  shift  +3,727.5 ps     +6.5 ps
hub      func   +37.6 ps        +5.0 ps
hub      shift  +3,698.8 ps     +5.0 ps
top      func   +33.9 ps        +5.9 ps
top      shift  +832.6 ps       +5.9 ps
=======  =====  ==============  ============

Release 1.3: spare base and quiet-time reset
--------------------------------------------

Release 1.3 is the 1.0 GHz grade built again with spare cells at every level
(the spare base), and one metal-only change made on it: ``QUIET_CYCLES``
resets to 602, so that the quiet time at QUIET_CYCLES' reset value is
602 ns in both grades. Outlines, pins, pin order, clocks, modes and chains are the grade's.
The Duiker-TSE specification, section Spare cells, gives the groups, their
counts and where they are placed.

You build both sets with ``make handoff-1.3``, after the layouts of the
spare base and of the ECO (``make signoff-1ghz-spare`` and ``make
signoff-quiet-reset`` build them). The spare base's set goes to
``build/handoff-1.3/spare_base`` and the ECO's to
``build/handoff-1.3/quiet_reset``. The ECO's partitions are the spare base's,
and the target fails unless every file of their sets is identical by
SHA-256. It also traces the scan chains of both tops and fails unless each
level's pin table equals that of release 1.2's grade, which equals release
1.1's.

Each level's folder of these sets holds two more files than the grade's.

================================  ============================================
File                              Contents
================================  ============================================
``tse_LEVEL_spares.csv``          every spare cell: instance, cell, x and y in
                                  um, orientation, free or used
``tse_top_changed_masks.txt``     the ECO's set only: the masks that differ
                                  from the spare base's top, one a line
================================  ============================================

The spare table is written from the level's final database. A spare is
used once an input has left its group's tie or an output drives a load.

Making a metal-only change on this base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that fits into the free spares of a level can be made without new
base masks. The quiet-time reset is the example, and
``flow/tse_top/quiet_reset.tcl`` is the script to start from. The steps are:

1. Apply the RTL change as a patch to a copy, and synthesize the copy, so
   that the equivalence check has the netlist to compare against.
2. Find by query the registers and nets that the change touches and the
   nearest free spares of the kinds needed. Lift dont_touch on the chosen
   spares only, and rewire them.
3. Stop if a touched net already has a shape on V4 or above.
4. Route only the touched nets, on M2 to M4, in a session read from the
   DEF in which every other net is held as special wiring, and splice
   their wiring into the DEF. Do not let the router touch anything else.
5. Compare the new GDS with the base's layer by layer
   (``flow/compare_masks.py``). Only V1, M2, V2, M3, V3 and M4 may differ.
6. Sign off the new top with a configuration whose ``[frozen]`` table starts
   from the base's final DEF, and whose goals hold cells added, removed,
   moved and resized at 0 and nets rerouted at the number of touched nets.

Inside a partition, the change must also keep the partition's pins, so that
the top is not laid out again.

The quiet-time reset ECO
~~~~~~~~~~~~~~~~~~~~~~~~

602 is 0x025A and 512 is 0x0200, so bits 1, 3, 4 and 6 of
``u_apb.quiet_cycles_q`` load 1 in place of 0 while the synchronized
``presetn`` is low. Each takes an inverter and a NAND2 of the spare groups
beside the APB block: D = NAND2(INV(D before), reset), which is the old D
outside reset and 1 in it. The reset comes from a leaf net of the
``presetn`` synchronizer's tree inside the APB block. The registers are on
``pclk``, so the change costs no ``clk`` timing.

The change uses 8 of the top's 96 spare cells: an inverter and a NAND2 of
each of groups 0, 1 and 2, the three beside the APB block. The ECO's spare
table marks them used. It touches 16 nets, all routed on M2 to M4, and
changes the masks V1, M2, V2, M3, V3 and M4. Every new VIA12 lands inside a
cell pin's M1, so M1 is unchanged. No cell was added, removed, moved or
resized.

The figures below are from the whole sign-off runs of the spare base and of
the ECO's top, with flat timing and the own checks on their layouts. Power
and IR drop rest on the SRAM's typical view and are estimates. The ECO's
top has the spare top's figures, except that its bench resets
``QUIET_CYCLES`` to 602.

==========================================  ===========  ===========  =============
Figure, spare base of the 1.0 GHz grade     Cluster      Hub          Top
==========================================  ===========  ===========  =============
Setup slack, func, SS                       +28.4 ps     +83.2 ps     +44.7 ps
Hold slack, FF                              +6.3 ps      +5.5 ps      +4.7 ps
Flat setup (SS) and hold (FF)                                         +37.1, +5.5 ps
Port register skew (limit 50.0 ps)          30.7 ps      42.7 ps      26.9 ps
Skew between any two registers, flat, SS                              87.7 ps
Insertion, clk port to any register, SS                               380.6 ps
Clock slew at any clock pin, flat, TT                                 47.9 ps
Utilization, routed                         54.41%       52.29%       81.87%
Hold cells, share of cell area              2.56%        3.99%        2.84%
SLVT cells                                  0.00%        1.57%        0.00%
Spare cells                                 120 a copy   90           96
Static IR drop, SRAMs at 4.71 mW            0.56%        0.47%        0.97%
Power at the workload                       25.0 mW      26.2 mW      129.5 mW, die
==========================================  ===========  ===========  =============

The flat skew of 87.7 ps is within the 100 ps limit but 16.6 ps over the
grade's. Its ends are a cluster's early input-port registers and the hub's
retire registers (Spare base of the 1.0 GHz grade, the run record).

Release 1.4: low-power revision
-------------------------------

Release 1.4 is the 1.0 GHz grade built again, over the spare base's stages,
from an RTL with a clock gate on every SRAM port and on the register banks
that are loaded seldom. Outlines, pins, pin order, budgets, clocks, modes and
spare groups are those of release 1.3's spare base. The Duiker-TSE
specification, section Power, gives the gates, the clock trees and the power
ceilings.

You build the set with ``make handoff-1.4``, after the revision's layouts
(``make signoff-1ghz-lp`` builds them). It writes one set for the three
levels to ``build/handoff-1.4/low_power``, with the files of release 1.3's
spare base set, spare tables included, and reads every file back in the same
way. It then traces the scan chains of the revision's top with its
partitions' final netlists, and fails unless each level's pin table equals
the grade's byte for byte and every level has its spare table. The grade's
pin tables are written from its final DEFs into
``build/handoff-1.4/grade_pins``.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Nothing at the ports changes, so the die takes release 1.4 in place of
release 1.3 without a change to its floorplan, its constraints or its
connections. The gates take ``scan_en``, which is already a port of every
level, and in shift mode ``scan_en`` opens every gate.

``QUIET_CYCLES`` resets to 602 (602 ns in the grade) in the RTL, from
synthesis on, so no metal ECO is needed for it and the set has no list of
changed masks. MASK_HOLD is in CONTROL[16] as in every release since 1.1.
Software programs the quiet time as for release 1.3's ECO top.

The scan chains are stitched again by placement, and you must take their
lengths and outputs from the chain trace of ``make handoff-1.4`` (log
``build/handoff-1.4/low_power/logs/tse_top_scan_chains.log``).

Power
~~~~~

The table sets the revision beside release 1.3's spare base, at TT in mode
func with the workload's activity. Power, macro and logic figures are
sign-off's. Idle figures are the flow's, over the window from 3830 ns to the
end of the workload run, in which no batch is in flight, with the SRAMs at
their Liberty power only. Every figure that holds an SRAM rests on its
typical-only Liberty and is an estimate. The top's macro figure is its
partitions' power. Release 1.3's rows are the spare base's (Power of the
spare base, the run record).

=======  =======  ============  ============  ============  ============  ============
Level    Release  Power         Macros        Logic         Idle logic,   Idle SRAMs,
                                                            flow          flow
=======  =======  ============  ============  ============  ============  ============
cluster  1.3      25.02 mW      20.45 mW      4.57 mW       3.90 mW       11.02 mW
cluster  1.4      14.01 mW      10.70 mW      3.31 mW       2.12 mW       0.26 mW
hub      1.3      26.16 mW      20.45 mW      5.71 mW       3.22 mW       11.02 mW
hub      1.4      18.42 mW      13.73 mW      4.69 mW       1.96 mW       0.26 mW
top      1.3      129.46 mW     126.25 mW     3.22 mW       2.85 mW
top      1.4      76.73 mW      74.46 mW      2.28 mW       1.16 mW
=======  =======  ============  ============  ============  ============  ============

The revision's sign-off figures are those of its whole sign-off runs, each of
which ended in SIGNOFF PASS with its power goals met. The top's power is the
whole die's, 40.7% below the spare base's.

Clock
~~~~~

Inside each partition, every SRAM's ``rclk`` and ``wclk`` are driven by a
gate of their own, so an SRAM's clock pins toggle only in cycles in which
its port is enabled. The two gates of an SRAM share a buffer fed from the
partition's tree. The clock arcs of the partitions' timing views carry the
revision's insertion.

The hub's ungated input-port registers lead its mean arrival by 40 ps, as in
the grade, and its gated ack payload registers take no lead. The cluster's
input-port registers lead by 25 ps in place of 30 ps, so that they are no
longer the die's earliest registers. On the flow's extraction of the three
final layouts the flat skew at SS is 73.4 ps (86.5 ps for the spare base on
the same extraction), insertion 397.1 ps and the tap spread 8.2 ps, and the
worst clock slew at TT is 47.3 ps, at a hub SRAM's ``wclk``.

These are not sign-off figures. On sign-off's parasitics the revision's own
flat clock check gives 74.3 ps of skew at SS (87.7 ps for the spare base),
399.0 ps of insertion, 7.5 ps of tap spread and 47.4 ps of clock slew at TT,
and flat timing gives +17.3 ps of setup at SS and +6.8 ps of hold at FF
(+37.1 and +5.5 ps for the spare base).

Release 1.5: row-slot derivative
--------------------------------

Release 1.5 is release 1.4 laid out again for another slot of the compute
die, 295.920 x 147.960 um against the south side of the last mesh row. RTL,
bench, clocks, modes, budgets, spare groups and power ceilings are release
1.4's. The outlines, the places of the partitions and every pin are new. The
Duiker-TSE specification, section Row-slot derivative, gives the floorplan,
the pin ranges, the keep-out and the clock tree.

You build the set with ``make handoff-1.5``, after the derivative's layouts
(``make signoff-row`` builds them). It writes each level to
``build/handoff-1.5/tse_LEVEL`` with the files of release 1.4's set, spare
table included, and reads every file back in the same way. It then traces
the scan chains of ``build/tse_top_row/final.v`` with the partitions' final
netlists (log ``build/handoff-1.5/logs/tse_top_scan_chains.log``), and fails
unless every level has its pin table and its spare table. The pin tables
(``tse_LEVEL_pins.csv``) hold the slot's positions, so they are not compared
with those of an earlier release.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Release 1.5 goes into the row slot of the compute die, not into release
1.4's place, and you connect it from its own pin tables. The mesh ports leave
through the north edge alone, and the west edge carries APB, the clocks, the
resets and scan, as before. The thermal monitor goes into the keep-out at
x 255.996 to 285.996 um and y 15.36 to 45.36 um. The hand-off opens it in the top's LEF from the routed layout's
blockage, as for release 1.4, and the read-back checks that it is open.

The port budgets are release 1.4's, and the table in Port budgets below
holds with the periods of the 1.0 GHz grade (600 ps at 60% of the period in
func). The top's constraints are the same file. Software sees no change, and
``QUIET_CYCLES`` resets to 602 as in release 1.4. Take the chain lengths and
outputs from the chain trace of ``make handoff-1.5``.

Pin order in the slot
~~~~~~~~~~~~~~~~~~~~~

Each cluster's 278 mesh ports lie on the top's north edge within that
cluster's x span, straight over the cluster's own pins. The figures below
are the pin positions in the top's final DEF of release 1.5 (commit 43cac29).

===========  ===========  ====================  =========================
Mesh ports   Orientation  x span (um)           Order from west to east
===========  ===========  ====================  =========================
cluster 0    R0           4.188 to 66.780       the cluster's order
cluster 1    R0           79.164 to 141.756     the cluster's order
cluster 2    MY           154.188 to 216.780    reversed
cluster 3    MY           229.164 to 291.756    reversed
===========  ===========  ====================  =========================

The cluster's order runs ``ingress_valid``, ``ingress_ready``,
``ingress_data[0]`` to ``[79]``, then the egress ports and the ack ports in
the same pattern. Clusters 0 and 1 take it from west to east, so
``ingress0_data[0]`` lies at x 4.668 um and ``ingress0_data[79]`` at
22.524 um. Clusters 2 and 3 are mirrored, and the whole sequence runs from
east to west. ``ingress2_valid`` is the easternmost pin of cluster 2's group
(x 216.780 um) and ``ack2_data[95]`` the westernmost (x 154.188 um), and
within each bus bit 0 lies furthest east, so ``ingress2_data[0]`` is at
x 216.300 um and ``ingress2_data[79]`` at 198.444 um. Cluster 3 follows the
same pattern.

The pins of every level are placed as follows (positions in the final DEFs
of release 1.5 (commit 43cac29), in each level's own coordinates):

=======  ======  =====  =====  =====================================================
Level    Edge    Pins   Layer  Pins along the edge
=======  ======  =====  =====  =====================================================
top      north   1,112  M5     mesh ports of clusters 0 to 3, as above
top      west    135    M4     ``pclk`` (y 2.268 um), ``presetn``, ``rst_n``, APB,
                               scan (up to y 49.932 um), ``clk`` (y 51.132 um)
cluster  north   278    M5     ingress, egress and ack ports (x 2.172 to 64.764 um)
cluster  south   289    M5     reset, configuration, events and scan (x 9.996 to
                               30.972 um), ``clk`` (x 33.468 um), hub links
                               (x 35.004 to 64.908 um)
hub      north   1,068  M5     links of cluster 0 (x 8.076 to 44.988 um),
                               cluster 1 (x 47.100 to 84.012 um), cluster 2
                               (x 86.124 to 123.036 um) and cluster 3
                               (x 125.196 to 162.108 um)
hub      west    270    M4     ``config_domain_mask`` (y 1.068 to 34.044 um),
                               ``clk`` (y 21.612 um), ``config_quiet``,
                               ``event_completion``, ``rst_n``, scan (up to
                               y 41.916 um)
=======  ======  =====  =====  =====================================================

No level has a pin on its east edge, and the top and the hub have none on
their south edge. The hub takes the links of clusters 0 and 1 in the
cluster's order, from ``upload_request`` at the west to ``ack_data[95]``.
Those of clusters 2 and 3 run in reversed order, from ``ack_data[95]`` at the
west to ``upload_request``, as the mirrored clusters' pins run above them.

Clock
~~~~~

``clk`` enters the top at the west edge in the middle of the station strip,
and its tree runs along the strip on M6 (see the specification, section
Row-slot derivative). The cluster's clock pin is at the middle of its south
edge, just west of its hub-side range, and the hub's at the middle of its
west edge, as in release 1.4. The timing views carry each level's insertion as
before.

Releases 1.1.1 and 1.5.1: mended hub
------------------------------------

Releases 1.1.1 and 1.5.1 replace the hub of releases 1.1 and 1.5 with one
whose multicast applies the domain masks in force when the outputs take an
entry, and time ``scan_en`` in shift mode (release notes, Known defects). The
ports, pins, outlines, registers and budgets stay as released, and software
sees no change except that a mask update now reaches an entry that waits for
an egress credit.

You build the sets with ``make handoff-1.1.1`` and ``make handoff-1.5.1``,
after the layouts (``make signoff-flit-mask`` and ``make
signoff-row-flit-mask`` build them). Each writes every level to
``build/handoff-1.1.1`` or ``build/handoff-1.5.1`` and reads it back as
before, with the hub taken from ``build/tse_hub_flit_mask`` or
``build/tse_hub_row_flit_mask``. Release 1.5.1's set has the spare tables of
release 1.5's.

=====================================  =============================================
Files                                  Against release 1.1 or 1.5
=====================================  =============================================
``tse_hub.gds``, ``.v``, ``.spef``,    new
``tse_hub_*.lib``
``tse_hub.lef``, ``tse_hub_pins.csv``  as released (the abstract is byte-identical)
``tse_top.gds``                        new, with the new hub inside
``tse_top.v``, ``.spef``, ``.lef``,    the released top's layout
``tse_top_pins.csv``
``tse_top_*.lib``                      written again over the new hub's views
``tse_cluster.*``                      the released cluster's layout
``tse_LEVEL_shift.sdc``                ``scan_en`` free with its budget
=====================================  =============================================

If you have placed release 1.1's or 1.5's top, you can take the new one as
it stands, because its outline, pins and abstract are unchanged. Time it
with the new views. Release 1.5.1's top reads +2.4 ps of hold at FF over
the new hub's views (release 1.5 +9.0 ps). Apply the shift SDC of the new set
to time ``scan_en`` from your tester's port.

Releases 1.1.2 and 1.5.2: mended upload arbiter
------------------------------------------------

Releases 1.1.2 and 1.5.2 replace the hub of releases 1.1.1 and 1.5.1 with
one whose upload arbiter grants a cluster that waits for a bank after at
most 15 grants to other clusters (specification, Bank hand-over; release
notes, Known defects). Everything else stands as in releases 1.1.1 and
1.5.1: ports, pins, outlines, registers, budgets, the tops' and clusters'
layouts, and the multicast's mend.

You build the sets with ``make handoff-1.1.2`` and ``make handoff-1.5.2``,
after the layouts (``make signoff-bank-wait`` and ``make
signoff-row-bank-wait`` build them). Each writes every level to
``build/handoff-1.1.2`` or ``build/handoff-1.5.2`` and reads it back, with
the hub taken from ``build/tse_hub_bank_wait`` or
``build/tse_hub_row_bank_wait``. The files compare with release 1.1.1's and
1.5.1's as those did with release 1.1's and 1.5's: the hub's GDS, netlist,
parasitics and views are new, its LEF and pin table byte-identical, the
top's GDS new with the new hub inside and its views written again over the
new hub's, and everything else the released layouts'. Time the top with
the new views: release 1.5.2's top reads +9.0 ps of hold at FF over them
(release 1.5.1 +2.4 ps).

Outlines
========

The die is 241.920 x 172.800 um. The figures below are those of the routed
DEFs, and the derivation is in the outline record (Outline from the first
netlists, section Sized at the routed stage). Offsets are the lower-left
corners of the placed partitions in the top.

==============  ==================  =====================  ===========
Instance        Size (um)           Offset in top (um)     Orientation
==============  ==================  =====================  ===========
``u_cluster0``  115.344 x 51.300    2.016, 119.500         R0
``u_cluster1``  115.344 x 51.300    124.608, 119.500       R0
``u_cluster2``  115.344 x 51.300    2.016, 2.000           MX
``u_cluster3``  115.344 x 51.300    124.608, 2.000         MX
``u_hub``       194.400 x 43.200    45.552, 64.800         R0
==============  ==================  =====================  ===========

The top keeps an area of 30 x 30 um at x 5 to 35 um and y 54.8 to 84.8 um
free of cells and of routing on M1 to M7, for the die's thermal monitor.
The top's LEF obstructs every layer that the top uses over the whole die
except this area, which is left open so that you can place the monitor in it.
The other layers are closed, so your router will not enter the top on them.

Layout figures
--------------

These are the figures of the release run's final layouts, from the
project's layout-share and channel checks (Own checks, section Results on
the current layouts). Hold buffers are the cells that hold repair inserted
or turned into delay cells, over the standard-cell area. Utilization counts
cells, taps and macros over the core.

=======  ============  ============  ===========  ======================================
Level    Hold buffers  SLVT cells    Utilization  Channels
=======  ============  ============  ===========  ======================================
cluster  2.54%         0.06%         54.11%
hub      2.98%         2.20%         51.14%
top      5.72%         0.01%         81.79%       7.25 um between the clusters of each
                                                  row, 11.50 um strips above and below
                                                  the hub, 0 east of the hub
=======  ============  ============  ===========  ======================================

The limits are under 8% for hold buffers, 32% for SLVT cells, 54% (cluster)
and 52% (hub) within a point for utilization, and 12 um for a plain
channel. The top's utilization has no target, since its core is mostly the
partitions.

Pins
====

Every pin table lists the level's signal pins with their direction, edge,
layer and the centre of the pin shape in the level's own coordinates. Pins
on the north and south edges are ordered from west to east, those on the
west edge from south to north. Bits of a bus follow the same order, bit 0
first. Clusters 2 and 3 are mirrored at the top (MX), so their north edge
faces south there, with the same x order. No level has a pin on its east
edge.

=======  ======  =====  =====  =====================================================
Level    Edge    Pins   Layer  Pins along the edge
=======  ======  =====  =====  =====================================================
top      north   556    M5     mesh ports of cluster 0 (x 14.6 to 104.7 um) and
                               cluster 1 (x 137.2 to 227.3 um)
top      south   556    M5     mesh ports of clusters 2 and 3, at the same x
top      west    135    M4     ``clk`` (y 86.412 um), ``pclk``, ``presetn``,
                               ``rst_n``, APB, scan (up to y 118.4 um)
cluster  north   278    M5     ingress, egress and ack ports (x 12.6 to 102.7 um)
cluster  south   289    M5     reset, configuration, events and scan (x 34.2 to
                               55.2 um), ``clk`` (x 57.660 um), hub links (x 81.4
                               to 113.3 um)
hub      north   534    M5     links of cluster 0 (x 37.9 to 69.8 um) and
                               cluster 1 (x 130.2 to 162.1 um)
hub      south   534    M5     links of clusters 2 and 3, at the same x
hub      west    270    M4     ``config_domain_mask`` in two runs of 128 around
                               ``clk`` (y 21.612 um), then ``config_quiet``,
                               ``event_completion``, ``rst_n`` and scan
=======  ======  =====  =====  =====================================================

The ports themselves are specified in the Duiker-TSE interface
specification, section Top-level ports.

Clock
=====

``clk`` enters at the west edge of the top and drives an H-tree on M6 and M7
to equal-delay taps at every partition's clock pin, at the four station
groups and at the top's register block. Each partition builds its own tree
from its clock pin. ``pclk`` enters beside ``clk`` and has a small tree in
the APB block. The timing views carry each level's clock insertion as clock
tree path arcs.

The figures below come from the release run (commit ed4af0c): the top's
whole sign-off run and the project's flat clock-tree check on the final
netlists and parasitics of all three levels (Own checks, section Results on
the current layouts):

=========================================  ==================  ==========
Figure                                     Measured            Limit
=========================================  ==================  ==========
Tap spread, flat, SS and FF                6.7, 4.1 ps         20 ps
Insertion, clk port to any register, SS    384.8 ps            590 ps
Insertion, clk port to any register, FF    248.4 ps
Skew between any two registers, SS         78.6 ps             100 ps
Skew between any two registers, FF         59.2 ps             100 ps
Mean clock arrival at the top, SS          306 ps
Clock-pin slew at TT (sign-off)            23.6 ps             60 ps
Clock slew at any clock pin, flat, TT      38.2 ps             60 ps
=========================================  ==================  ==========

Power
=====

Each level has one supply net pair, ``VDD`` and ``VSS``, and no power
domains. The supply pins are the straps of the level's top grid layer.

=======  ============  ============================================================
Level    Supply pins   Grid
=======  ============  ============================================================
top      M7            rails on M1 and M2, M5 straps in its own rows, M6 straps
                       every 5.4 um and M7 straps every 10.8 um (0.288 um wide)
                       over the whole die, an extra M6 pair across the middle
                       of each row of clusters and a narrow one over the north
                       edge rows, partitions joined from M6 to their M5 pins
cluster  M5            rails on M1 and M2, M5 straps every 5.4 um (0.12 um wide),
                       SRAM supply bars on M4 joined to the M5 straps
hub      M5            as the cluster
=======  ============  ============================================================

You connect the top at its M7 straps (24 ``VDD`` and 25 ``VSS`` shapes in
the LEF). The static IR drop budget is 3% per rail across the top and its
partitions, 1.5% in each level, as the Duiker-TSE specification gives in
section IR drop. The release run measured 0.83% at the top, 0.51% in the
cluster and 0.40% in the hub (estimates, see Estimates and limits below).
The drop of your grid above M7 comes on top of that.

Power at the sustained workload is 110.2 mW for the whole top (an
estimate). Of it, 107.5 mW are the partitions' own runs, 21.3 mW a cluster
and 22.2 mW for the hub, each with its two SRAMs at the 4 mW that the limits
give. The activity comes from the workload run on the top's final netlist,
each partition's from its own final netlist in the same bench.

Port budgets
============

Every budget counts from the mean clock arrival at the level's registers, so
neither the H-tree nor a partition's own tree eats into it. In the written
SDC each delay therefore names a register's clock pin as ``-reference_pin``.
Every minimum input and output delay is 0.

==============================================  ===============  ==============
Ports                                           Cluster          Top
==============================================  ===============  ==============
``ingress*_data``, ``ingress*_valid``,          555 ps in        500 ps in
``egress*_ready``
``ack*_data``, ``ack*_valid``                   525 ps in        470 ps in
``egress*_data``, ``egress*_valid``,            645 ps out       590 ps out
``ingress*_ready``, ``ack*_ready``
APB (``pclk``)                                                   4.5 ns each way
``scan_en``, scan ports on ``clk``              60% of clk       20% of clk
Scan chain 23 (``pclk``)                                         2 ns
Resets (``rst_n``, and ``presetn`` at the top)  60% of clk       at most 1 ns,
                                                                 no hold check
==============================================  ===============  ==============

The hub budgets every port, and the cluster its hub links, configuration and
event ports, at 60% of the clock period outside (705.6 ps in func, 6 ns in
shift). The cluster's mesh budgets are the top's plus the top's port buffer
(55 ps with the late derate), because the top passes every mesh port through
one buffer.

These figures agree with the Duiker-TSE specification, section Partition
ports.

Modes and scan
==============

The set has one SDC per mode. Synthesis and layout ran in a third, build
mode, which leaves ``scan_en`` free and is not handed over.

========  =============================  =====================================
Mode      ``scan_en``, ``scan_mode``     Clocks
========  =============================  =====================================
func      0, 0                           clk 1.176 ns (1.000 ns in the 1.0 GHz
                                         grade), pclk 10 ns
shift     timed from its budget, 1       clk 10 ns, pclk 10 ns
========  =============================  =====================================

In the shift SDC of releases 1.1.1 and 1.5.1, ``scan_en`` carries the input
delay of its budget above, so the ``scan_en`` budget is timed to every SE pin
of the scan flops and clock gates at the shift clock, and its paths to chain
23's ``pclk`` registers are bounded by one shift period. The shift SDC of
releases 1.0 to 1.5 holds ``scan_en`` at 1 and times no path from it.

The top has 24 scan chains in both releases, each a ``scan_in`` and
``scan_out`` bit. Bits [4c+3:4c] are the chains of cluster c, [19:16] those
of the hub, [22:20] the top's own ``clk`` chains and [23] its ``pclk``
chain. Only the 16 flops of the four reset synchronizers are off the
chains. The four flops of the update handshake's two-flop synchronizers are
on them and capture data launched on the other clock, the ``clk`` pair
(``u_config.u_request_sync``) on chain 21 in releases 1.0 to 1.4, 1.1.1 and
1.1.2 and on chain 20 in releases 1.5, 1.5.1 and 1.5.2, the ``pclk`` pair
(``u_apb.u_ack_sync``) on chain 23. A capture must pulse only one of ``clk`` and ``pclk``, or mask
these four cells. In shift mode, ``scan_mode`` holds the reset synchronizers' asynchronous clears
released, so that the chains own the reset. The partitions do not read
``scan_mode``.

The chains are stitched by placement, each level's flops split evenly over
that level's scan ports. The scan flops have only an inverted output, so a
chain of an odd number of flops comes out inverted: chains 19 and 22 in
both releases, and chain 23 in release 1.0. In release 1.1 the ECO stitches
the MASK_HOLD register into chain 23, which then has 472 flops and comes out
true. The table gives the lengths that the own scan-shift check traced and
flushed through release 1.0's whole top. The row of release 1.1 is from the
chain trace of ``make handoff-1.1`` on the ECO's final netlist (log
``build/handoff-1.1/logs/tse_top_scan_chains.log``), which printed ``scan:
chain 23: 472 flops, output true, clock pclk``, with chains 0 to 22 as in
release 1.0. That run traces the netlist and simulates no shift.

==========  =========  ========  ==========  ===========  ==================
Chains      Level      Clock     Flops       Output       Release
==========  =========  ========  ==========  ===========  ==================
0 to 15     clusters   ``clk``   940 each    true         1.0, 1.1, 1.0 GHz
16 to 18    hub        ``clk``   1,286 each  true         1.0, 1.1, 1.0 GHz
19          hub        ``clk``   1,283       inverted     1.0, 1.1, 1.0 GHz
20, 21      top        ``clk``   572 each    true         1.0, 1.1, 1.0 GHz
22          top        ``clk``   571         inverted     1.0, 1.1, 1.0 GHz
23          top        ``pclk``  471         inverted     1.0
23          top        ``pclk``  472         true         1.1, 1.0 GHz
==========  =========  ========  ==========  ===========  ==================

The 1.0 GHz grade is placed anew and its chains are stitched again, and they
came out with release 1.1's lengths and outputs. The own scan-shift check of
the grade's clean run flushed every chain through the grade's whole top, and
the chain trace of ``make handoff-1ghz`` gave the same table.

Your test patterns for chain 23 must follow the release. In release 1.1 a
bit shifted in at ``scan_in[23]`` reaches ``scan_out[23]`` after 472 shift
cycles instead of 471, and no longer inverted.

A pattern takes as many shift cycles as the longest chain, 1,286, plus one
capture cycle, so at the shift mode's 10 ns it takes 12.87 us to load one
pattern while the previous one is unloaded. The hub sets that time. Its
5,141 scan flops over its four scan ports give 1,286 at the most, about 7%
over the 1,200 that the plan allowed. The stitch cannot do better, because
every chain stays inside its own level and the hub has only four scan
ports, and a fifth hub port would change the frozen RTL. The shortest
chains, the top's own, could take about 2,000 more flops without adding to
the shift time.

Mask hold
=========

Release 1.1 adds one bit to the CONTROL register, and the rest of the
register map is unchanged. In release 1.0 CONTROL[31:16] read 0, and in
release 1.1 only CONTROL[31:17] do. The reset value of CONTROL stays
0x0000_0200. The Duiker-TSE interface specification, section Changing masks
with MASK_HOLD, gives what software can rely on.

============  ===  =========  ======  =====  ======================
Register      Bit  Field      Access  Reset  Register in ``tse_top``
============  ===  =========  ======  =====  ======================
CONTROL       16   MASK_HOLD  RW      0      ``u_apb.mask_hold_q``
============  ===  =========  ======  =====  ======================

Every update carries MASK_HOLD to the ``clk`` domain, and the four shadow
domain masks load only at an update that has it clear. An update that
carries MASK_HOLD = 1 leaves the masks as they were. MASK_HOLD holds the
masks alone. To change several domain masks so that they take effect in
the same ``clk`` cycle, software must:

1. set MASK_HOLD, with a CONTROL write that keeps the wanted QUIET_CYCLES,
2. write the mask words (``DOMAINd_MASK_LO`` and ``DOMAINd_MASK_HI``),
3. clear MASK_HOLD, again with a CONTROL write.

The update that the last write starts loads all four masks at once. Each of
these writes starts an update and is held while the previous one is in
flight, as for any configuration write, so no write is lost. The register
sits on the ungated ``pclk`` leaf that clocks CONTROL and is reset by
``presetn``.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. You
may assert each asynchronously, because each enters every domain through a
synchronizer inside the top. Hold each low for at least 8 ``pclk`` cycles
(80 ns) with both clocks running. Paths from both reset ports are bounded at
1 ns in the top's constraints and have no hold check. The partitions take
``rst_n`` synchronized and register it once at their port.

After ``rst_n`` the engine accepts no post until the first full
configuration update from the APB side has landed, and then stays quiet for
``QUIET_CYCLES`` cycles (512 at reset, 602 in release 1.3's ECO top and in release 1.4), during which acks are dropped and
no multicast starts. Software must set ``QUIET_CYCLES`` above the slowest
sync-to-ack time of any core plus the mesh delay. The reasons, the reset of
one domain alone and the derivation of the minimum lengths are in the
Duiker-TSE specification, section Resets. What each port shows during a
reset is in the interface specification.

Estimates and limits
====================

The SRAM (``fakeregfile_128x64``) has a typical view only. It serves every
corner, with a derate of 10% in place of 5%, so every timing view, power and
IR figure that rests on it is an estimate. The SRAM also has no layout in the
kit, so its cell in every GDS is empty. You must merge the real macro's
layout, and no DRC or LVS has judged one.

Other points to note:

* Each GDS carries two marker layers that are not in the kit's layer map:
  31/0 with the partitions' placement regions and 32/0 with the top's
  keep-out outline. Neither is layout, and you can drop both.
* The netlists hold the filler and tap cells, which have no Liberty, so a
  timer warns about them and passes them by.
* There is one SPEF a level. The kit has a single set of wire values, so it
  serves every corner.
* The written SDC keeps the levels' driving cells (``BUFx4_ASAP7_75t_R``) and
  loads (4 fF). Its reference pins name registers of the handed-over netlist,
  so it reads only on that netlist.
* Writing the top's timing view leaves out the exceptions that have a ``-to``
  list. These are the bounds between ``clk`` and ``pclk``, which constrain
  paths inside the top and no port arc.

Read-back checks
================

``make handoff`` reads every file of a level back before it moves the level
into place, and fails on any finding:

* The GDS has a single top cell named after the level, spans exactly the
  routed die, and holds no shape in the keep-out.
* The LEF is a block of the routed die's size, leaves the keep-out open, and
  has exactly the pins of the pin table, with the same directions. The
  Liberty of every corner has the same pins.
* Each mode's SDC is read on the netlist with its SPEF (the top with the
  partitions' hand-off views). No name may fail to match, every loaded net
  must be annotated, no endpoint may be left untimed, and neither setup at
  SS nor hold at FF may be negative.

Release 1.0's set was last built at commit ed4af0c, the release commit,
with no source changed since that commit and the layouts current with the
sources. Every check passed. The slack figures of the read-back sessions
were as follows:

=======  =====  ==============  ============
Level    Mode   Setup, SS       Hold, FF
=======  =====  ==============  ============
cluster  func   +63.0 ps        +3.4 ps
cluster  shift  +3,716.5 ps     +3.4 ps
hub      func   +69.4 ps        +5.2 ps
hub      shift  +3,661.1 ps     +5.2 ps
top      func   +52.8 ps        +8.8 ps
top      shift  +783.9 ps       +8.8 ps
=======  =====  ==============  ============

Release 1.1's set was built by ``make handoff-1.1`` into
``build/handoff-1.1`` in the clean run of release 1.1, at commit bd64a9f,
with no source changed since that commit and every layout current with the
sources. Every check passed. The partitions' sessions gave exactly the figures above, and
the top's were as follows (logs in ``build/handoff-1.1/logs``):

=======  =====  ==============  ============
Level    Mode   Setup, SS       Hold, FF
=======  =====  ==============  ============
top      func   +52.6 ps        +8.8 ps
top      shift  +783.7 ps       +8.8 ps
=======  =====  ==============  ============

These read-back sessions time each level alone, on the router's SPEF, with
both corners loaded. They are not sign-off figures, which come from a session
a corner on a fresh extraction. The top's figures rest on the partitions'
views. The hand-off step runs no DRC or LVS and copies each routed GDS
unchanged.

Each check was also seen to fail on a spoiled copy: a LEF with a renamed
pin, a Liberty view without a pin, an SDC with an unknown port (caught in the
session log), without its clock or with a 1,000 ps period, a SPEF without
three nets, a GDS with a shape in the keep-out, and the top's LEF before the
keep-out was opened.
