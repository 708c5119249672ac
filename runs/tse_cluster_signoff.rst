Cluster sign-off
================

The whole sign-off run of the cluster, ``signoff run signoff/tse_cluster.toml
-j 4 --record``, on the layout routed at commit 6ad7839 (the outline sized
for the routed stage, ``runs/floorplan_outline.rst``), the frozen RTL and
the testbench of commit 0a66645, ended with SIGNOFF PASS. Earlier runs on
the same layout, before the last RTL and testbench commits, passed with the
same timing figures. Its figures are recorded in ``runs/signoff.csv``.

These are the verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 105 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  placement    4 of 4 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  electrical   13 of 13 items passed, 417 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  corners      11 of 11 items passed, 418 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  macros       7 of 7 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 498 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  constrained  19 of 19 items passed, 570 s
    PASS  clocks       10 of 10 items passed, 570 s
    PASS  sdc          20 of 20 items passed, 570 s
    PASS  crossings    2 of 2 items passed, 879 s
    PASS  power        3 of 3 items passed, 1025 s
    PASS  coverage     3 of 3 items passed, 1059 s
    PASS  bench        15 of 15 items passed, 1083 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  gatesim      24 of 24 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1208 s
    N/A   levels       no macro is a hardened block with a gds and no netlis
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not comp
    SIGNOFF PASS tse_cluster: 27 passed; not applicable: frozen, antenna, re

The mutation check caught 27 of 30 mutants in the whole draw (one more
was proved equivalent) and 17 of 20 in the control draw (three more
equivalent). The survivors are worked through in ``runs/mutants.rst``.

======================  =========  ==================
Figure                  Value      Earlier run
                                   (layout 0639357)
======================  =========  ==================
Setup slack, SS         +36.8 ps   +82.3 ps
Hold slack, FF          +7.8 ps    +5.2 ps
Cells (synthesis)       12,038     12,038
Cell area (um2)         2,424.8    2,436.3
Core area (um2)         5,561.9    5,255.3
Power (estimate)        21.3 mW    21.4 mW
======================  =========  ==================

The setup slack is smaller than in the earlier run. The worst path runs
from the ``egress_ready`` input, which the egress logic reads before any
port flop, into the egress data registers; its budget is the top's 500 ps
plus 55 ps for the top's port buffer. The cause of the 45 ps lost against
the earlier layout was not traced.

The run does not judge the utilization target of 54%, which the project's
own layout check holds: the routed cluster fills 53.95% of its core and
passes (``runs/own_checks.rst``).
