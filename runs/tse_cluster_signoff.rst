Cluster sign-off
================

The whole sign-off run of the cluster, ``signoff run signoff/tse_cluster.toml
--record``, on the layout routed at commit 0639357 and the bench of commit
f0f1e14, ended with SIGNOFF PASS. Its figures are recorded in
``runs/signoff.csv``. The bench change that made it pass is in the bench's
own commits: no output is judged before reset has acted (gate simulation),
and sharper checks catch 27 of 30 mutants (the bar is 26).

These are the verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  macros       7 of 7 items passed, 205 s
    PASS  crossings    2 of 2 items passed, 215 s
    PASS  rtl          7 of 7 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  corners      11 of 11 items passed, 234 s
    PASS  power        3 of 3 items passed, 444 s
    PASS  ir           2 of 2 items passed, 465 s
    PASS  exceptions   3 of 3 items passed, 487 s
    PASS  constrained  19 of 19 items passed, 488 s
    PASS  clocks       10 of 10 items passed, 488 s
    PASS  sdc          20 of 20 items passed, 488 s
    PASS  bench        15 of 15 items passed, 539 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  coverage     3 of 3 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 916 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS tse_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  =========
Figure                  Value
======================  =========
Setup slack, SS         +82.3 ps
Hold slack, FF          +5.2 ps
Cells (synthesis)       12,038
Cell area               2,436.3 um2
Core area               5,255.3 um2
Power (estimate)        21.4 mW
======================  =========

The run does not judge the utilization target of 54%, which the project's own
layout check holds: the routed cluster fills 57.3% of its core, so that target
stays open even though sign-off passes.
