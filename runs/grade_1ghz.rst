Closure of the 1.0 GHz grade
============================

The grade implements release 1.1 again with ``clk`` at 1.000 ns, from the
same RTL (with the mask-hold patch) and the same outlines and pins. Its
layouts are built by the release's stage scripts into
``build/tse_LEVEL_1ghz/``, with the settings of
``flow/tse_LEVEL/grade_1ghz.tcl`` read over each level's own. This record
gives the runs that decided those settings, in the order they were made.
Flow figures are the layout tool's own (SS setup, FF hold, on its
extraction); sign-off figures are from ``signoff run`` on the same layout.

First pass at 1.000 ns
----------------------

The first pass changed only the clock (``TSE_GRADE=1ghz``) and kept the
released outlines. Synthesis left the cluster's ``egress_ready`` cone at
-143.7 ps, with 82 loads on one AND2 of the pop enable, and the top's
``completions_q`` counter at -19.2 ps. The hub met at synthesis. Placement
and the repair after the clock tree then closed every level in the flow,
so the margin that the plan expected to be missing at 850 MHz's layouts
(about 110 ps in the cluster, 116 ps at the top, 82 ps in the hub) came
from a placement and repair timed at the grade's clock.

=========  ==============  ==============  ==============  ===============
Level      Synthesis       Placed          Routed (flow)   Utilization
=========  ==============  ==============  ==============  ===============
Cluster    -143.7 ps       +50.6 ps        +11.9 ps        54.33%
Hub        +36.9 ps        +16.9 ps        +44.3 ps        53.08%
Top        -19.2 ps        +83.6 ps        +41.6 ps
=========  ==============  ==============  ==============  ===============

Two faults showed up:

- The hub's ECO stage found two slew violations and ran the whole repair,
  and hold repair then padded 1,602 ends that met hold narrowly with 424
  cells, for 0.29 points of utilization (52.79% to 53.08%, over the one
  point allowed). The ECO stage of the partitions now repairs only the
  class of violation that it finds: the two slews took two resized cells
  and nothing else. The release's ECO found nothing to repair, so its
  layouts do not change.
- The cluster's whole sign-off run passed every check but ``record`` (none
  was recorded yet), and its FF hold read -0.7 ps on ``scan_in[3]`` into the
  first flop of chain 3, where the flow read +4.3 ps. See Hold at the ports
  below.

Threshold voltages
------------------

Synthesis had mapped 341 cells of the cluster and 513 of the hub to SLVT
although slack allowed LVT. The grade's synthesis reads RVT and LVT alone,
and every repair of the layout works with SLVT barred. A stage frees SLVT
for a second pass only if setup still fails after the first, which no stage
of the grade needed. On scratch layouts (``build/exp/vt``), then on the
grade's own, which came out identical:

=========  ======================  ======================  =========================
Level      Routed setup, flow      SLVT logic cells        Routed utilization
=========  ======================  ======================  =========================
Cluster    +11.9 -> +31.7 ps       27 -> 0                 54.33% -> 54.45%
Hub        +44.5 -> +29.4 ps       898 -> 0                52.79% -> 52.52%
Top        +41.6 -> +52.5 ps       66 -> 0                 83.78% -> 83.70%
=========  ======================  ======================  =========================

The hub's remaining SLVT cells (1.5% of its cells) are its clock tree,
which is built of SLVT buffers as in release 1.1.

Hold at the ports
-----------------

Input budgets count from the register nearest the mean clock arrival.
Sign-off picks that register one corner at a time, but the flow holds both
corners in one session and picks the register nearest the mean at both at
once. At FF that register's clock came 4.8 ps after the one sign-off took
(``u_queue.g_bank[1].u_sram.u_macro/rclk`` at 95.3 ps against
``u_merge.g_row[0].entry_q[26]/CLK`` at 90.5 ps), so every input-port path
read about 5 ps better in the flow. Every near-zero hold path of the
cluster's sign-off run started at an input port.

The grade therefore repairs the input ports to a hold margin of their own,
by lowering their minimum input delay in the layout sessions only (the SDC
and sign-off are unchanged). The cluster takes 6 ps. In the hub the worst
port path read 3.7 ps at sign-off without the margin (``scan_in[2]``), and a
margin of 6 ps cost 43 um2 of delay cells and took utilization to 53.06%,
so the hub takes 3 ps.

=======================================  ===============  ===============
Sign-off, ``--only slack,clocks``        Hold, FF         Port skew
=======================================  ===============  ===============
Cluster, no port margin                  -0.7 ps          not run
Cluster, 6 ps                            +6.8 ps          28.8 ps
Hub, no port margin                      +3.7 ps          39.8 ps
Hub, 6 ps (53.06% utilization)           +6.6 ps          39.5 ps
=======================================  ===============  ===============

Port registers
--------------

The hub's input-port flops lead by 40 ps in place of release 1.1's 50 ps,
and sign-off measured 39.5 ps of port register skew against the 50.0 ps
window. The cluster keeps 30 ps of lead and measured 28.8 ps.

Final layouts
-------------

Whole sign-off runs with ``--record`` on the grade's final layouts, one at a
time, gave SIGNOFF PASS at every level, and the clean run of release 1.2
rebuilt the same layouts (every GDS byte-identical) and signed them off
under the release bars with the same figures.

=======================================  ==========  ==========  ==========
Figure                                   Cluster     Hub         Top
=======================================  ==========  ==========  ==========
Setup, func, SS                          +19.7 ps    +50.0 ps    +38.3 ps
Hold, FF                                 +6.8 ps     +3.9 ps     +7.5 ps
Port register skew                       28.8 ps     40.0 ps     24.1 ps
Utilization, routed (own check)          54.45%      52.70%      81.91%
SLVT cells                               0.00%       1.49%       0.00%
LVT cells                                5.20%       12.21%      2.35%
=======================================  ==========  ==========  ==========

Flat timing of the grade passed in both modes at SS and FF: setup +33.0 ps,
on ``egress2_ready`` into cluster 2's egress credit counter, and hold
+4.9 ps, inside cluster 1. The flat clock-tree check gave a tap spread of
6.7 ps, 381.1 ps of insertion and 71.1 ps of skew between any two registers
at SS, and 40.8 ps of clock slew at TT. The skew's ends are cluster 2's
input-port flops at 310.0 ps, which lead by 30 ps, and the hub's retire
registers, the latest. The trees were aimed at 60 ps. Lowering the cluster's
lead to reach it would move the cluster's port hold onto delay cells, with
half a point of utilization left, and was not tried.
