Hub clock tree and routing
==========================

The placed hub was taken through its clock tree, global and detailed
routing, fill and extraction with ``make route-hub``, and its views for the
top were written from the routed database with ``make route-views-hub``. The
flow is the cluster's (see the cluster's routing record), except that the
tree is built of SLVT buffers and the input port flops lead the mean arrival
by 50 ps in place of 40. The SRAMs also stand elsewhere, as told below.

Figures
-------

Slack is in ps, at SS for setup and at both corners for hold. The placed
figure has an ideal clock, and the routed figures are on extracted wires.

================  =======  =======  =======  ======  =========  ======
Stage             Setup    Hold SS  Hold FF  Cells   Cell area  Util.
                                                     (um2)      (%)
================  =======  =======  =======  ======  =========  ======
Placed            +83.3                      20,666  3,267.0    52.11
Clock tree        +36.4    +24.8    +6.0     23,055  3,477.3    54.95
Global route      -42.2    +17.5    -3.4     23,055  3,477.3    54.95
Repaired          +26.2    +27.3    +7.6     23,706  3,521.0    55.54
Routed            +44.8    +27.7    +7.1     23,706  3,521.0    55.54
================  =======  =======  =======  ======  =========  ======

Global routing ended with no overflow. It counted 199 gcell edges over the
capacity left by the 25% layer adjustment, all within their free tracks.
Detailed routing ended with no violation. Mean insertion at the register
clock pins is 211 ps at SS and 134 ps at FF. The 1,715 hold cells take
105.7 um2, 3.0% of the cell area, and SLVT cells are 2.4%.

Cause and fix: the SRAM wall
----------------------------

With the SRAMs back to back in the middle of the hub, global routing failed.
About a tenth of the die asked for more tracks than it had, up to eight
times over near the SRAMs, and 792 nets had to cross from the west half to
the east half over 295 tracks. Each SRAM blocks M1 to M4 over 33.6 um of the
hub's 41.0 um core, and M5 runs north and south, so the pair was a wall with
a gap of 3.7 um above and below it. The SRAMs now stand at the east end,
unturned, with their pins facing west and an 8 um channel between them that
holds no rows. Only the outer SRAM's nets now pass the inner one. The east
clusters' link pins end 4 um short of the SRAMs' halo, at x 118.1 to
150.1 um, which is 30.2 um west of the clusters' own pin range.

=======================  ====================  ======================
Figure                   SRAMs in the middle   SRAMs at the east end
=======================  ====================  ======================
Nets across the SRAMs    792                   outer SRAM's only
Global route             failed                no overflow
Setup after repair (SS)  not reached           +26.2 ps
=======================  ====================  ======================

Cause and fix: spacing at the outer SRAM
----------------------------------------

With a 6 um channel, two M4 spacing markers stayed at ``wmask_in[60]`` of
the outer SRAM through every iteration, and again with another router seed.
The router dropped a via onto the pin from an M5 track 6 nm inside the SRAM
edge, and the via's M4 enclosure came too close to the SRAM's M4 supply bar,
which starts 48 nm in. Both SRAMs' x is now snapped so that an M5 track
runs on the pin's outer edge, and the channel is 8 um wide.

Cause and fix: hold and insertion
---------------------------------

With LVT buffers and no lead, the hub had 1,582 endpoints failing hold, and
repair left -70.2 ps at SS and -44.5 ps at FF, with no room left near the
port flops. A 40 ps lead left -35.4 ps. The tree's insertion was 258 ps,
and the wider spread of the derates on a longer tree takes more of the
lead, so the tree is now built of SLVT buffers and the lead is 50 ps. The
flops that take an input through logic (``config_quiet``, the upload
requests) lead too, and hold repair may use the kit's delay cells.

=======================  =========  =========  =========  =========
Figure                   No lead    40 ps      50 ps,     Final
                                               SLVT tree
=======================  =========  =========  =========  =========
Insertion SS (ps)        258        275        235        211
Hold SS after repair     -70.2      -35.4      -38.4      +27.7
Hold FF after repair     -44.5      -27.8      -43.3      +7.1
=======================  =========  =========  =========  =========

Sign-off
--------

``signoff run signoff/tse_hub.toml --record`` on the routed layout failed
on the gate simulation and the mutants alone, as the cluster's did. Every
layout, timing, deck, power and equivalence check passed::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            BENCH FAIL, after: ERROR [cycle 1] cluster 1: flit without
            completion has completion fields 5/30
    FAIL  mutants      1 of 2 items passed
            fail all: 50 % (at least 85), 15 of 30 caught
    SIGNOFF FAIL tse_hub (not signed off): 25 passed; failed: mutants, gatesim

=========================  ==========  ==============
Figure                     Sign-off    Limit
=========================  ==========  ==============
Setup slack (SS)           +87.2 ps    0
Hold slack (FF)            +6.1 ps     0
Mean clock arrival (SS)    211 ps      250 ps planned
Port register skew         47.4 ps     58.8 ps
Clock slew (TT)            28.2 ps     60 ps
IR drop                    0.46%       1.5%
Power                      22.3 mW     (SRAMs 4 mW each)
Router violations          0           0
=========================  ==========  ==============

Open
----

The gate simulation fails on the synthesized netlist in the same first
cycle, so it is left to the testbench and RTL, as are the mutants. The top
must be placed again from the routed views (``build/tse_hub/route_views``),
because the east clusters' link pins have moved, and its stations must
bridge the 30.2 um between those pins and the clusters' own. Scan chain
continuity after routing has not been traced, for the reason given in the
cluster's record.
