Hub sign-off
============

The whole sign-off run of the hub in ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit ed4af0c (see the record Release 1.0)
ended with SIGNOFF PASS. The run holds the hub's tree with a skew limit of
50 ps, the ECO stage and the testbench with the bank hand-over checks and
every reset test of the specification. Its main figures lie within 2% of
``runs/signoff.csv``.

These are the verdict lines of the run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  lvs          7 of 7 items passed, 62 s
    PASS  routing      6 of 6 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  macros       7 of 7 items passed, 206 s
    PASS  crossings    2 of 2 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 281 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  power        3 of 3 items passed, 584 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  constrained  19 of 19 items passed, 624 s
    PASS  clocks       10 of 10 items passed, 624 s
    PASS  sdc          20 of 20 items passed, 625 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  coverage     3 of 3 items passed, 787 s
    PASS  rtl          6 of 6 items passed, 788 s
    PASS  bench        15 of 15 items passed, 802 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  mutants      2 of 2 items passed, 1003 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse_hub: 29 passed; not applicable: frozen, antenna, rebuilt,

The mutation check caught 28 of 30 mutants in the whole draw and 19 of 20
in the control draw. Mutants 16 and 21, which changed the bank hand-over,
are now caught. The survivors (4, 15 and 95) are worked through in
``runs/mutants.rst``.

======================  ==========  =================================
Figure                  This run    Whole run of commit 0a66645
======================  ==========  =================================
Setup slack, SS         +93.9 ps    +78.0 ps
Hold slack, FF          +3.0 ps     +6.5 ps
Cells (synthesis)       18,841      18,841
Cells (placed)          22,954
Cell area (um2)         3,455.3     3,554.1
Wire length (um)        190,375     191,569
Power (estimate)        22.2 mW     22.5 mW
IR drop (estimate)      0.40%       0.40%
======================  ==========  =================================

With the skew limit at 50 ps the tree builder no longer delays the gated
registers on purpose, so setup gained 16 ps and hold repair inserted 885
cells instead of 2,088 (record Hub clock gates). The worst hold path runs
from the ``rst_n`` port to the hub's reset register, on the port budget's
minimum of 0.

The routed utilization is 51.21% of the core against the target of 52%,
which the project's own layout check holds (record Own checks).
