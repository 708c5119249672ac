Flat timing across the levels
=============================

The top and its five partitions were timed flat with ``make flat-timing``:
the final netlists and extracted parasitics of each level's whole sign-off
run were read into one session, each partition's parasitics once for each of
its instances, and the top's constraints were applied with propagated clocks
and 5% OCV. This is the run on the layouts routed at commit 6ad7839 (the
outline sized for the routed stage), read from the whole sign-off runs of
all three levels. Setup is judged at SS and hold at both corners, in both
modes.

=========  ======  ==================  =================  =====================  ====================
Mode       Corner  Worst setup (ps)    Worst hold (ps)    Setup across edges     Hold across edges
=========  ======  ==================  =================  =====================  ====================
func       SS      +4.8                +25.9              +4.8                   +59.1
func       FF      +308.0              +6.5               +308.0                 +22.6
shift      SS      +787.4              +25.9              +8,828.8               +59.1
shift      FF      +985.8              +6.5               +9,132.0               +22.6
=========  ======  ==================  =================  =====================  ====================

"Across edges" takes only the paths through the 3,551 link pins of the
partition instances (every pin but clock and scan). The worst setup path at
SS runs from the top's ``egress1_ready`` input through its port buffer into
the cluster's egress output registers
(``u_cluster1/u_egress.egress_data[84]``). The cluster's egress logic reads
``egress_ready`` before any port flop, so this path carries the top's 500 ps
input budget and the cluster's own logic in one cycle. The worst hold path
at FF stays inside the hub (``u_hub/u_output.g_output[3].data_q[15]``,
+6.5 ps). The station-to-port hold paths, which the plan's review feared,
hold by +22.6 ps at FF.

Setup margin is small. On the earlier layouts (commit d016724's top over
partitions routed at commit 0639357) the same path had +40.3 ps. The
clusters are now 2.6 um wider and their own setup slack on this path fell
from +82.3 to +36.8 ps. The figure is positive at SS with 5% OCV, so no ECO
was made.

=========================  ==================  ==================
Figure                     Earlier layouts     Now
=========================  ==================  ==================
Worst setup, func SS       +40.3 ps            +4.8 ps
Worst hold, FF             +6.2 ps             +6.5 ps
Hold across edges, FF      +11.4 ps            +22.6 ps
=========================  ==================  ==================

The extraction leaves 150 drivers unannotated, all of them the unused carry
outputs (``CON``) of adder cells in the clusters, which drive no load.

The check was seen to fail once on a bad input: the same run with the clock
period cut to 1,000 ps in a copy of the constraints ended with exit code 1::

    flat: worst setup slack -135.7 ps, worst hold slack 27.8 ps
    flat: FAIL func SS

Not covered: the top's worst setup path was not traced back to the part
of the cluster that lost slack, and no margin was added for it.
