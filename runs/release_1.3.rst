Release 1.3
===========

Release 1.3 of Duiker-TSE is commit d85dece. It gives the 1.0 GHz grade a
base with spare cells at every level (record Spare base of the 1.0 GHz
grade), and makes the first change on that base in metal alone:
``QUIET_CYCLES`` resets to 602, so that the quiet time after ``presetn`` is
602 ns in both grades (record Quiet-time reset ECO). It was signed off by
one run on a clean checkout of that commit, with ``build/`` empty at its
start, from 14:42 to 16:20::

    make signoff-1ghz-spare SIGNOFF_FLAGS=--release
    make signoff-quiet-reset SIGNOFF_FLAGS=--release
    make handoff-1.3
    make check-releases

The whole sign-off runs went one at a time, in that order. ``make
check-releases`` ran beside them, started once the spare base's layouts
were done, and ``make handoff-1.3`` after both. Commits after d85dece change
documents, records and the DRC stand-in's tile option, none of which the
layouts or the sign-off read.

The checkout lay in a folder whose parent did not hold the locked limits
at first, so the lock check of the first two whole runs (the spare cluster
and hub) had nothing to compare and was not applicable. The folder was
linked to them before the spare top's run, whose lock check and the ECO's
passed. ``signoff run ... --only lock`` then passed for the spare cluster
and hub in the same checkout (``PASS lock 2 of 2 items passed``), and
``signoff lock`` passed on the commit (``LOCK PASS``, 0 of 31 locked files
missing or changed).

Verdicts
--------

::

    SIGNOFF PASS tse_cluster_1ghz_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_1ghz_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_1ghz_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks-1ghz-spare: PASS
    signoff-1ghz-spare: every level of the spare base and every own check passed
    SIGNOFF PASS tse_top_1ghz_quiet: 31 passed; not applicable: antenna, rebuilt, faults
    flat-timing: PASS
    own-checks-quiet-reset: PASS
    signoff-quiet-reset: changed masks V1 M2 V2 M3 V3 M4
    signoff-quiet-reset: the ECO's top and every own check passed
    handoff-1.3: pin tables of build/handoff-1.3/spare_base identical to release 1.2's grade
    handoff-1.3: pin tables of build/handoff-1.3/quiet_reset identical to release 1.2's grade
    handoff-1.3: tse_cluster, 11 files identical to the spare base's (sha256)
    handoff-1.3: tse_hub, 11 files identical to the spare base's (sha256)
    check-releases: PASS, releases 1.0, 1.1 and 1.2 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv, every own check passed

======================  ==========================================================
Level or step           Verdict
======================  ==========================================================
tse_cluster_1ghz_spare  SIGNOFF PASS, 28 passed, 6 not applicable, release bars
tse_hub_1ghz_spare      SIGNOFF PASS, 28 passed, 6 not applicable, release bars
tse_top_1ghz_spare      SIGNOFF PASS, 30 passed, 4 not applicable, release bars
tse_top_1ghz_quiet      SIGNOFF PASS, 31 passed, 3 not applicable, release bars
Flat timing, both tops  PASS in func and shift at SS and FF
Own checks              PASS on the spare base and on the ECO's top
Changed masks           V1, M2, V2, M3, V3, M4
Hand-off sets           written and read back, partitions identical, pins as the grade's
Release layouts         18 of 18 files equal to their hashes, own checks PASS
======================  ==========================================================

The first command took 67 minutes, the second 29 and make handoff-1.3 one. Each
sign-off run passed its record check against the figures that had been
recorded before, and gave the same figures. Every hand-off manifest
names commit d85dece with no source changed and every layout current. The
spare tables list 120, 90 and 96 spares, all free in the spare base, and 8
used at the ECO's top. The chain trace of both tops found 2,187 scan flops
on the chains and 50 spare flops off them.

Spare base against release 1.2's grade
--------------------------------------

The figures are those of the record Spare base of the 1.0 GHz grade,
which came from runs on layouts byte-identical to this run's, and this
run's whole sign-off runs gave the same figures to the last digit of their
reports. The grade's are from the clean run of release 1.2.

