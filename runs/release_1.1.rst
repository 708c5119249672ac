Release 1.1
===========

Release 1.1 of Duiker-TSE is commit bd64a9f. It adds CONTROL[16],
MASK_HOLD, to release 1.0's top as a functional ECO (record Mask-hold ECO
on the released top) and keeps release 1.0's partitions. It was signed off
by one run on a clean checkout of that commit, with ``build/`` empty at its
start::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make signoff-mask-hold SIGNOFF_FLAGS=--release
    make handoff
    make handoff-1.1

The first command rebuilt release 1.0 from its frozen RTL and scripts and
signed it off again. The second applied the ECO's patches to a copy of the
sources, ran the ECO stage on the rebuilt top's final layout and signed the
ECO's top off with the release bars, then ran flat timing with the released
partitions and the own checks on the ECO's layout. The last two wrote and
read back the hand-off sets of both releases. The four commands took 85 minutes on 15 cores, the first 60 of them.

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
    handoff-1.1: tse_cluster, 11 files identical to build/handoff/tse_cluster (sha256)
    handoff-1.1: tse_hub, 11 files identical to build/handoff/tse_hub (sha256)

======================  ==========================================================
Level                   Verdict
======================  ==========================================================
tse_cluster             SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_hub                 SIGNOFF PASS, 29 passed, 5 not applicable, release bars
tse_top (release 1.0)   SIGNOFF PASS, 30 passed, 4 not applicable, release bars
tse_top_mask_hold       SIGNOFF PASS, 31 passed, 3 not applicable, release bars
======================  ==========================================================

Release 1.0 came out of the rebuild with exactly the figures of its own
record: setup +68.9, +93.9 and +60.0 ps and hold +1.1, +3.0 and +8.0 ps at
cluster, hub and top, flat setup +61.1 ps and hold +6.9 ps, flat skew 78.6
ps and insertion 384.8 ps at SS. ``signoff/pending`` is empty.

The ECO
-------

The sign-off's frozen check compared the ECO's final layout with release
1.0's final top (``build/tse_top/final.def`` of the same run). It kept the
ports, pins, pin order, outline, placement and clock tree, with the new sink
on the pclk leaf as the one allowed change.

=====================  =====  ===========================================
Figure (frozen check)  Value  From the ECO stage's change report
=====================  =====  ===========================================
cells_added            7      the register and six gates (goal at most 20)
cells_removed          0
cells_resized          0
cells_moved            0      goal at most 0
nets_rerouted          24     20 nets with changed pins, 13 wires redrawn
=====================  =====  ===========================================

The stage reported ``mask_hold: 7 cells added, 0 removed, 0 resized, 0
moved; fillers 39 out and 10 in; 20 nets touched, 13 wires redrawn`` and
listed them in ``build/mask_hold/changes.rpt``. The sign-off counts more
nets as rerouted than the stage redrew, because detailed routing also
moved some wires of neighbouring nets. Fillers are not counted by either.

Slack of the top before and after the ECO, from the whole sign-off runs of
this run:

===========================  ====================  ====================
Figure                       Release 1.0 top       ECO's top (1.1)
===========================  ====================  ====================
Setup, func, SS              +60.0 ps              +60.4 ps
Setup, func, TT / FF         +260.5 / +362.3 ps    +260.5 / +362.3 ps
Setup, shift, SS             +787.8 ps             +787.6 ps
Hold, FF (func and shift)    +8.0 ps               +8.0 ps
Hold, SS                     +37.6 ps              +37.7 ps
Flat setup, func SS          +61.1 ps              +61.0 ps
Flat hold, FF                +6.9 ps               +6.9 ps
Flat across edges, FF hold   +11.8 ps              +11.8 ps
Flat skew / insertion, SS    78.6 / 384.8 ps       78.6 / 384.8 ps
Static IR drop (estimate)    0.83%                 0.83%
Power (estimate)             110.20 mW             110.20 mW
Wire length                  68,821 um             68,949 um
Hold cells, share of area    5.72%                 5.71%
===========================  ====================  ====================

The new register adds one sink to the pclk leaf of CONTROL, and the frozen
check's clock-tree item allows that sink alone. The flat clock figures did
not move. The partitions' hand-off files of release 1.1 are byte-identical
to those of release 1.0 from the same run (``make handoff-1.1`` compares
them by SHA-256), and the top's views were written again from the ECO's
final files and read back (func setup +52.6 ps and hold +8.8 ps, shift
+783.7 and +8.8 ps, on the router's extraction). Every manifest names
commit bd64a9f with no source changed and the layouts current.

Findings on release 1.0
-----------------------

Two things in the sign-off notes of release 1.0 were not in its record.

The cluster's ``rtl`` check was not a full proof. It printed, in release
1.0's run and again in this one::

    note: not a full proof: 3 of 11848 compare points rest on 20000 random cycles (u_acks.event_stray_acks[1], u_acks.event_stray_acks[2], u_acks.event_stray_acks[3])

The project's own equivalence check was run on the cluster's final netlist
(``make equiv-cluster EQUIV_NETLIST_tse_cluster=build/tse_cluster/final.v``,
on the layout of this session's build from the release sources). It ended
``Verdict: EQUIVALENT (exit 0)``: all 276 outputs and the 292 pins of the
two SRAMs compared equal from reset, with ``scan_en`` held at 0 and the
registers free. ``u_acks.event_stray_acks`` drives the output port
``event_stray_acks`` directly, so those three bits are proved through the
port. The check compares ports, not registers one by one, so this proof
stands beside the sign-off's, and does not make the sign-off's check a full
proof.

The DRC deck judged a sample of each die's windows. Further ``drc`` runs
with other seeds (record DRC window coverage) judged 71 of the cluster's
72 windows, 95 of the hub's 100, 197 of the top's 450 and 197 of the
ECO's top's 450, with no marker in a judged rule. The six partition tiles
that no seed drew lie over or beside the SRAMs. The project's own stand-in,
the flow's DRC deck on each of those tiles cut out with 31 um of its
surroundings, found only rules that the judged windows also break and that
sign-off does not judge, on all six tiles.

Not run, or estimated
---------------------

* The SRAM has a typical view only. Every timing figure on a path through
  it, every power figure and every IR drop figure is an estimate.
* The SRAM has no layout in the kit, so its cell is empty in every GDS, and
  the kit has no LVS deck.
* DRC has judged every partition window but six, which the stand-in judged
  instead, and under half of each top's windows.
* The mutant survivors of release 1.0 survive the ECO's bench too (13, 28
  and 95 at the top). The one mutant drawn in the mask-hold logic was
  caught.
* The bench weaknesses listed in record Mask-hold bench stand: some of the
  E1 case's scenario checks were never seen to fail, and no spoiled input
  fails the all-ones check of ``reset_both``.
* The ECO stage's repair was exercised only on spoiled constraints
  (``make mask-hold-repair-test``), since the change broke nothing.
