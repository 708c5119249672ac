Flat clock skew of the top
==========================

The flat clock check measured 99.5 ps of skew at SS on the signed-off
layouts, against a limit of 100. The aim was 85 ps. The earliest register
was the top's own ``u_counters.stray_acks_q[17]`` at 292.4 ps and the latest
the hub's ``u_mcast.flit_entry_q[0]`` at 392.0 ps.

Cause
-----

Two things spread the arrivals. The register tap was padded as one tree,
but its free branch and the two branches behind the lifted clock gates do
not arrive together. In the tree stage the free branch came at 345.9 ps
and the gated branches at 372.5 and 385.5 ps (flat, SS, late arrivals).
The pad put in for the mean therefore left the free branch early and the
snapshot gate's branch late.

The larger cause lies between the partitions. Every cluster tap and the hub
tap are sized to the same arrival, but the hub's own tree is about 32 ps
longer than a cluster's (view insertion 149.5 against 118.0 ps at SS). In
the signed-off layout the clusters' registers run from 128 to 186 ps behind
their taps and the hub's from 160 to 227 ps, so with level taps the pair
alone gives 97 to 98 ps. No change to the top's own registers can bring the
flat skew under that.

Change
------

Each branch of a local tree's tap net is now padded on its own
(``pad_local_tree`` and the new ``pad_branch`` in the H-tree procedures),
so that the free branch of the register block gets its pads and the gated
branches get theirs. The station taps have one branch each and are padded
as before. The branch means are taken over every register, not a sample.

Figures
-------

All runs started from the same copy of the placed top and ran the tree
stage with four threads. The "after" figures and the tree-stage "before"
figures are from that stage with estimated parasitics, not from a routed
layout. The flat figures were taken by reading the tree stage's netlist
and estimated SPEF (SS SPEF also at TT, since the estimate does not change
with the corner) together with the signed-off partitions' netlists and
extracted SPEF, as the flat clock check does, and taking the late rising
arrival at every register clock pin of clk.

=================================  ================  ================  ================
Figure                             Signed-off        Tree stage,       Tree stage,
                                   layout            before            after
=================================  ================  ================  ================
Flat skew, SS (ps)                 99.5              101.7             101.7
Flat skew, TT (ps)                 81.7              81.9              81.9
Flat skew, FF (ps)                 73.0              72.0              72.0
Top's own registers, SS (ps)       292.4 to 344.0    342.9 to 386.2    352.4 to 368.8
Top's register mean, SS (ps)       326.3             366.6             363.1
Cluster register means, SS (ps)    335.3 to 336.5    368.8 to 372.4    368.8 to 372.4
Insertion, SS (ps)                 392.0             430.3             430.3
Tap spread, SS / FF (ps)           8.8 / 4.4         8.0 / 5.9         6.8 / 6.0
Setup, slow corner (ps)            +20.9             +2.0              +5.0
Hold, slow / fast corner (ps)      +27.5 / +8.8      +14.5 / +6.5      +25.4 / +6.4
Cells after repair                                   9531              9033
=================================  ================  ================  ================

The signed-off setup and hold are sign-off's figures at SS and FF. The tree
stage's setup and hold are the stage's own figures after its repair.

The top's own registers now spread over 16 ps in place of 43, and fewer
hold buffers were needed, but the flat skew is unchanged at 101.7 ps. It
runs from a cluster register (``u_cluster1``, 328.6 ps) to the hub's latest
register (430.3 ps). The top's mean moved 3.5 ps earlier in the flat
figures, to 5.7 ps under the clusters' lowest mean, although each branch
met its target in the stage's own midway measure. The gap comes from the
stage measuring midway between early and late arrivals, which weighs the
pad chains differently from the late arrivals of the flat figures.

Leading the hub's tap
---------------------

The hub's tap was also set ahead of the clusters' taps by the difference
of the two views' insertion, limited to the tap spread limit less 5 ps
(15.0 ps at SS, 11.9 ps at FF). Two ways of doing it were tried, and
neither was kept:

* The hub's tap on the trunk beside its clock pin, behind delay cells. The
  flat skew fell to 93.7, 65.5 and 51.0 ps at SS, TT and FF, but the pad
  chain runs faster at FF than the wired H it replaces, so the taps spread
  over 18.8 ps at FF while the hub led by only 7 ps at SS.
* The hub's tap on the south bar of the H, one buffer up. The flat skew
  fell to 94.1, 77.7 and 68.7 ps, with 16.3 ps of tap spread at SS. The
  longer south bar left the west cluster taps 10 ps after the east ones,
  which the tap sizing could not take out. Sizing the H's corners as well
  pushed the spread to 21 to 23 ps, and the stage stopped.

To reach 85 ps, the hub's tap must come at least 13 ps before the earliest
cluster tap at SS, and the cluster taps must then stay within about 4 ps of
each other to keep the spread under 20 ps. That fits only if the H is
rebalanced with finer steps than the tap masters give, or if the
spread limit or the hub's own tree is changed.

Not done
--------

No layout was routed, so no flat figure here comes from extracted
parasitics. The flat clock check itself and sign-off were not run on the
new tree. The tree stage ran on the placed top from before the current
floorplan and placement changes.
