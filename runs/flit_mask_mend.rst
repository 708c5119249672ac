Releases 1.1.1 and 1.5.1
========================

Two defects of every earlier release are mended here. The hub's multicast
took an entry's target set when the entry loaded its flit stage and kept it
while the stage waited for a credit, so a domain mask that landed during the
wait never reached that entry or its batch's sync. And sign-off held
``scan_en`` at 1 in shift mode, so no mode timed it. Releases 1.1.1 and
1.5.1 carry the mend for the lines of releases 1.1 and 1.5.

Test first
----------

The held-entry sequence runs at the end of ``+test=egress_stall``, twice
after a ``clk``-domain reset, once with plain mask writes and once with the
MASK_HOLD sequence. Core 1's nine-entry batch and sync use up output 0's ten
credits with ``egress0_ready`` held at 0, core 18's scope-5 entry waits in
the hub, DOMAIN3 moves from core 23 to core 47, and ``egress0_ready`` rises
50 cycles after UPDATE_BUSY reads 0. The run checks the entry and the sync on
every egress slice and the order of core 47's ack and core 18's completion.
A first version added a thirteenth bench run, ``+test=flit_mask``, which
sign-off's design check refuses (``bench/runs: 13 runs (at most 12)``), so
the passes moved into the existing run.

``make flit-mask-bad`` runs the patched bench on both copies with the RTL
patch taken back out. Both fail on the finding, in both passes::

    ERROR [cycle 5870] flit_mask, plain writes: held entry 520003e9d3826a3c reached cluster 1 with mask 0080, expected core 47 alone
    ERROR [cycle 5870] flit_mask, plain writes: sync of core 18's batch (tag 1) reached cluster 1 with mask 0080, expected core 47

With the patch, every run of both copies passes (``make flit-mask-bench``,
12 and 12). The workload run drives the same port activity on the patched
and the released copies, compared signal by signal on a dump of all 85 top
ports. The reference model accepts any mask in force between a batch's
close and its sync, which includes the take, so only the new passes hold the
rule. The 14-entry variant of the fault is not played.

Hubs laid out again
-------------------

The 850 MHz hub, sized from its own netlist, came out 193.104 um wide
against release 1.0's 194.400, and its abstract differed from the one that
release 1.1's top was laid out over. ``flow/tse_hub/flit_mask.tcl`` keeps
release 1.0's outline. The pins then land where they did, and the new LEF is
byte-identical to release 1.0's hub's, which make checks before it streams
the top. Utilization is 51.31% (release 1.0 51.14%).

The row-slot hub first missed hold in a timing-only sign-off run::

    fail hold/func/FF: -0.004809 ns (at least 0), u_upload.write_data_q[1][48]$_DFF_P_/QN to g_bank[1].u_sram.u_macro/wdata_in[48]; 1 of 10374 endpoints miss

The router's own extraction read that end at +0.56 ps, the only end under
7 ps. The hub's ECO stage now gives a macro input under a hold floor a delay
cell at the pin. The mended row hub sets the floor to 12 ps, which added one
HB1 cell, and sign-off then read +6.6 ps. The released configurations set no
floor, and their ECO stages rebuild byte for byte (checked on release 1.0's
and release 1.5's hubs).

==============================  ============  ============  ============  ============
Figure (sign-off)               1.0 hub       1.1.1 hub     1.5 hub       1.5.1 hub
==============================  ============  ============  ============  ============
Synthesized cells               18,841        18,772        18,943        18,798
Setup slack at SS               +93.9 ps      +52.2 ps      +79.5 ps      +63.0 ps
Hold slack at FF                +3.0 ps       +5.8 ps       +6.2 ps       +6.6 ps
Port register skew              44.5 ps       45.6 ps       40.5 ps       38.3 ps
Utilization (own check)         51.14%        51.31%        52.86%        52.96%
Hold cells, share of cell area  2.98%         3.81%         4.60%         4.79%
Power at the workload           22.2 mW       22.3 mW       18.30 mW      18.35 mW
Logic power                                                 4.571 mW      4.619 mW
==============================  ============  ============  ============  ============

Both hubs' worst setup path is in the upload arbiter
(``u_upload.granted_q`` to ``u_upload.grant_bank_q``), whose logic is
unchanged, and the mended multicast is on none of the worst paths. The row
hub's tree stage inserted 1,688 hold buffers against 1,281 in release 1.5,
which takes it to 52.96% against the 53.0% limit.

The tops are the released layouts. make copies their final DEF, database,
netlist and parasitics and streams the GDS with the new hub. A ``[frozen]``
table that held them to the released files was refused by sign-off, which
will not compare a layout with itself (``frozen.start is the final layout
itself``), so the configurations have none.

scan_en in shift mode
---------------------

Shift mode now leaves ``scan_en`` free with its input delay, 60% of the
10 ns shift period outside a partition and 20% outside the top, and the top
bounds its paths to chain 23's ``pclk`` registers by one shift period. The
record runs show the paths being timed:

============================  ================  ================
Configuration                 Timed endpoints   Shift setup at SS
============================  ================  ================
``tse_cluster`` (1.0, 1.1.1)  15,974 to 19,761  +3,591.7 ps
``tse_cluster_row``           15,988 to 19,782  +3,651.8 ps
``tse_hub_row`` (1.5.1)       21,760 to 26,670  +3,038.2 ps
``tse_top_row`` (1.5.1)       13,844 to 16,051  +831.5 ps
============================  ================  ================

The clusters' worst shift path starts at ``scan_en`` (for the row cluster,
into ``u_queue.g_bank[1].u_sram.u_read_gate``). The top's worst shift path
is a crossing word under its 1,176 ps bound, as before. Hold from
``scan_en`` lies within each level's hold slack in shift mode, which equals
its func hold slack.

