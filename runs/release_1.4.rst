Release 1.4
===========

Release 1.4 of Duiker-TSE is commit 5cde444. It is the 1.0 GHz grade's
low-power revision: release 1.3's spare base built again from an RTL with a
clock gate on every SRAM port and on the register banks that are clocked in
every cycle and loaded seldom (the specification, section Power; records
Power of the spare base and Logic-power levers of the revision). It was
signed off by one run on a clean checkout of that commit, with ``build/``
empty at its start and the locked limits beside the checkout from its start,
from 20:52 to 22:05 UTC::

    make signoff-1ghz-lp SIGNOFF_FLAGS=--release
    make handoff-1.4
    make check-releases

The three whole sign-off runs went one at a time, in the order cluster, hub,
top. ``make check-releases`` ran beside them, started a minute after the
revision's run, and ``make handoff-1.4`` after both. Commits after 5cde444
change documents, records and the README, none of which the layouts or the
sign-off read.

Verdicts
--------

::

    SIGNOFF PASS tse_cluster_1ghz_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_1ghz_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_1ghz_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks-1ghz-lp: PASS
    signoff-1ghz-lp: every level of the revision and every own check passed
    handoff-1.4: pin tables of build/handoff-1.4/low_power identical to the grade's, spare tables written
    hashes: PASS, all 18 files of releases 1.0, 1.1 and 1.2 match the table of commit 3131c41
    hashes: PASS, all 8 files of release 1.3 match the table of commit d85dece
    check-releases: PASS, releases 1.0 to 1.3 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv and runs/release_hashes_1.3.csv, every own check passed

The revision's run took 72 minutes, ``make check-releases`` 12 and ``make
handoff-1.4`` under a minute. Each whole run passed its goals (``PASS
goals 4 of 4 items passed`` at the cluster and the hub, ``6 of 6`` at the
top, the power goals among them) and its record (``PASS record 18 of 18
items passed`` at the partitions, ``19 of 19`` at the top), and the hand-off manifests name commit 5cde444 with no source changed
and every layout current. The scan trace of the hand-off counts 3,760,
5,141 and 2,187 scan flops, every one on a chain, and the spare tables hold
120, 90 and 96 spares, none used.

Lock
----

Each whole run's lock check passed, with the locked limits beside the
checkout from the start of the run:

::

    tse_cluster_1ghz_lp   PASS  lock         3 of 3 items passed, 0 s
    tse_hub_1ghz_lp       PASS  lock         3 of 3 items passed, 0 s
    tse_top_1ghz_lp       PASS  lock         3 of 3 items passed, 0 s

Figures against release 1.3's spare base
----------------------------------------

Sign-off's figures of release 1.3's spare base are those of its clean run
(record Release 1.3). Power is at TT in mode func with the workload's
activity. Figures that hold an SRAM rest on its typical-only Liberty and are
estimates. Idle power is the flow's report over the last 266 cycles of the
workload run (3830 to 4096 ns), in which no batch is in flight. Sign-off
gives no idle figure.

==============================  ============  ============  ============  ============  ============  ============
Figure                          Cluster 1.3   Cluster 1.4   Hub 1.3       Hub 1.4       Top 1.3       Top 1.4     
==============================  ============  ============  ============  ============  ============  ============
Power, mW                       25.02         14.01         26.16         18.42         129.46        76.73
Macros, mW                      20.45         10.70         20.45         13.73         126.25        74.46
Logic, mW                       4.575         3.313         5.706         4.688         3.215         2.276
Clock, mW                       1.243         0.886         1.828         1.594         0.935         0.763
Sequential, mW                  2.638         1.766         3.163         2.397         1.775         1.028
Combinational, mW               0.693         0.661         0.715         0.696         0.505         0.486
Setup at SS, ps                 +28.4         +20.9         +83.2         +75.5         +44.7         +31.3
Hold at FF, ps                  +6.3          +7.3          +5.5          +5.1          +4.7          +6.0
Port-register skew, ps          30.7          24.6          42.7          37.6          26.9          18.8
Clock latency at SS, ps         155.8         181.6         182.6         201.9         295.3         316.5
Clock slew at registers, ps     23.7          23.9          26.3          26.2          24.4          25.0
Utilization (sign-off), %       54.52         54.76         52.37         52.62         81.87         81.90
IR drop, % (estimate)           0.56          0.24          0.46          0.31          0.97          0.68
Batch rate, cycles              17            17            17            17            17            17
Ack to completion, cycles       9             9             9             9             9             9
Mutants caught, %               90.0          86.7          93.3          90.0          93.3          90.0
Registers                       3760          3760          5141          5141          2203          2203
Placed cells                    14477         14654         23958         24227         9748          9841
==============================  ============  ============  ============  ============  ============  ============

