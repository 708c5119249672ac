Release 1.0
===========

Release 1.0 of Duiker-TSE is commit ed4af0c. It was signed off by one
``make signoff`` on a clean checkout of that commit, with ``build/`` empty at
its start, run as::

    make -j2 signoff SIGNOFF_FLAGS=--release

The run synthesized every level, laid each out to GDS through its ECO stage
(the top's H-tree rebuilt by its script), ran the whole sign-off of each
level with the release bars, under which nothing may stay open, then flat
timing in both modes at SS and FF and the project's own checks. It took
57 minutes (56 min 51 s) on 15 cores and ended::

    SIGNOFF PASS tse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing: PASS
    own-checks: PASS
    signoff: every level and every own check passed

Verdicts
--------

Each level's run is ``signoff run signoff/tse_LEVEL.toml -j 4 --release``.
The verdict lines of every check are in the sign-off records of the three
levels.

=========  ==============================================================
Level      Verdict
=========  ==============================================================
cluster    SIGNOFF PASS, 29 passed, 5 not applicable, release bars
hub        SIGNOFF PASS, 29 passed, 5 not applicable, release bars
top        SIGNOFF PASS, 30 passed, 4 not applicable, release bars
=========  ==============================================================

The checks that did not apply are ``frozen`` (nothing is frozen),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is listed), ``faults`` (no fault of the project is listed) and, at the
partitions, ``levels`` (they hold no hardened block).

Flat timing passed in both modes at SS and FF (record Flat timing across
the levels). Every own check passed (record Own checks): scan shift through
every chain of every level and of the whole top, four-state reset of the
top's RTL and of every level's final netlist, hold-buffer, SLVT and
utilization shares, channels and keep-out, and the flat clock figures at SS,
TT and FF. ``signoff/pending`` is empty.

Testbench figures on the netlists
---------------------------------

The sign-off's gate simulation runs every test on the synthesized and the
final netlist of each level, from three random starts and from all ones.
The sustained workload and the latency run printed the same figures there
as on the RTL:

===========================  =====  ===================================
Figure                       RTL    Final netlists (every level, four
                                    starts each)
===========================  =====  ===================================
``batch_cycles``             17.00  17.00
``ack_to_completion_cycles`` 9      9
===========================  =====  ===================================

The power figures take their activity from the sustained workload run. At
the top that run simulates the top's final netlist with the partitions as
their RTL, and each partition counts with the power of its own run, whose
activity comes from its final netlist inside the top's RTL bench. The
activity has no cell delays, so glitch power is left out.

Reset tests
-----------

Every reset test of the Duiker-TSE specification (section Resets) and the
interface specification (section Resets at the ports) runs in the bench of
every level's sign-off, and so in ``make signoff``. The record Reset tests
lists where each runs and what it checks. In this run all of them passed
on the RTL, and the gate simulation ran them again on the synthesized and
final netlists from random starts and from all ones:

==========================================  ===============================  ======
Test                                        Run                              Result
==========================================  ===============================  ======
``rst_n`` alone, in traffic                 ``reset_clk``                    PASS
``presetn`` alone, in traffic               ``reset_apb``                    PASS
Both, together and overlapping              ``reset_both``                   PASS
APB read and write in the first pclk cycle  ``reset_apb``, ``reset_both``    PASS
after ``presetn``
Post in the first clk cycle after           ``reset_clk``                    PASS
``rst_n``
Minimum length (80 ns), each alone and      ``reset_clk``, ``reset_apb``,    PASS
together                                    ``reset_both``
From a random start state                   gate simulation, every run,      PASS
                                            three seeds and all ones
Reset in each cycle of the update request   ``reset_clk``, ``reset_apb``     PASS
and its acknowledgement
==========================================  ===============================  ======

The four-state reset checks of the RTL and of every final netlist passed as
well.

Hand-off set
------------

``make handoff`` was run in the same checkout after the sign-off. It wrote
the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per mode and
the pin table of every level, and read each back (integration notes,
section Read-back checks): every check passed. Each
manifest names commit ed4af0c, with no source changed since that commit and
the routed layout current with the sources. The read-back slack figures are
in the integration notes.

Not run, or estimated
---------------------

* The SRAM has a typical view only. Every timing figure on a path through
  it, every power figure and every IR drop figure is an estimate.
* The SRAM has no layout in the kit, so its cell is empty in every GDS, and
  no DRC or LVS has judged a real macro. The kit has no LVS deck, so
  sign-off traced metal and vias to the cells' pins and extracted no device.
* The DRC deck ran on a sample of each die's windows, as sign-off draws
  them: 36 of the cluster's 72 windows, 36 of the hub's 100 and 90 of the
  top's 450. The windows left out were judged after release (record DRC
  window coverage).
* The cluster's ``rtl`` check was not a full proof. It printed ``note: not a
  full proof: 3 of 11848 compare points rest on 20000 random cycles
  (u_acks.event_stray_acks[1], u_acks.event_stray_acks[2],
  u_acks.event_stray_acks[3])``. The project's own equivalence check proved
  those points after release (record Release 1.1, section Findings on
  release 1.0).
* The mutant survivors are argued by reading, and none was proven
  equivalent (record Mutants).
* The flat clock figures and flat timing come from the project's own
  scripts on sign-off's netlists and parasitics, not from sign-off.
