Release 1.2
===========

Release 1.2 of Duiker-TSE is commit 3131c41. It adds the 1.0 GHz grade of
release 1.1: the same RTL with MASK_HOLD and the same testbench, laid out
anew at every level with ``clk`` at 1.000 ns, in release 1.1's outlines and
with its pins (record Closure of the 1.0 GHz grade). It was signed off by
one run on a clean checkout of that commit, with ``build/`` empty at its
start, from 05:08 to 07:44::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make signoff-mask-hold SIGNOFF_FLAGS=--release
    make -j2 signoff-1ghz SIGNOFF_FLAGS=--release
    make handoff && make handoff-1.1 && make handoff-1ghz

Commits after 3131c41 change documents, records and the DRC stand-in (its
make targets and script), none of which the layouts or the sign-off read.
The whole sign-off runs went one at a time, in that order. Work that runs no
sign-off went beside them: the grade's layouts (``make -j2 grade-layouts``)
beside release 1.0's runs, ``make handoff`` beside release 1.1's, and
``make handoff-1.1`` and ``make handoff-1ghz`` beside the grade's. The
first command took 63 minutes, the second 24 and the third 68.

Verdicts
--------

::

    SIGNOFF PASS tse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks: PASS
    signoff: every level and every own check passed
    SIGNOFF PASS tse_top_mask_hold: 31 passed; not applicable: antenna, rebuilt, faults
    flat-timing: PASS
    scan: chain 23 PASS, 2672 bits out after 472 pclk cycles, true
    signoff-mask-hold: the ECO's top and every own check passed
    SIGNOFF PASS tse_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks-1ghz: PASS
    signoff-1ghz: every level of the grade and every own check passed
    handoff-1.1: tse_cluster, 11 files identical to build/handoff/tse_cluster (sha256)
    handoff-1.1: tse_hub, 11 files identical to build/handoff/tse_hub (sha256)
    handoff-1ghz: tse_cluster, 567 pins, table identical to release 1.1's
    handoff-1ghz: tse_hub, 1338 pins, table identical to release 1.1's
    handoff-1ghz: tse_top, 1247 pins, table identical to release 1.1's

======================  ==========================================================
Level                   Verdict
======================  ==========================================================
tse_cluster             SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_hub                 SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_top (release 1.0)   SIGNOFF PASS, 30 passed, 4 not applicable, release bars
tse_top_mask_hold       SIGNOFF PASS, 31 passed, 3 not applicable, release bars
tse_cluster_1ghz        SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_hub_1ghz            SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_top_1ghz            SIGNOFF PASS, 30 passed, 4 not applicable, release bars
======================  ==========================================================

Releases 1.0 and 1.1 came out of the rebuild with exactly the figures of
their own records: setup +68.9, +93.9 and +60.0 ps and hold +1.1, +3.0 and
+8.0 ps at cluster, hub and top, the ECO's top +60.4 and +8.0 ps, flat setup
+61.1 and +61.0 ps and hold +6.9 ps, flat skew 78.6 ps and insertion
384.8 ps at SS. Every GDS of both releases is byte-identical to the one
built before the grade's changes to the constraints and stage scripts
(SHA-256), so the grade's settings leave the releases' constraints and
layouts as they were. ``signoff/pending`` is empty, and no level of the
grade needed the exception for a level left open.

The grade against release 1.1
-----------------------------

=========================================  ==================================  ==================================
Figure                                     Release 1.1 (850 MHz)               1.0 GHz grade
                                           cluster, hub, top                   cluster, hub, top
