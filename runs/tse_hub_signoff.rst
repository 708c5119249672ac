Hub sign-off
============

The whole sign-off run of the hub, ``signoff run signoff/tse_hub.toml -j 4
--record``, on the layout routed at commit 6ad7839 (the outline sized for
the routed stage, ``runs/floorplan_outline.rst``), the frozen RTL and the
testbench of commit 0a66645, ended with SIGNOFF PASS. Earlier runs on the
same layout, before the last RTL and testbench commits, passed with the same
timing figures. Its figures are recorded in ``runs/signoff.csv``.

These are the verdict lines of the run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  routing      6 of 6 items passed, 149 s
    PASS  crossings    2 of 2 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   13 of 13 items passed, 209 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  corners      11 of 11 items passed, 209 s
    PASS  macros       7 of 7 items passed, 334 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  power        3 of 3 items passed, 644 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  constrained  19 of 19 items passed, 701 s
    PASS  clocks       10 of 10 items passed, 701 s
    PASS  sdc          20 of 20 items passed, 702 s
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  bench        15 of 15 items passed, 742 s
    PASS  coverage     3 of 3 items passed, 760 s
    PASS  gatesim      24 of 24 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1160 s
    N/A   levels       no macro is a hardened block with a gds and no netlis
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not comp
    SIGNOFF PASS tse_hub: 27 passed; not applicable: frozen, antenna, rebuil

The mutation check caught 26 of 30 mutants in the whole draw (three more
were proved equivalent) and 19 of 20 in the control draw (one more
equivalent). The survivors are worked through in ``runs/mutants.rst``. A
mutant that never released one batch slot (control draw) is now caught by
the testbench's full-queue run.

======================  =========  ==================
Figure                  Value      Earlier run
                                   (layout 0639357)
======================  =========  ==================
Setup slack, SS         +78.0 ps   +87.2 ps
Hold slack, FF          +6.5 ps    +6.1 ps
Cells (synthesis)       18,841     18,841
Cell area (um2)         3,554.1    3,526.6
Core area (um2)         7,889.5    7,393.1
Power (estimate)        22.5 mW    22.4 mW
======================  =========  ==================

The run does not judge the utilization target of 52%, which the project's
own layout check holds: the routed hub fills 52.40% of its core and passes
(``runs/own_checks.rst``).