==================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                              Grade cluster   Spare cluster   Grade hub       Spare hub       Grade top       Spare top
==================================  ==============  ==============  ==============  ==============  ==============  ==============
Setup slack, func, SS               +19.7 ps        +28.4 ps        +50.0 ps        +83.2 ps        +38.3 ps        +44.7 ps
Hold slack, FF                      +6.8 ps         +6.3 ps         +3.9 ps         +5.5 ps         +7.5 ps         +4.7 ps
Port register skew (50.0 ps)        28.8 ps         30.7 ps         40.0 ps         42.7 ps         24.1 ps         26.9 ps
Utilization, routed (own check)     54.45%          54.41%          52.70%          52.29%
Hold cells, share of cell area      3.06%           2.56%           3.56%           3.99%           4.34%           2.84%
SLVT cells                          0.00%           0.00%           1.49%           1.57%           0.00%           0.00%
Spare cells                                         120                             90                              96
Power at the workload (estimate)    25.1 mW         25.0 mW         26.2 mW         26.2 mW         129.7 mW        129.5 mW
Static IR drop (estimate)           0.74%           0.56%           0.46%           0.47%           0.98%           0.97%
==================================  ==============  ==============  ==============  ==============  ==============  ==============

Flat, setup is +37.1 ps at SS and hold +5.5 ps at FF (grade +33.0 and +4.9
ps). The flat clock check gave taps within 7.7 ps, insertion 380.6 ps, skew
87.7 ps at SS (grade 71.1 ps, limit 100) and clock slew 47.9 ps at TT. The
causes of the shifts are in the spare base's record: the hub's repair no
longer works on setup from ``scan_en``, the cluster's ``egress_ready`` cone
was sized differently after a new tree, and the spare cluster's tree has
less insertion than the grade's, which widens the flat skew.

ECO
---

The ECO ran on the spare top's final database in 7 seconds and gave the
record Quiet-time reset ECO's figures: bits 1, 3, 4 and 6 of
``u_apb.quiet_cycles_q``, 8 spares rewired in groups 0 to 2, 16 nets
touched and routed on M2 to M4, 11,990 nets kept exactly. The sign-off run
judged the frozen table and the goals:

================  =====  =====
Goal              Limit  Value
================  =====  =====
Cells added       0      0
Cells removed     0      0
Cells moved       0      0
Cells resized     0      0
Nets rerouted     16     16
================  =====  =====

::

    masks: ok   M1 drawing (19/0), 44 differences
    masks:      M1: 44 via enclosures inside existing M1, mask unchanged
    masks: PASS, 6 masks changed (V1 M2 V2 M3 V3 M4)

Setup and hold of the ECO's top are those of the spare top (+44.7 and +4.7
ps, flat +37.1 and +5.5 ps). Its bench, with both quiet-reset patches at
1.000 ns, passed and gave 17 cycles a batch and 9 from the last ack to the
completion. The list of changed masks is in the ECO's hand-off set as
``tse_top_changed_masks.txt``.

Release layouts
---------------

``make check-releases`` rebuilt releases 1.0, 1.1 and 1.2 from their own
targets into the empty ``build/``, compared their 18 final GDS and DEF
files with ``runs/release_hashes.csv`` (written from the clean build of
release 1.2's commit 3131c41) and ran the own checks on them again.

::

    hashes: PASS, all 18 files of releases 1.0, 1.1 and 1.2 match the table of commit 3131c41
    check-releases: PASS, releases 1.0, 1.1 and 1.2 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv, every own check passed

The own checks that ran again were the scan shift of every chain at every
level, the four-state reset check of the tops' RTL and of every final
netlist, the layout shares and the top's channels. Chain 23 came out with
471 flops, inverted, in release 1.0, and with 472, true, in releases 1.1
and 1.2, as recorded. The whole command took 6 minutes beside the spare
cluster's sign-off run.

What was not run or is estimated
--------------------------------

- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- Release 1.0's, 1.1's and 1.2's whole sign-off runs and flat timing were
  not run again, as planned: their layouts are byte-identical to the ones
  that were signed off, and only the own checks, some of which release 1.3
  edits, ran again.
- The flat clock-tree check needs whole sign-off runs and was not run on
  the rebuilt releases.
- DRC: sign-off judged 36 of 72, 36 of 100 and 90 of 450 windows of the
  spare levels and 90 of 450 of the ECO's top. The stand-in judged every
  other window of the spare levels and the ECO's six tiles, on layouts
  byte-identical to this run's (record DRC coverage, section Release 1.3).
  The ECO's other 354 windows were not run again.