=========================================  ==================================  ==================================
Setup, func, SS                            +68.9, +93.9, +60.4 ps              +19.7, +50.0, +38.3 ps
Hold, FF                                   +1.1, +3.0, +8.0 ps                 +6.8, +3.9, +7.5 ps
Flat setup (SS), hold (FF)                 +61.0, +6.9 ps                      +33.0, +4.9 ps
Port register skew                         28.3, 44.5, 21.0 ps (of 58.8)       28.8, 40.0, 24.1 ps (of 50.0)
Flat skew, SS and FF                       78.6, 59.2 ps                       71.1, 55.0 ps
Flat insertion, SS                         384.8 ps                            381.1 ps
Tap spread, flat, SS and FF                6.7, 4.1 ps                         6.7, 3.2 ps
Clock slew, flat, TT                       38.2 ps                             40.8 ps
Utilization, routed                        54.11%, 51.14%, 81.79%              54.45%, 52.70%, 81.91%
Hold buffers, share of cell area           2.54%, 2.98%, 5.71%                 3.06%, 3.56%, 4.34%
SLVT cells                                 0.06%, 2.20%, 0.01%                 0.00%, 1.49%, 0.00%
LVT cells                                  1.97%, 1.89%, 2.28%                 5.20%, 12.21%, 2.35%
Cell area (sign-off)                       2,433.6, 3,455.3, 1,342.9 um2       2,452.6, 3,577.9, 1,393.7 um2
Leakage, TT (estimate)                     0.261, 0.279, 0.002 mW              0.262, 0.280, 0.002 mW
Power at the workload (estimate)           21.3, 22.3 mW, die 110.2 mW         25.1, 26.2 mW, die 129.7 mW
Static IR drop (estimate)                  0.51%, 0.40%, 0.83%                 0.74%, 0.46%, 0.98%
Batch rate, ack to completion              17.00, 9 cycles                     17.00, 9 cycles
=========================================  ==================================  ==================================

The utilization, hold-buffer and threshold shares are the own layout-share
check's, the clock figures the own flat clock-tree check's, both on the
final layouts of this run. The bench figures are those of the sign-off's
gate-level runs on each level's final netlist, which ran every test at the
level's period from four start states: every final netlist of both grades
gave 17.00 cycles a batch and 9 cycles from the last ack to the
completion, as the RTL does. The hub's SLVT cells in the grade are its clock
tree.

The plan expected the grade to miss by about 110 ps in the cluster's
``egress_ready`` cone, 116 ps in the top's event counters and 82 ps in the
hub's retire cone, from release 1.1's layouts timed at 1.000 ns. Laid out
at the grade's clock, every level met in its first pass. The three cones
now read as follows in the grade's sign-off and flat runs:

===============================================  =============  ===============
Path                                             Release 1.1    1.0 GHz grade
===============================================  =============  ===============
``egress_ready`` into the credit counter, cluster  +68.9 ps       +19.7 ps
``egress*_ready`` into the credit counter, flat  +76.0 ps       +33.0 ps
Worst path of the top                            +60.4 ps       +38.3 ps
Worst path of the hub                            +93.9 ps       +50.0 ps
===============================================  =============  ===============

Leakage of the whole die, four clusters, the hub and the top's own cells at
TT, is 1.33 mW in both grades (1.326 and 1.330 mW): the grade holds LVT where
release 1.1 had SLVT, and no SLVT in its logic. Power at the workload rises
from 110.2 to 129.7 mW with the clock and the SRAMs' 4.71 mW.

The hand-off sets
-----------------

``make handoff-1.1`` wrote release 1.1's set, and its partitions' 11 files
each were byte-identical to release 1.0's of the same run. ``make
handoff-1ghz`` wrote the grade's set and read it back, traced the grade's
top's scan chains (the lengths and outputs of release 1.1, chain 23 with
472 flops and a true output) and found every pin table identical to
release 1.1's (567 cluster, 1,338 hub and 1,247 top pins). Every manifest
names commit 3131c41 with no source changed and every layout current.

DRC
---

The grade's whole sign-off runs judged the deck's sample of windows at each
level (36, 36 and 90) with no marker in a judged rule. The project's
stand-in (record DRC window coverage, section Every window of the tops and
of the 1.0 GHz grade) judged every other window of the grade's cluster and
hub and ran the deck's latch-up rule on each whole die: no marker beyond
the rules that sign-off's own judged windows break, and none of latch-up.
At the grade's top and at release 1.0's, every window went through the
deck with the same result, but the latch-up pass on the whole top die did
not end in the session, so the stand-in's verdict on the tops is open.

Not run, or estimated
---------------------

* The SRAM has a typical view only. Every timing figure on a path through
  it, every power figure and every IR drop figure is an estimate.
* The SRAM has no layout in the kit, so its cell is empty in every GDS, and
  the kit has no LVS deck.
* The latch-up rule's pass on the whole die of each top did not end, so
  latch-up at the tops is judged only inside the windows.
* The grade's flat skew is 71.1 ps at SS, inside the 100 ps limit, against
  the 60 ps that the trees were aimed at.
* The mutant survivors of release 1.0 survive the grade's bench too, which
  is release 1.1's.
* CI ran on a clean clone of commit 3131c41 (``.ci/run``, 15 min 22 s,
  beside the clean run) and passed.
