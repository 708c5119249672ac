Flat timing across the levels
=============================

The top and its five partitions were timed flat with ``make flat-timing``:
the final netlists and extracted parasitics of each level's whole sign-off
run were read into one session, each partition's parasitics once for each of
its instances, and the top's constraints were applied with propagated clocks
and 5% OCV. This is the run of commit d016724's layouts (top routed with its
H-tree, partitions as routed at commit 0639357). Setup is judged at SS and hold
at both corners, in both modes.

=========  ======  ==================  =================  =====================  ====================
Mode       Corner  Worst setup (ps)    Worst hold (ps)    Setup across edges     Hold across edges
=========  ======  ==================  =================  =====================  ====================
func       SS      +40.3               +27.8              +40.3                  +58.6
func       FF      +322.2              +6.2               +322.2                 +11.4
shift      SS      +776.0              +27.8              +8,864.3               +58.6
shift      FF      +981.7              +6.2               +9,146.2               +11.4
=========  ======  ==================  =================  =====================  ====================

"Across edges" takes only the paths through the 3,551 link pins of the
partition instances (every pin but clock and scan). The worst setup path at
SS runs into the clusters' egress output registers
(``u_cluster2/u_egress.egress_data[13]``), and the worst hold path at FF
stays inside a cluster, from the merge stage into a CAM row
(``u_cluster2/u_merge.g_row[5].entry_q[29]``, +6.2 ps). Timed alone, the
partitions gave +82.3 ps (cluster) and +87.2 ps (hub) of setup, so the
mesh budgets that the top sets around the clusters bind harder than the
clusters' own estimate of the top's port buffer. The station-to-port hold
paths, which the plan's review feared, hold by +11.4 ps at FF.

The extraction leaves 149 drivers unannotated, all of them the unused carry
outputs (``CON``) of adder cells in the clusters, which drive no load.

The check was seen to fail once on a bad input: the same run with the clock
period cut to 1,000 ps in a copy of the constraints ended with exit code 1::

    flat: worst setup slack -135.7 ps, worst hold slack 27.8 ps
    flat: FAIL func SS

Not covered: the partitions' whole runs predate the last RTL change (a
rewrite of two part-selects that synthesis proves equal), and the top's
layout was not yet judged against a passing partition sign-off.