The flat figures, from the own checks and flat timing of this run on
sign-off's parasitics, against the spare base's (record Release 1.3):

==========================================  ============  =================  =================
Figure                                      Bar           1.3 spare base     1.4 revision
==========================================  ============  =================  =================
Skew between any two registers, SS          87.7 ps       87.7 ps            74.3 ps
Insertion, SS                               590 ps        380.6 ps           399.0 ps
Tap spread, SS                              20 ps         7.7 ps             7.5 ps
Clock slew, TT, every pin of every tree     60 ps         47.9 ps            47.4 ps
SRAM clock pins on the clock network                      20 (ungated)       20 of 20 gated
Setup, flat, SS                             >= 0          +37.1 ps           +17.3 ps
Hold, flat, FF                              >= 0          +5.5 ps            +6.8 ps
Utilization, routed, cluster / hub          54%, 52%      54.41, 52.29%      54.65, 52.55%
Hold cells, cluster / hub / top             < 8%          2.56, 3.99, 2.84%  2.63, 4.74, 3.71%
SLVT cells, cluster / hub / top             <= 32%        0, 1.57, 0%        0, 1.50, 0%
Idle logic power (flow), cluster/hub/top                  3.90, 3.22, 2.85   2.12, 1.96, 1.16
                                                          mW                 mW
Idle SRAM Liberty power (flow), a level                   11.02 mW           0.26 mW
==========================================  ============  =================  =================

The top's utilization is sign-off's count over its core, which holds the
partitions. SLVT cells of the hub lie in its clock tree, as in the grade.

Power by class, sign-off's instance tables split as in the record Power of
the spare base (mW):

====================  =======  =======  =======  =======  ========  ========
Class                 Cluster  Cluster  Hub      Hub      Top       Top
                      1.3      1.4      1.3      1.4      1.3       1.4
====================  =======  =======  =======  =======  ========  ========
SRAMs or partitions   20.447   10.697   20.454   13.729   126.246   74.455
Clock-tree buffers    1.231    0.864    1.801    1.537    0.934     0.747
Clock gates           0.012    0.022    0.027    0.057    0.001     0.016
Register clock pins   1.821    1.118    2.397    1.749    1.344     0.704
Other register power  0.817    0.649    0.766    0.648    0.431     0.324
Logic                 0.585    0.546    0.651    0.588    0.170     0.153
Port buffers          0.063    0.066    0.018    0.018    0.327     0.319
Hold cells            0.046    0.048    0.047    0.090    0.009     0.013
Spares                0.000    0.000    0.000    0.000    0.000     0.000
====================  =======  =======  =======  =======  ========  ========

The 1.4 columns are ``make power-breakdown`` on the revision's record runs,
whose instance tables this run reproduced (same layouts and activity). The
register clock pins fell most, by 39% in the cluster, 27% in the hub and
48% at the top, where the bank gates hold them still; the SRAMs' own clock
power (the Liberty part, without the fixed 4.71 mW an SRAM) fell by 88% in the
cluster and 61% in the hub.

Every final DEF and GDS of this run is byte-identical (SHA-256) to those of
the revision's record runs, whose figures were recorded in
``runs/signoff.csv`` before the clean run.

Hashes
------

``make check-releases`` rebuilt releases 1.0, 1.1, 1.2 and 1.3 in the same
build folder and compared every final GDS and DEF with the committed
tables: 18 files of releases 1.0 to 1.2 against ``runs/release_hashes.csv``
(the clean build of 3131c41), and 8 files of release 1.3 (the spare base's
three levels and the quiet-reset top) against ``runs/release_hashes_1.3.csv``,
which ``checks/release_hashes.py --releases 1.3`` generated from the
empty-folder build of d85dece. Every file matched, and the own checks of
every release passed again (chain 23 of release 1.0 holds 471 flops,
inverted, as recorded).

Not run or estimated
--------------------

- Every power and IR figure rests on the SRAM's typical-only view and is an
  estimate. Idle power is the flow's, not sign-off's.
- The flat clock figures come from the own checks on sign-off's parasitics
  of each level; the tap spread bar (20 ps) and the flat skew bar (87.7 ps)
  are the project's own checks, not sign-off's.
- No bench patch of the revision is in the release. Its checks, bound into
  the SRAM and clock-gate cells, were refused by sign-off's design check;
  the mutant survivors on the new gates are listed in the README.
- DRC of the revision's windows is sign-off's, as in every whole run. The
  DRC stand-in of the flow's deck was not run on the revision. The latch-up
  check (``make drc-latchup LEVEL=top_1ghz_lp``) passed on the record runs'
  top, whose GDS this run rebuilt to the same bytes: no ACTIVE.LUP.1 marker
  and no device beyond 30 um of a tap, 397,933 devices in 4 regions.
