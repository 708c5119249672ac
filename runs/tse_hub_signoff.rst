Hub sign-off
============

The whole sign-off run of the hub, ``signoff run signoff/tse_hub.toml
--record``, on the layout routed at commit 0639357 and the bench of commit
1f8d277, ended with SIGNOFF PASS. Its figures are recorded in
``runs/signoff.csv``.

The run before it, on the bench of commit f0f1e14 and the same layout,
ended with SIGNOFF FAIL: its mutants passed, but the list of open items
still held a row for them, which the check refuses once nothing fails under
it. The row was removed and the run repeated. The mutants that decided it:
25 of 30 were caught at first, and the bench's measurement of every pair of
clusters posting at once (at most 17 cycles a batch, because two uploads run
at once, one per bank) caught a mutant that makes two clusters share one
bank, for 26 of 30 (the bar is 26). Three survivors change only when a bank
is handed over or lose one batch slot, which no rule of the specification
turns into a rate that 16-entry batches could miss.

These are the verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  crossings    2 of 2 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 315 s
    PASS  corners      11 of 11 items passed, 315 s
    PASS  macros       7 of 7 items passed, 426 s
    PASS  rtl          6 of 6 items passed, 606 s
    PASS  exceptions   3 of 3 items passed, 635 s
    PASS  clocks       10 of 10 items passed, 636 s
    PASS  constrained  19 of 19 items passed, 636 s
    PASS  sdc          20 of 20 items passed, 636 s
    PASS  routing      6 of 6 items passed, 866 s
    PASS  bench        15 of 15 items passed, 867 s
    PASS  coverage     3 of 3 items passed, 874 s
    PASS  power        3 of 3 items passed, 914 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1141 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS tse_hub: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run does not judge the utilization target of 52%, which the project's own
layout check holds: the routed hub fills 55.6% of its core, so that target
stays open even though sign-off passes.
