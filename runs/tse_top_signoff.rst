Top sign-off
============

The whole sign-off run of the top, ``signoff run signoff/tse_top.toml
--record``, on the layout routed at commit d016724 with the partitions'
passing runs beside it, ended with SIGNOFF FAIL. Every check passed, and
``levels`` accepted both partitions' runs. The two failures are items of the
list of open items alone: the run read that list when it started, while it
still held rows for ``levels`` and ``record``, and those rows were removed
from the repository during the run because nothing failed under them any
more::

    fail pending/*: nothing fails under the pending row tse_top:levels: remove the row
    fail pending/*: nothing fails under the pending row tse_top:record: remove the row

A repeated run on the current list is needed before the top can be called
signed off. These are the verdict lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  crossings    7 of 7 items passed, 100 s
    PASS  corners      11 of 11 items passed, 105 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 186 s
    PASS  routing      6 of 6 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 276 s
    PASS  constrained  19 of 19 items passed, 276 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  sdc          21 of 21 items passed, 277 s
    PASS  power        4 of 4 items passed, 431 s
    PASS  macros       11 of 11 items passed, 565 s
    PASS  bench        16 of 16 items passed, 592 s
    PASS  coverage     3 of 3 items passed, 610 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1234 s
    FAIL  levels       2 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tse_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

======================  =========
Figure                  Value
======================  =========
Setup slack, SS         +46.0 ps
Hold slack, FF          +8.1 ps
Cells (synthesis, own)  5,718
Power (estimate)        111.7 mW
======================  =========
