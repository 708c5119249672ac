ECO stage
=========

The ECO stage (``flow/tse_LEVEL/eco.tcl``, ``make eco-LEVEL``) reads the
routed database of a level at both corners, with the routed SPEF read once
for each corner. When setup at SS, hold at FF, slew or capacitance fails,
it repairs on the extracted wires, legalizes the new and changed cells
around the locked others and routes the touched nets again, then fills,
extracts and times the result. It writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` in every case and stops with an error when
any violation remains. The GDS, the partitions' views, the hand-off, the
own checks and the sign-off configurations now read the final files.

The stage was run on copies of the routed databases under
``build/eco-work`` (``route.odb``, ``route.spef``, ``route.def`` and
``route.v`` of each level, with the partitions' routed views for the top),
4 threads each, with the environment of the layout rules. The tighter and
cut cases used copies of the level's constraints with the changes given
below. The constraints in ``constraints/`` were not changed.

Runs
----

Slack is in ps, setup at SS and hold at FF, on extracted wires. Times are
wall-clock seconds of the whole stage.

=================  =======================  ===============  ==============  =====  ====
Run                Constraints              Before           After           Exit   Time
                                            (setup / hold)   (setup / hold)         (s)
=================  =======================  ===============  ==============  =====  ====
cluster_nominal    as committed             +33.3 / +6.8     +33.3 / +6.8    0      2.7
hub_nominal        as committed             +46.2 / +4.9     +46.2 / +4.9    0      3.3
top_nominal        as committed             +4.4 / +7.6      +4.4 / +7.6     0      3.0
cluster_tight      period 1136, hold        -6.7 / -1.2      +6.1 / +6.0     0      6.6
                   uncertainty 18
hub_tight          period 1116, hold        +10.7 / -3.1     +9.3 / +4.3     0      8.1
                   uncertainty 18
top_hold           hold uncertainty 24      +4.4 / -6.4      +4.4 / +7.9     0      6.4
                   (clk and pclk)
cluster_cut        period 900               -242.7 / +6.8    -84.6 / +9.2    1      7.3
top_cut            period 1000              -171.6 / +7.6    -171.8 / +13.2  1      6.8
=================  =======================  ===============  ==============  =====  ====

On the committed constraints every level reported nothing to repair, and
its final netlist, DEF (header comments aside) and SPEF are the same as the
routed ones. Views of the cluster written from the final files with
``STAGE=final`` gave the same FF Liberty as the routed views, and the top's
mode SDC and views were written from its final files.

Repairs
-------

The stage's own report, from ``cluster_tight``::

    eco: route setup at slow -6.7 ps (3 failing ends), hold at fast -1.2 ps (8 failing ends), 0 slew and 0 capacitance violations
    eco: 1106 cells added, 14 resized, 1 moved, 0 removed, 2244 nets touched, 32 wires redrawn
    eco: final setup at slow 6.1 ps (0 failing ends), hold at fast 6.0 ps (0 failing ends), 0 slew and 0 capacitance violations

===============  =====  =======  =====  ============  ==================  ==========
Run              Added  Resized  Moved  Nets routed   Cell area (um2)     Util. (%)
                                        again         before, after       after
===============  =====  =======  =====  ============  ==================  ==========
cluster_tight    1,106  14       1      2,244         2,419.2, 2,495.4    55.32
hub_tight        1,019  415      1      2,868         3,548.5, 3,605.9    53.12
top_hold         2,320  11       0      4,291         1,501.9, 1,637.1    84.36
===============  =====  =======  =====  ============  ==================  ==========

Setup was mended by sizing (two cells at the cluster). Hold repair pads
every end under the level's 6 ps margin, so most of the added cells are
delay cells on ends that met hold with less than 6 ps. The one moved cell
in each partition was moved by the repair, not by legalization, which
displaced no cell. Detailed routing of each ECO started from 34 (cluster),
195 (hub) and 49 (top) violations and ended with none, ``eco.drc.rpt`` was
empty and the wiring check found no fault. Each final database was read
again in a separate session, where the router's check alone found 0
violations, the wiring check 0 faults and the placement check no fault.
The top's keep-out held no cell, wire or via, and its taps stayed within
20 ps at both corners.

At the top, the hold cells in ``top_hold`` take 9.61% of the cell area,
over the 8% target. That case raises the hold uncertainty by 14 ps and
serves only to exercise the repair.

Failures
--------

``cluster_cut`` and ``top_cut`` exited 1 with ``eco: violations remain
after the repair``, having written and routed their repaired layouts. At
the top the 5 ends left are the clusters' ``egress_ready`` pins, whose
required time comes from the cluster's view, so no repair at the top can
reach them.

The check on detailed routing was seen to fail on a spoiled input. With
the wires of 11,939 cluster nets removed and the router held to its first
pass, the stage's routing step stopped with ``eco: detailed routing left
violations`` and a report of 1,973 violations. A top copy with one buffer
fixed in the thermal keep-out also exited 1 at that step, before the
keep-out count was reached.

Not exercised
-------------

No run had slew or capacitance violations, so ``repair_design`` did not
run. No hold end was left after hold repair, so the delay cells for such
ends were placed only in a separate session (13 at the top under the
raised hold uncertainty), not through the stage. The router never stopped
on a pin without access, so the second route with every signal wire
removed did not run. The final GDS, the hand-off and the sign-off were not
run on final files here.
