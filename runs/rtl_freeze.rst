RTL freeze
==========

The RTL of all three levels is frozen. The freeze was declared on the
layouts routed at commit 6ad7839 with the outline below. Two changes were
made after it, for the reasons in the table of changes: commit 9469600 gives the
cluster queue's batch-end flags a reset (41 more cells in the cluster's
synthesized netlist), and commit 747d1b9 makes an APB read in the first cycle
after ``presetn`` return the reset value. Every level was laid out and
signed off again with both. From here on, an RTL change needs a
reason from a report, a review finding or a failing test. Its commit
message names that reason, and the change is added to the table of changes
below.

State at freeze
---------------

=================================  ===============================================
Item                               State
=================================  ===============================================
Testbench (commit 0a66645)         12 runs pass in the sign-off's bench check,
                                   batch_cycles 17.00,
                                   ack_to_completion_cycles 9
Coverage (sign-off)                100% of lines and branches at every level
                                   (cluster 343 and 124, hub 405 and 114, top
                                   929 and 309), checked in CI at 90%
Whole sign-off, tse_cluster        SIGNOFF PASS (``runs/tse_cluster_signoff.rst``)
Whole sign-off, tse_hub            SIGNOFF PASS (``runs/tse_hub_signoff.rst``)
Whole sign-off, tse_top            SIGNOFF PASS (``runs/tse_top_signoff.rst``)
Flat timing                        passes in both modes at SS and FF
                                   (``runs/flat_timing.rst``)
Own checks                         all pass, utilization 53.95% cluster and
                                   52.40% hub against 54% and 52%
                                   (``runs/own_checks.rst``)
=================================  ===============================================

Outline at freeze
-----------------

The partitions are sized from their synthesized cell areas, the scan
twins, the growth measured from the scan netlist to the routed layout and
their two SRAMs each, over the utilization targets. The derivation is in
``runs/floorplan_outline.rst``. The areas that fixed the growth came from
the whole sign-off runs on the layouts of commit 0639357.

==============  =======================  =======================  ==============
Outline         Die (um)                 Core (um)                Utilization,
                                                                  routed
==============  =======================  =======================  ==============
Die             241.920 x 172.800        (41,803.8 um2, 1.400:1)
tse_cluster     115.344 x 51.300         113.184 x 49.140         53.95%
tse_hub         194.400 x 43.200         192.240 x 41.040         52.40%
==============  =======================  =======================  ==============

The clusters stand at x 2.0 and 124.576 um, y 2.0 (MX) and 119.5 um (R0),
7.23 um apart. The hub stands at x 45.52 um, y 64.8 um, with station strips
of 11.5 um above and below it. The keep-out is at x 5 to 35 um, y 54.8 to
84.8 um.

Limits after freeze
-------------------

With the freeze, the specification's limits hold the outline above as goals
on the die area (``die_area_um2``): tse_cluster 5,910 to 5,925 um2, tse_hub
8,390 to 8,405 um2 and tse_top 41,760 to 41,850 um2. The cell ceilings fell
to twice the corrected sizes: tse_cluster 24,000, tse_hub 38,000 and tse_top
12,000 cells of its own. The copies in ``signoff/`` follow them. The routed
layouts at freeze lie inside every one of them (die areas 5,917.15, 8,398.08
and 41,803.8 um2; synthesized cells 12,038, 18,841 and 5,718).

RTL changes after the trial netlist
-----------------------------------

=========  ====================================================  ==============================
Commit     Change                                                Reason
=========  ====================================================  ==============================
72a36ce    Hub grant, arrival and retire paths shortened         Trial synthesis missed the
                                                                 1.176 ns clock on them
e4a7696    ``BATCHES_IN_FLIGHT`` set to 24                       Trial synthesis cell counts
c35ef80    A bank owner keeps up to four grants ahead while      Bench: short batches from four
           other ports wait                                      clusters at 6.7 cycles a batch
045b91d    The hub's unread scan inputs renamed                  A name that matched only one of
                                                                 the two inputs it ties off
f5a852e    RTL assertions armed only after reset                 Gate simulation failed at every
                                                                 level from a random start state
a4c3531    Domain words and cluster slices chosen by loop        Mutation run: its SystemVerilog
                                                                 reader took the part-selects
                                                                 differently, every run failed
07c18ff    RTL assertions armed after seven cycles of reset      Top's gate simulation failed
                                                                 from one random start state
                                                                 (seed 2) on a false reset
9469600    The cluster queue's batch-end flags are reset         Four-state check of the routed
                                                                 cluster netlist: 256 control
                                                                 flops unknown after reset
                                                                 (``runs/own_checks.rst``)
747d1b9    An APB read takes its data on the edge that raises    Bench: a read set up in the
           ``apb_pready``                                        first pclk cycle after
                                                                 ``presetn`` returned 0
                                                                 (``runs/reset_tests.rst``)
=========  ====================================================  ==============================
