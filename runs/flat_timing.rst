Flat timing across the levels
=============================

The top and its five partitions were timed flat with ``make flat-timing``:
the final netlists and extracted parasitics of each level's whole sign-off
run were read into one session, each partition's parasitics once for each of
its instances, and the top's constraints were applied with propagated clocks
and 5% OCV. This is the run in ``make signoff`` on a clean checkout of
commit ed4af0c (record Release 1.0). Setup is judged at SS and hold at both
corners, in both modes.

=========  ======  ==================  =================  =====================  ====================
Mode       Corner  Worst setup (ps)    Worst hold (ps)    Setup across edges     Hold across edges
=========  ======  ==================  =================  =====================  ====================
func       SS      +61.1               +25.7              +76.7                  +55.6
func       FF      +349.8              +6.9               +349.8                 +11.8
shift      SS      +787.4              +25.7              +8,900.7               +55.6
shift      FF      +985.8              +6.9               +9,173.8               +11.8
=========  ======  ==================  =================  =====================  ====================

"Across edges" takes only the paths through the 3,551 link pins of the
partition instances (every pin but clock and scan). The worst setup path at
SS is the top's own, in the increment of the ``posts`` counter of the
counter block. The worst path across the edges runs from the top's
``egress3_ready`` input through its port buffer into cluster 3's egress
credit counter (+76.7 ps). The worst hold path at FF stays inside the
clusters, from the merge stage's compare register into a CAM row (+6.9 ps).

=========================  ==================  ==================  ==================
Figure                     Layouts of 6ad7839  Work run of the     This run
                           (record Top sign-   port-buffer change
                           off, commit
                           0a66645)
=========================  ==================  ==================  ==================
Worst setup, func SS       +4.8 ps             +42.1 ps            +61.1 ps
``egress*_ready`` paths    +4.8 ps             +45.3 ps            +76.7 ps
Worst hold, FF             +6.5 ps                                 +6.9 ps
Hold across edges, FF      +22.6 ps                                +11.8 ps
=========================  ==================  ==================  ==================

The egress ready paths gained 72 ps. The top's port buffers now stand at
their pins, so these nets no longer cross the clusters twice on M6 and M7
(record Top port buffers at their pins), and the cluster's own slack on
the path rose with its new layout. The margin is over 20 ps, so the
cluster's egress logic, which reads ``egress_ready`` before any flop, was
left as it is.

Hold across the edges fell from +22.6 to +11.8 ps. That fits the clusters'
input-port flops being clocked 30 ps early instead of 40 (record Closure
after RTL freeze, section Flat clock skew), but the path was not traced.

The check was seen to fail once on a bad input: the same run with the clock
period cut to 1,000 ps in a copy of the constraints ended with exit code 1::

    flat: worst setup slack -135.7 ps, worst hold slack 27.8 ps
    flat: FAIL func SS

That spoiled run was made on the layouts of commit 6ad7839 and was not
repeated on these.
