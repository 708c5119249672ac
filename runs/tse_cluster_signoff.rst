Cluster sign-off
================

The whole sign-off run of the cluster in ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit ed4af0c (see the record Release 1.0)
ended with SIGNOFF PASS. The run holds the RTL change after freeze that
resets the queue's batch-end flags, the input-port lead of 30 ps, the ECO
stage and the testbench with every reset test of the specification. Its
main figures lie within 2% of ``runs/signoff.csv``.

These are the verdict lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  lvs          7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 505 s
    PASS  macros       7 of 7 items passed, 505 s
    PASS  rtl          7 of 7 items passed, 511 s
    PASS  crossings    2 of 2 items passed, 525 s
    PASS  bench        15 of 15 items passed, 526 s
    PASS  power        3 of 3 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 571 s
    PASS  parasitics   3 of 3 items passed, 579 s
    PASS  electrical   13 of 13 items passed, 579 s
    PASS  corners      11 of 11 items passed, 579 s
    PASS  slack        36 of 36 items passed, 579 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 737 s
    PASS  clocks       10 of 10 items passed, 737 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  sdc          20 of 20 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 825 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 945 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse_cluster: 29 passed; not applicable: frozen, antenna, rebu

The mutation check caught 27 of 30 mutants in the whole draw and 17 of 20
in the control draw. The survivors (1, 15, 19, 101, 104 and 112) are the
same as before and are worked through in ``runs/mutants.rst``.

======================  ==========  =================================
Figure                  This run    Whole run of commit 0a66645
======================  ==========  =================================
Setup slack, SS         +68.9 ps    +36.8 ps
Hold slack, FF          +1.1 ps     +7.8 ps
Cells (synthesis)       12,079      12,038
Cells (placed)          14,719
Cell area (um2)         2,433.6     2,424.8
Wire length (um)        92,491      90,078
Power (estimate)        21.3 mW     21.3 mW
IR drop (estimate)      0.51%       0.45%
======================  ==========  =================================

Setup gained 32 ps. The worst path still starts at ``egress_ready`` and now
ends in the egress credit counter. The gain was not traced to one cause,
since the RTL, the placement and the tree all differ from the earlier
layout. Hold
is thin. The worst hold path runs from the ``scan_in[3]`` port to the first
flop of its chain, which the input-port lead does not move, and the flow's
hold repair on the router's extraction read it at +4.6 ps where sign-off
reads +1.1 ps. In the die the scan inputs come through the top's port
buffers and the path holds with more margin (record Flat timing).

The routed utilization is 54.21% of the core against the target of 54%,
which the project's own layout check holds (record Own checks).
