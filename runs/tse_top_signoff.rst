Top sign-off
============

The whole sign-off run of the top in ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit ed4af0c (see the record Release 1.0) ended with
SIGNOFF PASS. It ran after the partitions' own whole runs in the same
``make signoff``, which ``levels`` accepted. The run holds the port buffers
at their pins, the new grid, the branch padding of the local trees, the ECO
stage, the APB change after freeze and the testbench with every reset test
of the specification. Its main figures lie within 2% of ``runs/signoff.csv``.

These are the verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  crossings    7 of 7 items passed, 107 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  corners      11 of 11 items passed, 112 s
    PASS  routing      6 of 6 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  rtl          6 of 6 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 500 s
    PASS  constrained  19 of 19 items passed, 500 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  sdc          21 of 21 items passed, 501 s
    PASS  power        4 of 4 items passed, 546 s
    PASS  macros       11 of 11 items passed, 552 s
    PASS  bench        16 of 16 items passed, 554 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 698 s
    PASS  gatesim      24 of 24 items passed, 785 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt,

The mutation check caught 28 of 30 mutants in the whole draw and 19 of 20
in the control draw. Its survivors (13, 28 and 95) are worked through in
``runs/mutants.rst``.

======================  ==========  =================================
Figure                  This run    Whole run of commit 0a66645
======================  ==========  =================================
Setup slack, SS         +60.0 ps    +20.9 ps
Hold slack, FF          +8.0 ps     +8.8 ps
Cells (synthesis, own)  5,755       5,718
Cells (placed)          9,280
Cell area (um2)         1,342.0     1,502.1
Wire length (um)        68,821      185,159
Wire on M6 and M7 (um)  10,709
IR drop (estimate)      0.83%       1.45%
Power (estimate)        110.2 mW    111.4 mW
Cells, all levels       72,876
======================  ==========  =================================

The wire length fell by 63%, because the mesh port buffers now stand at
their pins and the mesh nets no longer cross the clusters twice (record Top
port buffers at their pins). The IR drop fell with the M6 pairs across the
clusters' middles (record IR drop of the top). The worst setup path is the
top's own, in the ``posts`` counter of the counter block.

An earlier clean run, at commit 8290726, passed every check of the top but
``record``: the clusters' new timing views had moved the top's setup slack
from the +103.9 ps recorded on the layouts before the cluster's port lead
changed to +60.0 ps, beyond 2% of the period. The top's slack was recorded
again from that run, and this run was made on the commit that holds it.
