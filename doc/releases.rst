========================
Duiker-TSE release notes
========================

Every release of Duiker-TSE is one commit of this repository, signed off by
one run of its release targets on a clean checkout of that commit with
``build/`` empty at its start. Sign-off runs with its release bars, under
which nothing may stay open. From release 1.3 on, the locked limits must lie
beside the checkout from the start of the run, or the lock check has nothing
to compare, and each clean run also rebuilds the earlier releases and
compares their layouts with the committed hashes. The run record of each
release, in ``runs/``, holds its verdict lines and the detail behind the
figures given here.

=======  ===========  ===========================================================  ========
Release  Commit       Contents                                                     ``clk``
=======  ===========  ===========================================================  ========
1.5.2    4254a57      release 1.5.1 with the mended upload arbiter                 1.000 ns
1.1.2    4254a57      release 1.1.1 with the mended upload arbiter                 1.176 ns
1.5.1    e12855d      release 1.5 with the mended hub                              1.000 ns
1.1.1    e12855d      release 1.1 with the mended hub                              1.176 ns
1.5      43cac29      row-slot derivative of release 1.4                           1.000 ns
1.4      5cde444      low-power revision of the 1.0 GHz grade                      1.000 ns
1.3      d85dece      spare base of the grade, and the quiet-time reset ECO on it  1.000 ns
1.2      3131c41      the 1.0 GHz grade of release 1.1                             1.000 ns
1.1      bd64a9f      mask-hold ECO on release 1.0's top                           1.176 ns
1.0      ed4af0c      first release                                                1.176 ns
=======  ===========  ===========================================================  ========

Timing through an SRAM, power and IR drop rest on the SRAM's typical-only
view, so they are estimates in every release.

Known defects
=============

Releases 1.0 to 1.5 have the first two defects below, which releases 1.1.1
and 1.5.1 mend for the lines of releases 1.1 and 1.5, and releases 1.0 to
1.5.1 have the third, which releases 1.1.2 and 1.5.2 mend for those lines.
Releases 1.0, 1.2, 1.3 and 1.4 have no mended release.

* An entry of scope 2 to 5 that waits in the hub for an egress credit is
  multicast with the domain masks in force when it entered the hub's flit
  stage, and its batch's sync keeps them too. A mask update that lands during
  the wait is not applied to that entry, so a core that the update adds to
  the domain does not receive it, and the batch completes without that
  core's ack. The wait arises only while a mesh stop holds ``egress_ready``
  at 0 long enough to use up the output's 10 credits.
* Sign-off held ``scan_en`` at 1 in shift mode, so no mode timed ``scan_en``
  to the SE pins of the scan flops and clock gates, and the shift SDC of the
  hand-off set carries the same constant. The ``scan_en`` budget of the
  integration notes was therefore not checked.
* A cluster that waits for an upload bank can wait without bound while two
  other clusters keep posting. An owner chosen again in the cycle its last
  stream ends keeps its bank with its count toward ``RUN_LIMIT`` started
  again, and owners' grants during a hand-over can move the round-robin past
  the waiting port, so the former owner takes its bank back each time it
  opens. With two clusters posting 4-entry batches every 14 cycles, 428 of
  their batches that closed after a third cluster's went ahead of it, which
  was multicast only once they stopped.

Releases 1.1.2 and 1.5.2: mended upload arbiter
===============================================

Releases 1.1.2 and 1.5.2 are releases 1.1.1 and 1.5.1 with the third known
defect mended as well. Their hub's upload arbiter counts a grant to an
owner chosen in the cycle its last stream ends toward the owner's run, and
a choice made during a hand-over leaves the round-robin where it is
(``eco/bank_wait/rtl.patch``). A cluster that waits for a bank is then
granted after at most 15 grants to other clusters (specification, Bank
hand-over). Nothing at the ports, pins or registers changes.

The hub of each line is synthesized from its patched copy, which is the
line's flit-mask copy with the bank-wait patches on top, and laid out again
with the flit-mask hubs' settings. The 850 MHz hub's ECO stage gives scan
inputs under 10 ps of hold a delay cell of their own. Both hubs' abstracts
are byte-identical to the released hubs', which make checks, and the
clusters and tops are the released layouts, with the tops' GDS streamed
over the new hub. The bench patch (``eco/bank_wait/bench.patch``) plays
two clusters posting while a third waits for a bank, four times at the end
of ``+test=single_cluster``, and fails on both released arbiters.
``make bank-wait-proof`` checks the bound formally (run record Releases
1.1.2 and 1.5.2).

Clean run
---------

Commit 4254a57 was signed off by one run on a clean checkout, with an empty
``build/`` and the locked limits beside the checkout from its start::

    make signoff-row-bank-wait SIGNOFF_FLAGS=--release
    make signoff-bank-wait SIGNOFF_FLAGS=--release
    make handoff-1.5.2
    make handoff-1.1.2
    make bank-wait-proof
    make check-releases

It ended with SIGNOFF PASS under the release bars for ``tse_cluster_row``,
``tse_hub_row_bank_wait``, ``tse_top_row_bank_wait``, ``tse_cluster``,
``tse_hub_bank_wait`` and ``tse_top_bank_wait``, each with its lock, goals
and record checks passing. Flat timing passed on both lines in both modes at
SS and FF, and every own check passed. Both hand-off sets were written and
read back, with manifests naming 4254a57 and no source changed. The formal
check proved the bound of 15 on the mended arbiter and found a
counterexample on the released one. Releases 1.0 to 1.4 were rebuilt to the
SHA-256 of their released layouts and passed their own checks again (run
record Releases 1.1.2 and 1.5.2).

Figures
-------

Figures are those of the clean run and of its record runs, which gave the
same. Flat figures are in the top's columns.

================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                            Limit or goal       1.1.1 hub   1.1.2 hub   1.1.2 top   1.5.1 hub   1.5.2 hub   1.5.2 top
================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack at SS, 5% OCV         >= 0                +52.2 ps    +120.2 ps   +60.4 ps    +63.0 ps    +79.2 ps    +27.4 ps
Setup slack, flat, SS             >= 0                                        +61.0 ps                            +26.5 ps
Hold slack at FF                  >= 0                +5.8 ps     +4.5 ps     +8.0 ps     +6.6 ps     +7.7 ps     +9.0 ps
Hold slack, flat, FF              >= 0                                        +6.2 ps                             +4.3 ps
Port register skew                5% of the period    45.6 ps     46.3 ps     21.0 ps     38.3 ps     40.6 ps     26.4 ps
Skew, flat, SS                    100, 87.7 ps                                75.4 ps                             73.7 ps
Utilization, routed               52% +- 1            51.31%      51.03%                  52.96%      52.80%
Hold cells, share of cell area    under 8%            3.81%       3.35%       5.71%       4.79%       4.36%       6.69%
Power at the workload (estimate)  19.53 mW (1.5 hub)  22.3 mW     22.2 mW     110.2 mW    18.35 mW    18.28 mW    76.65 mW
Logic power                       5.136 mW (1.5 hub)                                      4.619 mW    4.551 mW    2.310 mW
================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========

