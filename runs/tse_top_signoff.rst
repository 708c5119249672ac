Top sign-off
============

The whole sign-off run of the top, ``signoff run signoff/tse_top.toml -j 4
--record``, on the top routed over the partitions of commit 6ad7839 (the
outline sized for the routed stage), the frozen RTL and the testbench of
commit 0a66645, ended with SIGNOFF PASS. It ran after the partitions' own
whole runs on the same commit, which ``levels`` accepted. Its figures are
recorded in ``runs/signoff.csv``.

These are the verdict lines of the run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 376 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  electrical   13 of 13 items passed, 376 s
    PASS  corners      11 of 11 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 565 s
    PASS  constrained  19 of 19 items passed, 565 s
    PASS  exceptions   3 of 3 items passed, 565 s
    PASS  sdc          21 of 21 items passed, 566 s
    PASS  rtl          6 of 6 items passed, 566 s
    PASS  routing      6 of 6 items passed, 579 s
    PASS  power        4 of 4 items passed, 604 s
    PASS  bench        16 of 16 items passed, 621 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  coverage     3 of 3 items passed, 739 s
    PASS  macros       11 of 11 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not comp
    SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuil

The mutation check caught 29 of 30 mutants in the whole draw (one set
aside) and 19 of 20 in the control draw. A run on the testbench of commit
de79c02 had caught 27 and 18. The three mutants that the new checks of
commit 0a66645 catch, and the two that survive, are described in
``runs/mutants.rst``.

======================  =========  ==================
Figure                  Value      Earlier run
                                   (layout d016724)
======================  =========  ==================
Setup slack, SS         +20.9 ps   +46.0 ps
Hold slack, FF          +8.8 ps    +8.1 ps
Cells (synthesis, own)  5,718      5,718
Cell area (um2)         1,502.1    1,472.1
IR drop (estimate)      1.45%      1.44%
Power (estimate)        111.4 mW   111.7 mW
======================  =========  ==================

Cause and fix: a false reset in the gate simulation
---------------------------------------------------

The run before this one, on the same layout, failed its gate simulation at
one random start state in every test::

    FAIL  gatesim      12 of 24 items passed, 934 s
            fail final/test=latency: fails from seed2: %Error: tse_hub_output.sv:139:
            Assertion failed in tse_tb.dut.u_u_hub.u_output.g_output[0].credit_not_above

The assertion fired at 3 ns. The random values in the plain flops behind the
reset synchronizer showed the hub one cycle of reset, which armed its
assertions, and then a release, while the stations still held random valid
bits and returned a credit to a full counter. The assertions are now armed
only after seven consecutive cycles of reset (commit 07c18ff), which a
random chain at most five flops deep cannot fake. The code is simulation
only, and the synthesized netlists of all three levels are unchanged. A run
of the gate simulation alone then passed (24 of 24), and so did this whole
run. The same earlier run also failed ``levels``, because the RTL had been
edited while it ran.
