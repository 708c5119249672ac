Release 1.5
===========

Release 1.5 of Duiker-TSE is commit 43cac29. It is the row-slot derivative
of release 1.4: the same RTL, bench (with the revision's bench patch),
clocks, modes, budgets, spare cells and power ceilings, laid out again for a
slot of 295.920 x 147.960 um with the four clusters in a row along its north
edge (the specification, section Row-slot derivative; records Floorplan of
the row slot and Closure of the row slot). It was signed off by one run on a
clean checkout of that commit, with ``build/`` empty at its start and the
locked limits beside the checkout from its start, from 02:15 to 03:41
UTC::

    make signoff-row SIGNOFF_FLAGS=--release
    make handoff-1.5
    make check-releases

The three whole sign-off runs went one at a time, in the order cluster, hub,
top. ``make check-releases`` ran beside them from the start, after the
patched sources and the workload's port activity had been made once for
both, and ``make handoff-1.5`` after both. Commits after 43cac29 change
documents, records and the README, none of which the layouts or the
sign-off read.

Verdicts
--------

::

    SIGNOFF PASS tse_cluster_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks-row: PASS
    signoff-row: every level of the derivative and every own check passed
    handoff-1.5: the row-slot derivative under build/handoff-1.5
    check-releases: PASS, releases 1.0 to 1.4 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv, runs/release_hashes_1.3.csv and runs/release_hashes_1.4.csv, every own check passed

The derivative's run took 85 minutes, ``make check-releases`` 20 and ``make
handoff-1.5`` under a minute. Each whole run passed its goals (``PASS goals
2 of 2 items passed`` at the partitions, ``10 of 10`` at the top, the power
goals and the slot's outline among them) and its record (``PASS record 18 of
18 items passed`` at the partitions, ``19 of 19`` at the top). Flat timing
passed in both modes at SS and FF, with +24.7 ps of setup at SS and +4.3 ps
of hold at FF. The own checks passed the scan shift through every chain, the
four-state reset with all 20 gated SRAM clock pins known, the shares, the
slot's floorplan checks of the three levels and its channel check, both
spoiled cases (a keep-out at y 8 um and a mirrored cluster on the 0.048 um
grid), the macro clock checks and the flat clock figures. The hand-off
manifests name commit 43cac29 with no source changed and every layout
current. The pin tables hold 567, 1,338 and 1,247 signal pins, the spare
tables 120, 90 and 96 spares, none used, and the scan trace counts 2,187
scan flops at the top, every one on a chain.

Every final GDS, DEF and synthesized netlist of the three levels is
byte-identical to those of the record runs, whose figures were recorded in
``runs/signoff.csv``.

Lock
----

Each whole run's lock check passed, with the locked limits beside the
checkout from the start of the run:

::

    tse_cluster_row   PASS  lock         3 of 3 items passed, 0 s
    tse_hub_row       PASS  lock         3 of 3 items passed, 0 s
    tse_top_row       PASS  lock         3 of 3 items passed, 0 s

Figures against release 1.4
---------------------------

Release 1.4's figures are those of its clean run (commit 5cde444). Flat
figures are in the top's columns, and the shares and channels are the own
checks'. Power, IR drop and paths through an SRAM are estimates.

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

The derivative costs the cluster 8.9 ps of setup, since it is taller and its
tree 11 ps deeper, and the top 3.0 points of hold cells' share, since the
stations sit farther from the link registers across the slot. The die draws
the same power within 0.1 mW. The flat setup gains 7.4 ps from the egress
ready buffers, and the flat skew falls to 70.4 ps.

Hashes
------

``make check-releases`` rebuilt releases 1.0 to 1.4 from the same checkout
and compared every final GDS and DEF with its table, release 1.4's table
(``runs/release_hashes_1.4.csv``) being new in this release::

    hashes: PASS, all 18 files of releases 1.0, 1.1 and 1.2 match the table of commit 3131c41
    hashes: PASS, all 8 files of release 1.3 match the table of commit d85dece
    hashes: PASS, all 6 files of release 1.4 match the table of commit 5cde444

Not run
-------

DRC beyond sign-off's sample of windows (the top's deck ran on 90 of its 450
windows, the cluster's on 36 of 63 and the hub's on 36 of 100) and the
whole-die latch-up check were not run on this release. The mutant draws gave
86.7%, 90.0% and 93.3% at the cluster, hub and top.