The tops keep the released layouts. Over the new hubs' views, release
1.5.2's top reads +9.0 ps of hold at FF (release 1.5.1 +2.4 ps), and both
flat setups rose, to +61.0 ps at 850 MHz (1.1.1 +31.4 ps) and +26.5 ps in
the row slot (1.5.1 +22.1 ps). The clusters' figures are those of their
releases.

Make targets
------------

=================================  ============================================================
Target                             What it does
=================================  ============================================================
``make bank-wait-sources``         both patched copies, ``build/bank_wait/src`` (release 1.1.1's
                                   line) and ``build/bank_wait_row/src`` (release 1.5.1's)
``make bank-wait-bench``           every bench run of both copies
``make bank-wait-bad``             ``+test=single_cluster`` on both copies without the RTL patch,
                                   which must fail in every play of the bank wait
``make bank-wait-proof``           the bound on the wait for a bank, formally, on the mended
                                   and the released arbiter
``make bank-wait-layouts``         the released layouts of both lines, the new hubs and the
                                   tops' GDS
``make signoff-bank-wait``         release 1.1.2: each whole sign-off in turn, flat timing and
                                   ``own-checks-bank-wait``
``make signoff-row-bank-wait``     release 1.5.2, likewise
``make handoff-1.1.2``             release 1.1.2's hand-off set, written and read back
``make handoff-1.5.2``             release 1.5.2's hand-off set, written and read back
``make ci-bank-wait``              lock and design of the four configurations, both benches,
                                   and both spoiled benches
=================================  ============================================================

Releases 1.1.1 and 1.5.1: mended hub
====================================

Releases 1.1.1 and 1.5.1 are releases 1.1 and 1.5 with the first two known
defects mended, and keep the third. Their hub's multicast keeps the scope of the entry in its flit
stage and takes the target set from the masks in force in the cycle the
outputs take the flit, and the sync carries the OR of the targets taken
(``eco/flit_mask/rtl.patch``). Their constraints time ``scan_en`` in shift
mode from its budget. Nothing at the ports, pins or registers changes.

The hub of each line is synthesized from its patched copy and laid out
again with that line's settings. The 850 MHz hub keeps release 1.0's
outline (``flow/tse_hub/flit_mask.tcl``), and the row-slot hub's ECO stage
gives SRAM inputs under 12 ps of hold a delay cell of their own. Both hubs'
abstracts are byte-identical to the released hubs', which make checks. The
clusters and the tops are the released layouts: release 1.0's cluster and
release 1.1's top, and release 1.5's cluster and top. make copies the
tops' final files and streams their GDS with the new hub. The bench patch
(``eco/flit_mask/bench.patch``) adds the held-entry sequence to the end of
``+test=egress_stall``, with plain mask writes and with MASK_HOLD, and fails
on both released multicasts.

Clean run
---------

Commit e12855d was signed off by one run on a clean checkout, with an empty
``build/`` and the locked limits beside the checkout from its start::

    make signoff-row-flit-mask SIGNOFF_FLAGS=--release
    make signoff-flit-mask SIGNOFF_FLAGS=--release
    make handoff-1.5.1
    make handoff-1.1.1
    make check-releases

It ended with SIGNOFF PASS under the release bars for ``tse_cluster_row``,
``tse_hub_row_flit_mask``, ``tse_top_row_flit_mask``, ``tse_cluster``,
``tse_hub_flit_mask`` and ``tse_top_flit_mask``, each with its lock, goals
and record checks passing. Flat timing passed on both lines in both modes at
SS and FF, and every own check passed. Both hand-off sets were written and
read back, with manifests naming e12855d and no source changed. Releases 1.0
to 1.4 were rebuilt to the SHA-256 of their released layouts and passed
their own checks again (run record Releases 1.1.1 and 1.5.1).

Figures
-------

Figures are those of the clean run and of its record runs, which gave the
same. Flat figures are in the top's columns.

================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                            Limit or goal       1.1 hub     1.1 top     1.1.1 hub   1.1.1 top   1.5 hub     1.5.1 hub
================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack at SS, 5% OCV         >= 0                +93.9 ps    +60.4 ps    +52.2 ps    +60.4 ps    +79.5 ps    +63.0 ps
Setup slack, flat, SS             >= 0                            +61.0 ps                +31.4 ps
Hold slack at FF                  >= 0                +3.0 ps     +8.0 ps     +5.8 ps     +8.0 ps     +6.2 ps     +6.6 ps
Hold slack, flat, FF              >= 0                            +6.9 ps                 +5.8 ps
Port register skew                5% of the period    44.5 ps     21.0 ps     45.6 ps     21.0 ps     40.5 ps     38.3 ps
Skew, flat, SS                    100, 87.7 ps                    78.6 ps                 81.8 ps
Utilization, routed               52% +- 1            51.14%                  51.31%                  52.86%      52.96%
Hold cells, share of cell area    under 8%            2.98%       5.71%       3.81%       5.71%       4.60%       4.79%
Power at the workload (estimate)  19.53 mW (1.5 hub)  22.2 mW     110.2 mW    22.3 mW     110.2 mW    18.30 mW    18.35 mW
Logic power                       5.136 mW (1.5 hub)                                                  4.571 mW    4.619 mW
================================  ==================  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.5.1's top reads setup +27.4 ps and hold +2.4 ps at FF with the new
hub's views (release 1.5 +27.4 and +9.0 ps), flat setup +22.1 ps and flat
hold +4.3 ps (+24.7 and +4.3 ps), and a flat skew of 64.0 ps at SS (70.4 ps).
Its die power is 76.72 mW (76.67 mW). The clusters' figures are those of
their releases. In shift mode the partitions' worst setup path now starts at
``scan_en``, with about 3 ns of slack.

Make targets
------------

=================================  ============================================================
Target                             What it does
=================================  ============================================================
``make flit-mask-sources``         both patched copies, ``build/flit_mask/src`` (release 1.1's
                                   line) and ``build/flit_mask_row/src`` (release 1.5's)
``make flit-mask-bench``           every bench run of both copies
``make flit-mask-bad``             ``+test=egress_stall`` on both copies without the RTL patch,
                                   which must fail on the held entry and its sync
``make flit-mask-layouts``         the released layouts of both lines, the new hubs and the
                                   tops' GDS
``make signoff-flit-mask``         release 1.1.1: each whole sign-off in turn, flat timing and
                                   ``own-checks-flit-mask``
``make signoff-row-flit-mask``     release 1.5.1, likewise
``make handoff-1.1.1``             release 1.1.1's hand-off set, written and read back
``make handoff-1.5.1``             release 1.5.1's hand-off set, written and read back
``make ci-flit-mask``              lock and design of the four configurations and both benches
=================================  ============================================================

Release 1.5: row-slot derivative
================================

Release 1.5 has the three known defects. Release 1.5.1 mends the first two
and release 1.5.2 all three. It is release
1.4 laid out again for the row slot of the next compute die, against the
south side of its last mesh row. It keeps release 1.4's RTL (with the
revision's bench patch), clocks, modes, budgets, spare cells and power
ceilings. The slot is 295.920 x 147.960 um. The four clusters stand in a row
along its north edge, 0 and 1 unturned and 2 and 3 mirrored, with their mesh
links on that edge in mesh-stop order. The station strip runs under them,
and the west section, the hub and the thermal keep-out in the southeast
quadrant lie below the strip. The cluster is portrait, 66.960 x 88.560 um,
and the hub keeps release 1.4's outline with all 1,068 links on its north
edge. The H-tree runs along the strip on M6.

The settings are in ``flow/tse_LEVEL/row.tcl``, read over the revision's.
The floorplan, pins, clock, budgets and figures are given in the Duiker-TSE
specification, section Row-slot derivative, and the slot's pin order in the
integration notes. The first floorplan is in the run record Floorplan of the
row slot and the passes that closed it in the run record Closure of the row
slot.

.. figure:: ../runs/tse_top_row_route.png
   :width: 60%

   The derivative's top, routed.

Clean run
---------

Commit 43cac29 was signed off by one run on a clean checkout, with an empty
``build/`` and the locked limits beside the checkout from its start::

    make signoff-row SIGNOFF_FLAGS=--release
    make handoff-1.5
    make check-releases

It ended with SIGNOFF PASS under the release bars for ``tse_cluster_row``,
``tse_hub_row`` and ``tse_top_row``, with the lock check passing in each of
the three whole runs and every power goal and the slot's outline met. Flat
timing passed in both modes at SS and FF, and every own check passed,
including the slot's floorplan and channel checks and their two spoiled
cases. The hand-off set was written and read back with the slot's pin
tables and the spare tables. Releases 1.0 to 1.4 were rebuilt to the
SHA-256 of their released layouts, release 1.4's table being new, and passed
their own checks again (run record Release 1.5).

Figures
-------

Release 1.4's figures are those of its clean run, and release 1.5's those of
its own (run record Release 1.5). Flat figures are in the top's columns, and
outlines in um.

================================  =========================  ================  ============  =================  ===============  ============  =================
Figure                            Limit or goal              1.4 cluster       1.4 hub       1.4 top            1.5 cluster      1.5 hub       1.5 top
================================  =========================  ================  ============  =================  ===============  ============  =================
Power at the workload (estimate)  15.78, 19.53, 85.54 mW     14.01 mW          18.42 mW      76.73 mW, die      14.02 mW         18.30 mW      76.67 mW, die
Logic power (power less macros)   4.116, 5.136, 2.893 mW     3.313 mW          4.688 mW      2.276 mW           3.324 mW         4.571 mW      2.310 mW
Setup slack at SS, 5% OCV         >= 0                       +20.9 ps          +75.5 ps      +31.3 ps           +12.0 ps         +79.5 ps      +27.4 ps
Setup slack, flat, SS             >= 0                                                       +17.3 ps                                          +24.7 ps
Hold slack at FF                  >= 0                       +7.3 ps           +5.1 ps       +6.0 ps            +6.6 ps          +6.2 ps       +9.0 ps
Hold slack, flat, FF              >= 0                                                       +6.8 ps                                           +4.3 ps
Port register skew                50.0 ps                    24.6 ps           37.6 ps       18.8 ps            30.2 ps          40.5 ps       26.4 ps
Skew, flat, SS                    87.7 ps                                                    74.3 ps                                           70.4 ps
Tap spread, flat, SS              20 ps                                                      7.5 ps                                            15.8 ps
Insertion, flat, SS               590 ps                                                     399.0 ps                                          415.9 ps
Clock slew, flat, TT              60 ps                                                      47.4 ps                                           48.7 ps
Utilization, routed               54%, 52% +- 1              54.65%            52.55%                           54.45%           52.86%
Hold cells, share of cell area    under 8%                   2.63%             4.74%         3.71%              2.71%            4.60%         6.69%
SLVT cells                        32%                        0.00%             1.50%         0.00%              0.00%            1.51%         0.00%
IR drop (estimate)                1.5%                       0.24%             0.31%         0.68%              0.32%            0.31%         0.68%
Spare cells                       120, 90, 96                120               90            96                 120              90            96
Die or outline                    slot 295.920 x 147.960 um  115.344 x 51.300  194.4 x 43.2  241.920 x 172.800  66.960 x 88.560  194.4 x 43.2  295.920 x 147.960
================================  =========================  ================  ============  =================  ===============  ============  =================

Make targets
------------

===================================  ==========================================================
Target                               What it does
===================================  ==========================================================
``make row-layouts``                 every level of the derivative to GDS, partitions first
``make place-LEVEL-row``             one level through placement (also ``floorplan-``, ``cts-``,
                                     ``route-LEVEL-row``)
``make signoff-row``                 the layouts, each whole sign-off in turn, flat timing and
                                     ``own-checks-row``
``make check-floorplan-LEVEL-row``   the slot's floorplan check of one level
``make own-channels-top-row``        channels and keep-out of the routed top
``make check-floorplan-row-bad``     both checks on a keep-out moved to y 8 um and on a
                                     mirrored cluster on the 0.048 um grid, which must fail
``make handoff-1.5``                 the hand-off set, written and read back
``make ci-row``                      lock and design of the three configurations, and the
                                     cluster through placement with its checks
===================================  ==========================================================

Release 1.4: low-power revision
===============================

Release 1.4 has the three known defects, with no mended release. It is the
1.0 GHz grade's low-power revision. It is release 1.3's
spare base built again from an RTL with a clock gate on every SRAM port and
on the register banks that are clocked in every cycle and loaded seldom, at
the same clock, budgets, outlines, pins and spare cells. The die draws 76.7
mW at the sustained workload, against 129.5 mW for the spare base (both
estimates). ``QUIET_CYCLES`` resets to 602 in its RTL, so it needs no metal
ECO.

Each SRAM port is clocked by its own ``ICGx5`` behind the wrapper, ``rclk``
on the read enable and ``wclk`` on the write enable, with SE on ``scan_en``.
The two gates of each SRAM share a buffer fed from the partition's tree.
Nine kinds of register bank take an ``ICGx1`` on their own load: the
cluster's ack table, batch-end flags and queue state, the hub's upload write
stage, slot records and ack payloads, and the stations' payloads. The
cluster's placement prices the workload's power, the hub's gated ack port
registers take no clock lead, and the cluster's port registers lead by 25
ps.

The RTL change is ``eco/low_power/rtl.patch``, which make applies to a copy
after the mask-hold and quiet-reset patches, and the settings are in
``flow/tse_LEVEL/lp_1ghz.tcl``. The two RTL variants that the lever trials
used, SRAM gates alone and no ack gates, are the patches in
``eco/low_power/trials``. The gates, the ceilings and the figures are given
in the Duiker-TSE specification, section Power. The breakdown that chose the
changes is in the run record Power of the spare base, and the levers that
were tried, with their before-and-after rows, are in the run record Power
levers of the low-power revision.

.. figure:: ../runs/tse_top_1ghz_lp_route.png
   :width: 60%

   The revision's top, routed.

Clean run
---------

Commit 5cde444 was signed off by one run on a clean checkout, with an empty
``build/`` and the locked limits beside the checkout from its start::

    make signoff-1ghz-lp SIGNOFF_FLAGS=--release
    make handoff-1.4
    make check-releases

It ended with SIGNOFF PASS under the release bars for
``tse_cluster_1ghz_lp``, ``tse_hub_1ghz_lp`` and ``tse_top_1ghz_lp``, with
the lock check passing in each of the three whole runs and every power goal
met. Flat timing passed in both modes at SS and FF, and every own check
passed. The hand-off set was written and read back with pin tables identical
to the grade's. Releases 1.0 to 1.3 were rebuilt to the SHA-256 of their
released layouts and passed their own checks again::

    hashes: PASS, all 18 files of releases 1.0, 1.1 and 1.2 match the table of commit 3131c41
    hashes: PASS, all 8 files of release 1.3 match the table of commit d85dece

Every figure of release 1.4 below comes from that run (run record Release
1.4).

Figures
-------

The spare base's figures are those of release 1.3's clean run. Flat figures
are given in the top's columns. Idle logic power is the flow's report over
the last 266 cycles of the workload run, because sign-off reports power for
the whole workload only.

=============================================  ======================  ===========  ========  ==============  ===========  ========  =============
Figure                                         Limit or goal           1.3 cluster  1.3 hub   1.3 top         1.4 cluster  1.4 hub   1.4 top
=============================================  ======================  ===========  ========  ==============  ===========  ========  =============
Power at the workload (estimate)               15.78, 19.53, 85.54 mW  25.02 mW     26.16 mW  129.46 mW, die  14.01 mW     18.42 mW  76.73 mW, die
Logic power (power less macros)                4.116, 5.136, 2.893 mW  4.574 mW     5.707 mW  3.215 mW        3.313 mW     4.688 mW  2.276 mW
Idle logic power, flow                                                 3.90 mW      3.22 mW   2.85 mW         2.12 mW      1.96 mW   1.16 mW
Setup slack at SS, 5% OCV                      >= 0                    +28.4 ps     +83.2 ps  +44.7 ps        +20.9 ps     +75.5 ps  +31.3 ps
Setup slack, flat, SS                          >= 0                                           +37.1 ps                               +17.3 ps
Hold slack at FF                               >= 0                    +6.3 ps      +5.5 ps   +4.7 ps         +7.3 ps      +5.1 ps   +6.0 ps
Hold slack, flat, FF                           >= 0                                           +5.5 ps                                +6.8 ps
Port register skew                             50.0 ps                 30.7 ps      42.7 ps   26.9 ps         24.6 ps      37.6 ps   18.8 ps
Skew between any two registers, flat, SS       87.7 ps                                        87.7 ps                                74.3 ps
Insertion, flat, SS                            590 ps                                         380.6 ps                               399.0 ps
Tap spread, flat, SS                           20 ps                                          7.7 ps                                 7.5 ps
Clock slew, flat, TT, every pin of every tree  60 ps                                          47.9 ps                                47.4 ps
Utilization, routed                            54%, 52%, one point     54.41%       52.29%                    54.65%       52.55%
Hold cells, share of cell area                 < 8%                    2.56%        3.99%     2.84%           2.63%        4.74%     3.71%
SLVT cells                                     <= 32%                  0.00%        1.57%     0.00%           0.00%        1.50%     0.00%
Spare cells                                                            120          90        96              120          90        96
Static IR drop (estimate)                      1.5% per level          0.56%        0.47%     0.97%           0.24%        0.31%     0.68%
Batch rate, every final netlist                <= 17 cycles            17.00        17.00     17.00           17.00        17.00     17.00
Ack to completion, every final netlist         <= 11 cycles            9            9         9               9            9         9
=============================================  ======================  ===========  ========  ==============  ===========  ========  =============

The SRAM gates alone cut each partition's macro power and left its logic
power where it was. The bank gates and the cluster's placement gave the
logic cut. Of the levers tried in the plan's order, smaller or flatter
trees, power recovery after closure and the hub's power-priced placement
each gained under 1% or broke a bar, and were left out.

The own channels check of the revision's record runs, whose layouts the
clean run rebuilt to the same bytes, gave channels of 7.25 um between the
clusters of each band, 11.50 um above and below the hub and 0 um east of it,
with the keep-out empty of cells and wires. On the same top the latch-up
check (``make drc-latchup LEVEL=top_1ghz_lp``) passed on 397,933 devices in
4 regions.

Known limits
------------

The bench leaves three mutants on the new gates alive. The cluster's mutant
91 holds ``!rst_n`` at 0 in the enable of the ack table's gate, so a reset
no longer clears the table. The cluster's and the hub's mutant 6 invert SE
on an SRAM write gate, which opens the gate in every cycle and changes power
alone. A bench patch that bound checks into the SRAM and clock-gate cells
caught them, but sign-off's design check refuses a bench that reaches inside
the design, and checks at the ports, which are all that a bench patch of the
revision may add, cannot see them. The top's mutant 16, a stuck bit of a
gated station payload, also survives. The mutant bars pass without them at
every level (86.7%, 90.0% and 90.0% of the draw). After the release, the
revision's bench patch (``eco/low_power/bench.patch``), which release 1.5
takes, added port-level tests that catch mutants 16 and 91 (run record
Mutant survivors). Release 1.4's layouts are unchanged by it, since the
workload run's port activity is the same byte for byte.

Flat setup is +17.3 ps at SS, against +37.1 ps for the spare base. The worst
flat path is again the die's ``egress2_ready`` input into cluster 2's egress
registers, the grade's worst flat path (+33.0 ps there). Its cause, traced
after the release, is the top's port buffer of that input, left at ``BUFx2``
while repair sized its three siblings up, with a slower egress cone in the
cluster (run record Flat setup of release 1.4). The cluster's placement prices the power of the
port activity of the bench's workload run, so a change of the bench's
stimulus re-places the cluster. The DRC stand-in of the flow's deck was not
run on the revision, whose windows sign-off judged by its own draw.

Make targets
------------

=========================================================================================  ============================================================
Target                                                                                     What it does
=========================================================================================  ============================================================
``make synth-cluster-1ghz-lp`` (``place-``, ``route-``, ``hub``, ``top``), ``lp-layouts``  the revision's stages into ``build/tse_LEVEL_1ghz_lp/``,
                                                                                           from the patched copy, with ``flow/tse_LEVEL/lp_1ghz.tcl``
                                                                                           over the spare base's settings
``make low-power-sources``, ``low-power-bench``                                            the revision's patched copy in ``build/low_power/src``, and
                                                                                           the twelve bench runs on it
``make signoff-1ghz-lp``                                                                   every level of the revision to GDS, each level's whole
                                                                                           sign-off in turn, flat timing in both modes at SS and FF,
                                                                                           and the own checks (flat skew held to 87.7 ps, 20 gated SRAM
                                                                                           clock pins)
``make check-macro-clocks-cluster-1ghz-lp`` (``hub``), ``check-macro-clocks-bad``          every SRAM clock pin on its own gate in a stage's database,
                                                                                           and the spare base's clock stage on the revision's placed
                                                                                           cluster, which must fail it
``make handoff-1.4``                                                                       the revision's hand-off set in
                                                                                           ``build/handoff-1.4/low_power``, with spare tables, read
                                                                                           back, and its pin tables compared with the grade's
``make power-report``, ``power-breakdown``, ``power-breakdown-bad``                        the flow's power report of a level's stage at the workload's
                                                                                           activity (or the idle window), its breakdown by class and
                                                                                           unit, and the breakdown on spoiled tables
``make lp-trial LP_TRIAL=NAME``                                                            one lever trial of the revision, with the settings file
                                                                                           ``flow/tse_LEVEL/lp_trial_NAME.tcl``, into
                                                                                           ``build/lp-trials/``
``make check-releases``                                                                    releases 1.0 to 1.3 rebuilt, every final GDS and DEF
                                                                                           compared with ``runs/release_hashes.csv`` (1.0 to 1.2) and
                                                                                           ``runs/release_hashes_1.3.csv``, and the own checks on them
=========================================================================================  ============================================================

Release 1.3: spare base and quiet-time reset
============================================

Release 1.3 has the three known defects, with no mended release. It gives the
1.0 GHz grade a base with spare cells at every level,
and makes the first change on that base in metal alone: ``QUIET_CYCLES``
resets to 602, so that the quiet time at QUIET_CYCLES' reset value is
602 ns in both grades.

The spare base is the grade built again with a spare stage after placement.
A spare group holds 12 RVT cells (2 INVx2, BUFx2, 2 NAND2x1, 2 NOR2x1,
AOI22x1, OAI22x1, AND2x2, DFFHQNx1 and a TIELOx1 that ties every input).
Each cluster has 10 groups, the hub 8 (a flop in 2 of them, off the retire
cone) and the top 8 (3 beside the APB block). They sit on free sites of the
densest logic, so that placement is otherwise the grade's, cell for cell.
Spare gates are dont_touch, and every stage counts the spares. The stage is
``flow/spare_stage.tcl`` with the settings in
``flow/tse_LEVEL/spare_1ghz.tcl`` (run record Spare base of the 1.0 GHz
grade).

The ECO rewires 8 spares beside the APB block and routes its 16 nets on M2
to M4 with every other wire held (``flow/tse_top/quiet_reset.tcl``, run
record Quiet-time reset ECO). Its RTL and bench changes are patches in
``eco/quiet_reset/``, which make applies to a copy after the mask hold's,
and a copy still at 512 fails the bench (run record Quiet-time reset bench).

.. figure:: ../runs/tse_top_1ghz_spare_route.png
   :width: 60%

   The spare top, routed.

Clean run
---------

Commit d85dece was signed off by one run on a clean checkout, with
``build/`` empty at its start::

    make signoff-1ghz-spare SIGNOFF_FLAGS=--release
    make signoff-quiet-reset SIGNOFF_FLAGS=--release
    make handoff-1.3
    make check-releases

It ended in SIGNOFF PASS under the release bars for the spare base's three
levels and the ECO's top. Flat timing and the own checks passed on both
tops, the ECO changed the masks V1 to M4 alone, and both hand-off sets were
written and read back. Releases 1.0, 1.1 and 1.2 were rebuilt to the same
bytes as their hash table and passed their own checks. The locked limits
were not beside the checkout at the start, so the lock check of the spare
cluster's and hub's runs was not applicable. It passed for both afterwards
in the same checkout (run record Release 1.3).

Release 1.3's hash table, ``runs/release_hashes_1.3.csv``, was generated by
``checks/release_hashes.py --releases 1.3`` from the empty-folder build of
d85dece, whose hand-off manifests name that commit.

Figures
-------

The grade's figures are those of release 1.2's clean run.

========================================  ===================  ===========  ========  =============  ===========  ========  =============
Figure                                    Limit                1.2 cluster  1.2 hub   1.2 top        1.3 cluster  1.3 hub   1.3 top
========================================  ===================  ===========  ========  =============  ===========  ========  =============
Setup slack at SS, 5% OCV                 >= 0                 +19.7 ps     +50.0 ps  +38.3 ps       +28.4 ps     +83.2 ps  +44.7 ps
Setup slack, flat, SS                     >= 0                                        +33.0 ps                              +37.1 ps
Hold slack at FF                          >= 0                 +6.8 ps      +3.9 ps   +7.5 ps        +6.3 ps      +5.5 ps   +4.7 ps
Hold slack, flat, FF                      >= 0                                        +4.9 ps                               +5.5 ps
Port register skew                        50.0 ps              28.8 ps      40.0 ps   24.1 ps        30.7 ps      42.7 ps   26.9 ps
Skew between any two registers, flat, SS  100 ps                                      71.1 ps                               87.7 ps
Insertion, flat, SS                       590 ps                                      381.1 ps                              380.6 ps
Clock slew, flat, TT                      60 ps                                       40.8 ps                               47.9 ps
Utilization, routed                       54%, 52%, one point  54.45%       52.70%                   54.41%       52.29%
Hold cells, share of cell area            < 8%                 3.06%        3.56%     4.34%          2.56%        3.99%     2.84%
SLVT cells                                <= 32%               0.00%        1.49%     0.00%          0.00%        1.57%     0.00%
Spare cells                                                                                          120          90        96
Power at the workload (estimate)                               25.1 mW      26.2 mW   129.7 mW, die  25.0 mW      26.2 mW   129.5 mW, die
Static IR drop (estimate)                 1.5% per level       0.74%        0.46%     0.98%          0.56%        0.47%     0.97%
Batch rate, every final netlist           <= 17 cycles         17.00        17.00     17.00          17.00        17.00     17.00
Ack to completion, every final netlist    <= 11 cycles         9            9         9              9            9         9
========================================  ===================  ===========  ========  =============  ===========  ========  =============

The worst paths are the grade's, or their shifts have a found cause (run
record Spare base of the 1.0 GHz grade). The hub's repair after the tree
leaves setup from ``scan_en`` out, because setup repair on the SE pins took
the first spare hubs over 53.0%. This is a choice of the flow and no
exception of the constraints. Release 1.3's sign-off timed those paths in no
mode (see Known defects). The hub then gained 33 ps of
setup, and the top follows the hub's new view. The spare top leaves the same
paths out.

The flat skew of 87.7 ps is inside the 100 ps limit, but 16.6 ps over the
grade's and over the trees' 60 ps aim. Its ends are again a cluster's early
input-port registers and the hub's retire registers, and the spare cluster's
tree has 13.6 ps less insertion than the grade's.

Quiet-time reset ECO
--------------------

====================================  ==============  ============================================================
Figure                                Goal or limit   ECO's top, against the spare top
====================================  ==============  ============================================================
Cells added, removed, moved, resized  0               0, 0, 0, 0
Nets rerouted                         the 16 touched  16, on M2 to M4
Changed masks                         V1 to M4 only   V1, M2, V2, M3, V3, M4 (M1 unchanged)
Spares used                                           8 of the top's 96
Setup, hold at SS, FF                 >= 0            +44.7 ps, +4.7 ps, flat +37.1, +5.5 ps
``QUIET_CYCLES`` at reset             602             602 (0x025A), read back after every ``presetn`` in the bench
====================================  ==============  ============================================================

The ECO's ``[frozen]`` table names its 16 touched nets under except, because
their new VIA12 cuts count under M1. The names are those of this netlist,
and the ECO's make rule fails if they no longer match the stage's touched
nets. M1 itself is judged by the mask list, geometrically.

DRC and latch-up
----------------

Every window of the spare base's three levels (72, 100 and 450) was judged
by sign-off's draw or the stand-in of the flow's deck, with no marker beyond
the rules that sign-off's own judged windows break, and so were the six
tiles of the ECO's rerouted nets. The ECO's other windows keep the spare
top's base and upper layers (run record DRC window coverage).

Latch-up, which a window cannot judge, is checked on whole tops by
``checks/latchup.py``. It runs the deck's ACTIVE.LUP.1 on overlapping
regions with a 31 um halo, and also holds every device within 30 um of a
tap. The tops of releases 1.0, 1.1 and 1.2 and the spare top pass in under a
minute each, and a top with the taps near one edge removed fails. The deck's
own latch-up pass on a whole top never ended, and the check's copy of the
rule was compared with the deck only on a cluster without taps, where both
gave the same markers.

Make targets
------------

======================================================================================  ============================================================
Target                                                                                  What it does
======================================================================================  ============================================================
``make place-cluster-1ghz-spare`` (``route-``, ``hub``, ``top``)                        the spare base's stages into
                                                                                        ``build/tse_LEVEL_1ghz_spare/``, the grade's settings with
                                                                                        ``flow/tse_LEVEL/spare_1ghz.tcl``
``make signoff-1ghz-spare``                                                             every level of the spare base to GDS, each level's whole
                                                                                        sign-off in turn, flat timing in both modes at SS and FF,
                                                                                        and the own checks
``make quiet-reset-bench``, ``quiet-reset-bad``                                         the bench with both quiet-reset patches on the patched copy,
                                                                                        and on a copy still at 512, which must fail
``make quiet-reset-layout``                                                             the quiet-reset ECO on the spare top's final layout into
                                                                                        ``build/quiet_reset/final.*``
``make signoff-quiet-reset``                                                            after ``make signoff-1ghz-spare``, the ECO's whole sign-off,
                                                                                        flat timing with the spare partitions, the own checks and
                                                                                        the list of changed masks
``make handoff-1.3``                                                                    the spare base's and the ECO's hand-off sets in
                                                                                        ``build/handoff-1.3/``, with spare tables and the ECO's
                                                                                        changed masks, read back, and the ECO's partitions compared
                                                                                        with the spare base's
``make compare-masks-bad``, ``check-releases-bad``, ``quiet-reset-splice-bad``          the mask list, the hash comparison and the ECO's splice
                                                                                        check on spoiled inputs, each of which must fail
``make drc-latchup LEVEL=top`` (``top_1ghz``, ``top_1ghz_spare``), ``drc-latchup-bad``  the latch-up rule on regions of a die, and on dies with taps
                                                                                        removed, which must fail
======================================================================================  ============================================================

Release 1.2: the 1.0 GHz grade
==============================

Release 1.2 has the three known defects, with no mended release. It is release
1.1 laid out anew at every level with ``clk`` at
1.000 ns, from the same RTL with MASK_HOLD and the same testbench, in
release 1.1's outlines and with its pins. The grade keeps every budget that
is a time (the mesh stop's 500, 470 and 590 ps, the APB's 4.5 ns,
uncertainty, the clock-tree limits) and takes the new period only where a
budget is a share of it.

Its settings stand by stage in ``flow/tse_LEVEL/grade_1ghz.tcl``. Synthesis
maps to RVT and LVT. Every repair works with SLVT barred and would free it
only where setup still failed, which no stage needed. The hub's input-port
flops lead by 40 ps in place of 50 ps to stay inside the 50.0 ps
port-register window, and the input ports are repaired to a hold margin of
their own. How each setting was decided is in the run record Closure of the
1.0 GHz grade.

.. figure:: ../runs/tse_top_1ghz_route.png
   :width: 60%

   The grade's top, routed.

Clean run
---------

Commit 3131c41 was signed off together with releases 1.0 and 1.1 by one run
on a clean checkout, with ``build/`` empty at its start::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make signoff-mask-hold SIGNOFF_FLAGS=--release
    make -j2 signoff-1ghz SIGNOFF_FLAGS=--release
    make handoff && make handoff-1.1 && make handoff-1ghz

Every level of all three releases ended in SIGNOFF PASS under the release
bars, flat timing and the own checks passed, and the grade's pin tables are
identical to release 1.1's (run record Release 1.2). Every figure below
comes from that run, and release 1.3's clean run rebuilt the layouts of all
three releases to the same bytes. The first hash table,
``runs/release_hashes.csv``, was generated afterwards by
``checks/release_hashes.py`` from the clean build of 3131c41, and holds the
SHA-256 of the 18 final GDS and DEF files of releases 1.0 to 1.2.

Figures
-------

==========================================  ===================  =====================  ===========  =============  ===============  ===========  =============
Figure                                      Limit                850 MHz (1.1) cluster  hub          top            1.0 GHz cluster  hub          top
==========================================  ===================  =====================  ===========  =============  ===============  ===========  =============
Setup slack at SS, 5% OCV                   >= 0                 +68.9 ps               +93.9 ps     +60.4 ps       +19.7 ps         +50.0 ps     +38.3 ps
Setup slack, flat, SS                       >= 0                                                     +61.0 ps                                     +33.0 ps
Hold slack at FF                            >= 0                 +1.1 ps                +3.0 ps      +8.0 ps        +6.8 ps          +3.9 ps      +7.5 ps
Hold slack, flat, FF                        >= 0                                                     +6.9 ps                                      +4.9 ps
Port register skew (sign-off's ``clocks``)  5% of the period     28.3 ps                44.5 ps      21.0 ps        28.8 ps          40.0 ps      24.1 ps
Skew between any two registers, flat, SS    100 ps                                                   78.6 ps                                      71.1 ps
Insertion, flat, SS                         590 ps                                                   384.8 ps                                     381.1 ps
H-tree tap spread, flat, SS and FF          20 ps                                                    6.7, 4.1 ps                                  6.7, 3.2 ps
Clock slew, flat, TT                        60 ps                                                    38.2 ps                                      40.8 ps
Utilization, routed                         54%, 52%, one point  54.11%                 51.14%                      54.45%           52.70%
Hold buffers, share of cell area            < 8%                 2.54%                  2.98%        5.71%          3.06%            3.56%        4.34%
SLVT cells                                  <= 32%               0.06%                  2.20%        0.01%          0.00%            1.49%        0.00%
LVT cells                                                        1.97%                  1.89%        2.28%          5.20%            12.21%       2.35%
Cell area (sign-off)                                             2,433.6 um2            3,455.3 um2  1,342.9 um2    2,452.6 um2      3,577.9 um2  1,393.7 um2
Leakage at TT (estimate)                                         0.261 mW               0.279 mW     0.002 mW       0.262 mW         0.280 mW     0.002 mW
Power at the workload (estimate)                                 21.3 mW                22.3 mW      110.2 mW, die  25.1 mW          26.2 mW      129.7 mW, die
Static IR drop (estimate)                   1.5% per level       0.51%                  0.40%        0.83%          0.74%            0.46%        0.98%
Batch rate, every final netlist             <= 17 cycles         17.00                  17.00        17.00          17.00            17.00        17.00
Ack to completion, every final netlist      <= 11 cycles         9                      9            9              9                9            9
==========================================  ===================  =====================  ===========  =============  ===============  ===========  =============

The flat setup figures are on ``egress*_ready`` (+76.0 ps at 850 MHz) and on
``egress2_ready`` in the grade. The hub's SLVT cells in the grade are its
clock tree. Leakage is each level's own cells at TT, the cluster and hub
with their SRAM views. Power is at the sustained workload, the top's for the
whole die, with each SRAM at 4 mW in release 1.1 and 4.71 mW in the grade.
The bench ran every test at the level's period on the synthesized and the
final netlist of each level, from four start states, and every final netlist
gave the RTL's cycle figures.

Software must program ``QUIET_CYCLES`` from the grade's clock. The reset
value of 512 cycles is 602 ns at 850 MHz and 512 ns in release 1.2's grade,
and release 1.3's ECO top resets it to 602 (Duiker-TSE interface
specification, section Quiet time and ack delay).

Known limits
------------

The grade's flat skew is 71.1 ps at SS, inside the 100 ps limit but over the
60 ps that its trees were aimed at. Its ends are a cluster's input-port
flops, which lead by 30 ps and are the die's earliest, and the hub's retire
registers, its latest. Lowering the cluster's lead would move its port hold
onto delay cells, with half a point of utilization left. The grade's hub
holds +3.9 ps alone at FF, on its ``scan_in[1]`` port into the first flop of
a chain, against 0 ps of minimum input delay. Flat, the worst hold is +4.9
ps, inside cluster 1 (``u_merge.hub_upload_data``).

DRC judged every window of the grade's cluster (72) and hub (100), by
sign-off's draw and the stand-in, with no marker beyond the rules that
sign-off's own judged windows break. At the grade's top and at release
1.0's, every one of the 450 windows went through the deck with the same
result.

Make targets
------------

======================================================================  ============================================================
Target                                                                  What it does
======================================================================  ============================================================
``make synth-cluster-1ghz`` (``place-``, ``route-``, ``hub``, ``top``)  the grade's stages into ``build/tse_LEVEL_1ghz/``, with the
                                                                        grade's settings in ``flow/tse_LEVEL/grade_1ghz.tcl``
``make signoff-1ghz``                                                   every level of the grade to GDS, each level's whole sign-off
                                                                        in turn, flat timing and the own checks on the grade's
                                                                        layouts
``make handoff-1ghz``                                                   after ``make handoff-1.1``, the grade's hand-off set in
                                                                        ``build/handoff-1ghz``, its scan chains traced and its pin
                                                                        tables compared with release 1.1's
======================================================================  ============================================================

Release 1.1: mask hold
======================

Release 1.1 has the three known defects. Release 1.1.1 mends the first two
and release 1.1.2 all three. It adds
CONTROL[16], MASK_HOLD, which freezes the clk-domain domain
masks so that software can change them as whole values, as a functional ECO
on release 1.0's top. Its partitions are release 1.0's, file for file. The
ECO added seven cells to release 1.0's top, moved, removed and resized none,
and rerouted 24 nets (run record Mask-hold ECO on the released top). Its RTL
and bench changes are patches in ``eco/mask_hold/``, which make applies to a
copy, so ``rtl/`` and ``tb/`` stay as released.

.. figure:: ../runs/tse_top_mask_hold_cells.png
   :width: 60%

   The ECO's seven cells (red) among the APB block's M2 and M3 wires, x 5 to 40
   um, y 85 to 108 um.

Clean run
---------

Commit bd64a9f was signed off by one run on a clean checkout, with
``build/`` empty at its start::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make signoff-mask-hold SIGNOFF_FLAGS=--release
    make handoff
    make handoff-1.1

The first command rebuilt release 1.0 and signed it off again, and the
second signed off the ECO's top, with flat timing and the own checks on its
layout. Both ended in SIGNOFF PASS under the release bars, and the
partitions' hand-off files of release 1.1 are byte-identical to release
1.0's (run record Release 1.1). The clean run of release 1.2 rebuilt both
releases from their frozen RTL and scripts and gave exactly the figures of
their own records.

Figures
-------

The ECO's top, against release 1.0's top in the same run:

=====================================  ===================  =======================  ==============================
Figure                                 Limit                Release 1.0 top          Release 1.1 top (ECO)
=====================================  ===================  =======================  ==============================
Setup slack at SS with 5% OCV          >= 0                 +60.0 ps, flat +61.1 ps  +60.4 ps, flat +61.0 ps
Hold slack at FF                       >= 0                 +8.0 ps, flat +6.9 ps    +8.0 ps, flat +6.9 ps
Skew and insertion, flat at SS         100 ps, 590 ps       78.6 ps, 384.8 ps        78.6 ps, 384.8 ps
Static IR drop (estimate)              1.5%                 0.83%                    0.83%
Hold buffers, share of cell area       < 8%                 5.72%                    5.71%
Cells added, moved (ECO goals)         <= 20, 0                                      7, 0 (none removed or resized)
Scan chain 23                                               471 flops, inverted      472 flops, true
Batch rate, ack to completion (bench)  <= 17, <= 11 cycles  17.00, 9                 17.00, 9
=====================================  ===================  =======================  ==============================

Known limits
------------

The ECO's bench catches 28 of 30 mutants in the whole draw. Its survivors
are release 1.0's (13, 28 and 95 at the top), and the one mutant drawn in
the mask-hold logic was caught. Two of its checks can fail only in limited
ways (run record Mask-hold bench). The guard that batch B is not multicast
before the low halves land fails only with the guard before it, and the
all-ones probe of ``reset_both`` fails only on mask words that lose their
``presetn`` reset, which the boot reads catch first. Release 1.1's top had
197 of its 450 DRC windows judged, by seeded runs alone (run record DRC
window coverage).

Make targets
------------

=================================================  ===========================================================
Target                                             What it does
=================================================  ===========================================================
``make mask-hold``                                 the ECO's patches applied to ``build/mask_hold/src``, the
                                                   patched top synthesized, and the ECO stage on release 1.0's
                                                   final top into ``build/mask_hold/final.*``
``make signoff-mask-hold``                         after ``make signoff``, the ECO's whole sign-off, flat
                                                   timing with the released partitions and the own checks on
                                                   the ECO's layout
``make handoff-1.1``                               after ``make handoff``, release 1.1's hand-off set in
                                                   ``build/handoff-1.1``, with the partitions compared with
                                                   release 1.0's by SHA-256
``make check-mask-hold``, ``check-mask-hold-bad``  lock, design, bench and mutants of the ECO's configuration
                                                   (in CI), and its bench on seven spoiled copies, each of
                                                   which must fail
``make mask-hold-repair-test``                     the ECO stage on a reachable and an unmet hold bound of the
                                                   new register
=================================================  ===========================================================

Release 1.0
===========

Release 1.0 has the three known defects, with no mended release. It is the
first signed-off layout of the engine at 850 MHz. The RTL
is frozen (run record RTL freeze), with two changes after freeze, each for a
finding of a check. The cluster queue's batch-end flags gained a reset, and
an APB read in the first cycle after ``presetn`` returns the reset value.
What changed after freeze, and why, is in the run record Closure after RTL
freeze.

The outline frozen with the RTL is held by the limits: die 241.920 x 172.800
um (aspect 1.400), cluster 115.344 x 51.300 um, hub 194.400 x 43.200 um (run
record Outline from the first netlists).

.. figure:: ../runs/tse_top_route.png
   :width: 60%

   The released top, routed: four clusters, the hub, the station strips, the
   edge rows of the port buffers and the thermal keep-out.

Clean run
---------

Commit ed4af0c was signed off by one ``make signoff`` on a clean checkout,
with ``build/`` empty at its start::

    make -j2 signoff SIGNOFF_FLAGS=--release

Every level ended in SIGNOFF PASS under the release bars, and flat timing
and the own checks passed (run record Release 1.0). Every figure below comes
from that run.

Figures
-------

==================================================  ==============  ===========  ===========  ========================================
Target                                              Limit           Cluster      Hub          Top
==================================================  ==============  ===========  ===========  ========================================
Setup slack at SS with 5% OCV                       >= 0            +68.9 ps     +93.9 ps     +60.0 ps, flat +61.1 ps
Hold slack at FF                                    >= 0            +1.1 ps      +3.0 ps      +8.0 ps, flat +6.9 ps
Utilization, routed                                 54%, 52%        54.11%       51.14%       n/a
Hold buffers, share of cell area                    < 8%            2.54%        2.98%        5.72%
SLVT cells                                          <= 32%          0.06%        2.20%        0.01%
Static IR drop per rail, each SRAM 4 mW (estimate)  1.5% per level  0.51%        0.40%        0.83%
H-tree tap spread, flat                             20 ps                                     6.7 ps SS, 4.1 ps FF
Insertion, clk port to any register, flat           590 ps                                    384.8 ps SS, 248.4 ps FF
Skew between any two registers, flat                100 ps                                    78.6 ps SS, 59.2 ps FF
Clock slew, flat, at TT                             60 ps                                     38.2 ps
Plain channels                                      <= 12 um                                  7.25 um between clusters, 11.5 um strips
Die area, held at freeze                            goal            5,917.1 um2  8,398.1 um2  41,803.8 um2
Batch rate, sustained (bench)                       <= 17 cycles                              17.00, also on every final netlist
Ack to completion (bench)                           <= 11 cycles                              9, also on every final netlist
==================================================  ==============  ===========  ===========  ========================================

Release 1.1 keeps these figures for the partitions. The thinnest margins are
hold at the partitions alone. The cluster's worst hold path runs from its
``scan_in[3]`` port to the first flop of the chain (+1.1 ps) and the hub's
from its ``rst_n`` port to its reset register (+3.0 ps), both on the port
budget's minimum of 0. In the die, where those ports are driven through the
top's buffers and reset synchronizers, flat hold is +6.9 ps at the worst,
inside the clusters.

Synthesis gives 12,079 cells per cluster, 18,841 for the hub and 5,755 for
the top's own logic. ``BATCHES_IN_FLIGHT`` is 24, the value that comes
nearest the planned 115,000 cells. The design holds no logic added to reach
a size, so it stays below that plan.

Known limits
------------

The flat skew of 78.6 ps at SS is within the aim of 85 ps. Its ends are a
cluster register and the hub's gated multicast registers, whose tree is
built inside the hub. The cluster's sign-off ``rtl`` check rests three
compare points (``u_acks.event_stray_acks[3:1]``) on random cycles. The
project's own equivalence run proved the cluster's final netlist equal to
the RTL at every output and SRAM pin from reset, which covers those bits
through their port (run record Release 1.1).

Mutants survive the testbench: 3 of 30 at the cluster, 2 of 30 at the hub
and 2 of 30 at the top, with a few more in the control draws. Each was
worked through by hand (run record Mutant survivors). Cluster mutant 1 loses
a cycle that the hub never lets arise, so only a bench at the cluster's own
ports could show it. No survivor was proven equivalent, because the
equivalence runs at one level's free ports found differences that the
neighbouring level never drives, or ran out of time.

The reference model does not model the hub's bank hand-over, and the bench
checks the hand-over order against an order worked out by hand from the rule
in the specification. The hub's scan chains hold up to 1,286 flops, against
about 1,200 planned, and set the shift time (12.87 us a pattern). Only a
fifth hub scan port, an RTL change, would shorten them. The reset of the clk
half of the APB update handshake by ``presetn`` is not seen by any test,
because the clk half then copies the reset values and the ports behave as
with the reset in place (run record Reset tests).

Make targets
------------

These targets build and check the levels of release 1.0, and the later
releases' targets reuse them with their own settings.

========================================================  ============================================================
Target                                                    What it does
========================================================  ============================================================
``make synth-cluster`` (``hub``, ``top``)                 synthesis into ``build/tse_LEVEL/synth.v``
``make place-cluster`` (``hub``, ``top``)                 floorplan, power grid, scan and placement
``make route-cluster`` (``hub``, ``top``)                 clock tree (the top's H-tree), routing, fill, ECO, GDS
``make eco-cluster`` (``hub``, ``top``)                   ECO on the routed layout into ``build/tse_LEVEL/final.*``,
                                                          which every later step reads, failing while a violation
                                                          remains
``make route-views-cluster`` (``hub``)                    LEF and Liberty of a final partition, one corner a session
``make handoff`` (``handoff-cluster``, ``hub``, ``top``)  GDS, LEF, Liberty, netlist, SPEF, SDC per mode and pin table
                                                          of each routed level in ``build/handoff/``, read back
``make check-floorplan``                                  utilization, keep-out, pin sides, macro orientation, chains,
                                                          layers
``make equiv-cluster`` (``hub``, ``top``)                 equivalence of a netlist with the RTL
``make early-cluster`` (``hub``, ``top``)                 sign-off of constraints and taps before routing
``make check``                                            sign-off on lock, design and bench at every level
``make flat-timing``                                      flat timing across the levels in both modes at SS and FF
``make own-checks``                                       scan shift through every chain at every level, four-state
                                                          reset, layout shares, channels and keep-out, flat clock-tree
                                                          figures
``make signoff``                                          every level to GDS, each level's whole sign-off in turn,
                                                          flat timing and the own checks
``make model``                                            the two protocol models (run in CI with ``make model-bad``)
``make own-checks-bad``, ``model-bad``                    the own checks and the models on the spoiled inputs of
                                                          ``tests/cases/``, each of which must fail
========================================================  ============================================================
