Power of the spare base
=======================

This record covers where the power of release 1.3's spare base goes at TT in
mode func, on the layouts of commit 2944e94 (built at d85dece). You can use it as
the reference for release 1.4, which must cut the logic power (power less
macro power) by 10% at every level. Sign-off's figures come from its whole
runs of the spare base, and the files read were ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl`` of each level's run
folder (signoff-tse_LEVEL_1ghz_spare-full). The flow's figures come from
``make power-report`` and ``make power-breakdown`` on the same final
layouts. Every SRAM figure rests on the typical-only SRAM Liberty and is an
estimate, and so are the macro and total figures that contain one.

Sign-off's figures
------------------

The workload run lasts 4096 cycles of 1 ns. Sign-off adds a fixed 4.71 mW
for each SRAM that its instance table leaves out, and counts the top's
partitions as the top's macro power.

========= ======== ======== ======== ======= ========== ==============
Level     Power mW Macro mW Logic mW Clock   Sequential Combinational
========= ======== ======== ======== ======= ========== ==============
cluster   25.0213  20.4466  4.5747   1.2434  2.6381     0.6931
hub       26.1606  20.4542  5.7064   1.8284  3.1627     0.7152
top       129.4608 126.2457 3.2151   0.9348  1.7752     0.5050
========= ======== ======== ======== ======= ========== ==============

The 10% goal of release 1.4 is therefore a logic power of at most 4.117 mW
for the cluster, 5.136 mW for the hub and 2.894 mW for the top.

Flow against sign-off
---------------------