Record runs
-----------

Each configuration ran whole with ``--record``, one at a time, in the order
``tse_cluster_row``, ``tse_cluster``, ``tse_hub_row_flit_mask``,
``tse_top_row_flit_mask``, ``tse_hub_flit_mask``, ``tse_top_flit_mask``::

    SIGNOFF PASS tse_cluster_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_hub_row_flit_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_top_row_flit_mask: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tse_hub_flit_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse_top_flit_mask: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

For a minute a second run of ``tse_top_row_flit_mask`` started beside the
row hub's run, from a copy of the run script that had not stopped. It was
killed, and the top ran again alone after the hub's run had ended. Two ECO
stages of the clusters ran again during the first two runs, after a change
to the ECO steps, and wrote byte-identical files (release 1.0's cluster
still matches its release hash).

Flat timing and the own checks passed on both lines. Flat setup is +31.4 ps
at SS on the 850 MHz line (release 1.1 +61.0 ps) and +22.1 ps on the row
line (release 1.5 +24.7 ps), and flat hold +5.8 and +4.3 ps at FF. The flat
clock check gave a skew of 81.8 ps at SS on the 850 MHz line (release 1.1
78.6 ps, aim 85) and 64.0 ps on the row line (release 1.5 70.4 ps), taps
within 6.7 and 15.8 ps, insertion 387.9 and 417.9 ps, and clock slew 40.8
and 49.1 ps at TT.

Clean run
---------

Commit e12855d was signed off on a clean checkout, with ``build/`` empty and
the locked limits beside the checkout from the start, from 13:53 to 15:15
UTC. ``make flit-mask-layouts`` built both lines in 13 minutes. ``make
check-releases`` then ran beside the whole runs, which went one at a time,
and the hand-off sets followed::

    SIGNOFF PASS tse_cluster_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_row_flit_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_row_flit_mask: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-row-flit-mask: every level and every own check passed
    SIGNOFF PASS tse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_hub_flit_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tse_top_flit_mask: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-flit-mask: every level and every own check passed
    handoff-1.5.1: release 1.5's top and cluster with the mended hub under build/handoff-1.5.1
    handoff-1.1.1: release 1.1's top and cluster with the mended hub under build/handoff-1.1.1
    check-releases: PASS, releases 1.0 to 1.4 rebuilt, every final GDS and DEF equal to runs/release_hashes.csv, runs/release_hashes_1.3.csv and runs/release_hashes_1.4.csv, every own check passed

Each whole run passed its lock, goals and record checks (``PASS record 17
of 17`` to ``19 of 19``). The row line took 39 minutes and the 850 MHz line
29, with each run at ``-j 10``. Every figure of the six whole runs equals the
record runs', and the final DEF and GDS of both hubs and both tops are
byte-identical to theirs.

The hand-off read-back timed each level from the written SDCs, netlists and
parasitics:

=============  =================  ==================  ==================
Level          func setup / hold  shift setup         Pins, spares
=============  =================  ==================  ==================
1.5.1 cluster  +11.0 / +7.2 ps    +3,649.5 ps         567, 120
1.5.1 hub      +43.6 / +6.2 ps    +3,000.7 ps         1,338, 90
1.5.1 top      +19.3 / +1.6 ps    +828.0 ps           1,247, 96
1.1.1 cluster  +63.0 / +3.4 ps    +3,591.2 ps         567
1.1.1 hub      +21.4 / +5.7 ps    +3,592.8 ps         1,338
1.1.1 top      +52.6 / +8.8 ps    +783.7 ps           1,247
=============  =================  ==================  ==================

These are the router's extraction, not sign-off's, and lie a few ps off the
sign-off figures. The scan trace counts 2,187 scan flops at each top, every
one on a chain, with chain 23 at 472 flops and a true output in release
1.1.1. No source changed since the commit, and every layout was current.

Not run
-------

DRC beyond sign-off's sampled windows and the whole-die latch-up check were
not run on the new hubs or tops. The tops' wiring is the released tops' and
only the hub inside them is new. The 14-entry variant of the stall is not
in the bench. No test covers the upload arbiter's unbounded wait for a bank
(specification, Bank hand-over), which was found by reading the arbiter and
by a simulation of it alone.
