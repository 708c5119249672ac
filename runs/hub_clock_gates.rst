Gated clock branches of the hub
===============================

The flat clock check gave 95.9 ps of skew at SS on the newest top layout
with the signed-off hub, against a limit of 100 ps and an aim of 85 ps. The
earliest register was a cluster's input-port flop
(``u_cluster3/u_egress.mcast_data_q[56]``, 292.9 ps) and the latest the
hub's ``u_mcast.flit_entry_q[0]`` (388.8 ps), a register behind a clock
gate.

Cause
-----

In the hub, 3,504 of the 5,141 registers of clk sit behind the 30 clock
gates. With a skew limit of 80 ps the tree builder planned 41 ps of skew on
purpose, and the gated registers took the late end of it. After routing the
gated registers arrived from 186.2 to 233.3 ps and the free ones from 167.0
to 224.3 ps (late arrivals at SS). The gated branches were also uneven
inside. A single pending-row gate of 64 registers spread over up to 41 ps.

Change
------

The hub's clock-tree settings now give the tree builder a skew limit of
50 ps in place of 80. It then plans about 12 ps of skew on purpose, and
every gated branch comes out within 16 ps of itself. The input ports still
lead by 50 ps, and the clock gates hang where they did (77.6 to 133.9 ps,
against 78.5 to 132.8 before).

The limit sits on a narrow plateau. At the tree stage, with estimated
parasitics, the latest register came at:

===============  ===========  ===================
Skew limit (ps)  Latest (ps)  Mean, midway (ps)
===============  ===========  ===================
80 (before)      236.8        198.8
60               242.9        206.6
55               231.8        197.0
50 (chosen)      230.3        197.1
45               229.7        189.9
40 and 30        260.0        220.8
===============  ===========  ===================

At 40 ps and below the builder plans no skew on purpose at all, and it then
builds the whole tree about 20 ps later. Limits of 50 and 55 ps keep the
mean near the old one, and 50 gives the earlier latest register.

Figures
-------

Both columns come from the hub's flow stages run from the same placed
layout (the "before" run repeats the current routed hub figure for figure).
Arrivals are late rising arrivals at the register clock pins at SS, read
from the routed layout with its extracted SPEF. The midway mean is the
figure that the port budgets count from. Setup and hold are the route
stage's own figures, and the ECO stage found nothing to repair in either
run. Hold cells are the layout share check's figures on the final layout.

=====================================  ================  ================
Figure                                 Before            After
=====================================  ================  ================
All registers (ps)                     167.0 to 233.3    156.6 to 225.3
Mean of late arrivals (ps)             210.6             207.1
Mean, midway, SS / FF (ps)             193.7 / 121.0     190.4 / 119.5
Free registers (ps)                    167.0 to 224.3    156.6 to 214.6
Gated registers (ps)                   186.2 to 233.3    208.3 to 225.3
Gated registers, mean (ps)             219.5             217.1
Latest register                        flit_entry_q[0]   flit_entry_q[11]
Setup, slow corner (ps)                +46.2             +69.4
Hold, slow / fast corner (ps)          +26.1 / +4.9      +25.9 / +6.6
Cells                                  24,205            22,826
Hold cells, share of cell area         5.17%             2.98%
Flat skew, SS (ps)                     95.4              87.4
Flat skew, TT / FF (ps)                76.3 / 66.9       71.7 / 64.3
Flat latest register, SS (ps)          388.3             380.3
=====================================  ================  ================

The hold repair inserted 885 cells in place of 2,088. The latest register
is still one of ``u_mcast.flit_entry_q``, whose gate drives 192 registers
through four levels of buffers.

The flat clock check, run on the top's routed netlist and SPEF with the new
hub's final netlist and SPEF, reported::

  clocks: PASS insertion 380.3 ps from the clk port (at most 590), at u_hub/u_mcast.flit_entry_q[11]$_SDFF_PP0_/CLK
  clocks: PASS skew 87.4 ps between any two registers (at most 100), u_cluster3/u_egress.mcast_data_q[56]$_DFF_P_/CLK at 292.9 ps

The same check with the signed-off hub gave 95.9 ps, and with the rebuilt
"before" hub 95.4 ps.

Tried and dropped
-----------------

Moving the gates higher after the tree was built, as the top does, did not
pay here. A net near each gate was picked by its arrival, and the move was
kept only where the gate's latest register came earlier. The gates went
onto trunk nets, and their load made the free registers under those nets
later, so at 80 ps the latest register moved from 233.3 to 232.6 ps only.
With the 50 ps limit the moves gained a further 2 ps (223.2 ps), but they
moved one gate's registers about 40 ps earlier and cost 21 ps of setup, and
were left out.

The following were measured at the tree stage only. Asking for an earlier
latency at the gated registers (10 to 30 ps) drew the gated branches
together, but the builder then made the free registers later (latest 241 to
252 ps). Building the gated branches first and the main tree
after them gave each gated branch under 3 ps of skew, but the main tree did
not allow for their delay, and every register came about 15 ps later. A
limit on the skew on purpose alone, and a tree built without timing, did
not help.

Not checked
-----------

Sign-off was not run on the new hub. The top was balanced against the old
hub's timing views, and the hub's mean now comes 3.3 ps earlier at SS and
1.5 ps earlier at FF, so the flat figures are an estimate until the hub's
views are written again and the top is balanced against them. The
placement came from a run of the floorplan and placement stages before the
change (the change does not touch them).