The flow's report reads each final layout with its extracted parasitics, the
func SDC at TT, and a VCD of the workload. The level's netlist runs in place of
its RTL (the kit's cell models and the SRAM model), and every annotated pin
count was 100% (59,148 pins of the cluster, 96,374 of the hub and 34,949 of
the top). The flow counts the SRAMs at their Liberty power only, so its macro
figure lacks the fixed 9.42 mW of each partition's two SRAMs. At the top, the
flow counts the partitions at their TT views (0.0687 mW), where sign-off uses
their own sign-off power.

========= ============== ================= ========== =============
Level     Flow logic mW  Sign-off logic mW Difference Flow macro mW
========= ============== ================= ========== =============
cluster   4.6165         4.5747            +0.9%      11.0284
hub       5.7594         5.7064            +0.9%      11.0363
top       3.2421         3.2151            +0.8%      0.0687
========= ============== ================= ========== =============

The spare base's top predates the quiet-reset change, so its netlist still
resets QUIET_CYCLES to 512. The bench with the quiet-reset patch fails its
CONTROL check on that netlist (``CONTROL after reset (000) reads 00000200,
expected 0000025a``), so the top was measured with the mask-hold sources
(``POWER_SOURCES=build/mask_hold/src``), which are the bench sign-off ran on all
three levels. The partitions were measured with ``build/quiet_reset/src``, and
both benches passed.

By class
--------

Classes are taken from cell and instance names: SRAMs (fakeregfile_128x64),
clock-tree buffers (clkbuf*, clkload* and the top's htree_* buffers), clock
gates (ICG*), port buffers (port_buffer*, input*, output*,
scan_mode_buffer), hold cells (hold*), spares (spare_*), registers and the
rest as logic. A register's clock pin part is its internal power in the flow's
report once every pin but the clock is held at zero activity. The rest of its
power (data and output internal power, switching of its outputs, leakage) is
the other register power. Sign-off's tables are split with the flow's parts,
capped at each register's internal power in the sign-off table.

Sign-off's tables, in mW (SRAMs with the fixed part, top partitions at their
sign-off power):

===================== ======= ======= ========
Class                 cluster hub     top
===================== ======= ======= ========
SRAMs (estimate)      20.4466 20.4542 0
partitions            0       0       126.2457
clock-tree buffers    1.2314  1.8011  0.9339
clock gates           0.0120  0.0273  0.0009
register clock pins   1.8213  2.3970  1.3440
other register power  0.8168  0.7657  0.4312
logic                 0.5845  0.6505  0.1697
port buffers          0.0625  0.0178  0.3266
hold cells            0.0460  0.0469  0.0087
spares                0.0000  0.0000  0.0000
===================== ======= ======= ========

The flow's tables differ by less than 0.04 mW in every class except clock-tree
buffers (cluster 1.2561, hub 1.8331, top 0.9531) and logic (cluster 0.5974,
hub 0.6781, top 0.1747). The clock tree and the register clock pins take 67%
of the cluster's logic power, 74% of the hub's and 71% of the top's.

By unit
-------

Cells without a hierarchy in their names (synthesis' numbered cells,
repair buffers, hold cells, the clock tree) are traced to the unit of the
nearest named cells that they drive, or failing that, that drive them, in the
layout's netlist. Figures are sign-off's, in mW, with SRAMs at their estimate.

======================= ======== ======= =======
Unit                    Named    Traced  Total
======================= ======== ======= =======
cluster u_queue         21.2398  0.4763  21.7161
cluster u_acks          0.8651   0.6296  1.4947
cluster u_egress        0.5266   0.3860  0.9125
cluster u_merge         0.2614   0.2663  0.5277
cluster u_ingress       0.2003   0.1700  0.3703
hub g_bank[0]           10.2233  0.0415  10.2649
hub g_bank[1]           10.2309  0.0326  10.2635
hub u_retire            0.4421   1.3304  1.7725
hub u_upload            0.6944   0.9059  1.6003
hub u_output            0.5800   0.6965  1.2765
hub u_mcast             0.3081   0.6748  0.9829
top u_counters          0.2563   0.1904  0.4466
top u_station_up0..3    0.8395   0.4882  1.3278
top u_station_down0..3  0.5781   0.2834  0.8615
top u_config            0.0528   0.0886  0.1414
top u_apb               0.0392   0.0184  0.0576
top reset synchronizers 0.0103   0.0007  0.0110
top untraced            0        0.3692  0.3692
======================= ======== ======= =======

Nets and SRAM enables
---------------------

Every one of the 20 nets of highest switching power at every level is a clock
net. At the partitions the first two are the SRAM clock nets behind
clkbuf_macro_* (24.8 uW each in the cluster, 25.2 uW in the hub), then the tree's
root and leaves at 7 to 16 uW. At the top they are the H-tree's tap and
trunk nets (htree_tap_registers 18.9 uW, the station taps 9.9 to 11.6 uW,
htree_south, htree_north and htree_trunk near 8.7 uW). The lists are in
``breakdown_flow.txt`` of each power folder.

The SRAM enables are from the flow's workload VCD.

================================ ======== ===== ===========
SRAM instance                    Pin      Duty  Toggles/ns
================================ ======== ===== ===========
cluster u_queue.g_bank[0]        ren_in   0.094 0.0089
cluster u_queue.g_bank[0]        wen_in   0.094 0.0089
cluster u_queue.g_bank[1]        ren_in   0.094 0.0118
cluster u_queue.g_bank[1]        wen_in   0.094 0.0148
hub g_bank[0]                    ren_in   0.375 0.0470
hub g_bank[0]                    wen_in   0.375 0.0416
hub g_bank[1]                    ren_in   0.375 0.0470
hub g_bank[1]                    wen_in   0.375 0.0421
================================ ======== ===== ===========

Each SRAM's clock still toggles at 2 per ns while its enables are low for
91% (cluster) and 63% (hub) of the run, which is what release 1.4's port
clock gates address.

Idle power
----------

The idle window runs from 3830 ns of the workload run to its end at 4096 ns
(266 cycles). It opens 24 cycles after the last completion, and only the top's
APB snapshot and counter reads fall in it. Every SRAM enable is low in it.

========= ============== ================= ======================
Level     Idle logic mW  Workload logic mW Idle flow macro mW
========= ============== ================= ======================
cluster   3.8965         4.6165            11.0178 (estimate)
hub       3.2235         5.7594            11.0178 (estimate)
top       2.8484         3.2421            0
========= ============== ================= ======================

Idle logic power is mostly clock. In the cluster, clock-tree buffers and
register clock pins take 2.90 mW of 3.90, in the hub 2.84 of 3.22 and at the top
2.27 of 2.85.

How to repeat
-------------

You can run the flow's report and its breakdown on any level's stage:

.. code-block:: sh

   make power-report POWER_LEVEL=cluster POWER_BUILD=build/tse_cluster_1ghz_spare \
     POWER_STAGE=final POWER_SOURCES=build/quiet_reset/src
   make power-report POWER_LEVEL=top POWER_BUILD=build/tse_top_1ghz_spare \
     POWER_STAGE=final POWER_SOURCES=build/mask_hold/src POWER_WINDOW=idle
   make power-breakdown POWER_LEVEL=cluster
   make power-breakdown-bad

The report stops when under 95% of pins take activity from the VCD.
``make power-breakdown-bad`` gives the script a sign-off table with one row
short of a column and one with a clock buffer's power doubled, and both
failed (``unreadable row`` and ``the table sums to 15.6214 mW, the total given
is 15.6013 mW``).

Not checked
-----------

Only the final stage was measured. The place, cts and route stages were not
run through the report. The partitions' activity came from the quiet-reset
bench, which sign-off did not use for these runs, and this was not compared with
the mask-hold bench.
