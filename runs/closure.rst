Closure after RTL freeze
========================

All three levels had reached SIGNOFF PASS on the frozen RTL, with thin
margins and a few weaknesses in the hand-off. This record gives each
weakness, its cause, its fix and the figures before and after. The figures
after come from one ``make signoff`` on a clean checkout of commit ed4af0c
with an empty ``build/`` (see the record Release 1.0), unless a row
says otherwise. The figures before come from the whole sign-off runs of
commit 0a66645 on the layouts routed at commit 6ad7839.

===================================  ===================  ===================
Figure                               Before               After
===================================  ===================  ===================
Worst port-buffer distance, top      71.1 um              2.9 um
Wire length, top                     185,159 um           68,821 um
Flat setup, func SS                  +4.8 ps              +61.1 ps
Flat setup, ``egress*_ready`` paths  +4.8 ps              +76.7 ps
Flat hold, FF                        +6.5 ps              +6.9 ps
Flat skew, SS                        99.5 ps              78.6 ps
Tap spread, flat, SS and FF          8.8, 4.4 ps          6.7, 4.1 ps
Insertion, flat, SS                  392.0 ps             384.8 ps
Control registers unknown after      not checked          0 at every level
reset, routed netlists                                    (256 before the fix)
Hub mutants caught, whole draw       26 of 30             28 of 30
Top IR drop (estimate)               1.45%                0.83%
Setup, SS: cluster, hub, top         +36.8, +78.0,        +68.9, +93.9,
                                     +20.9 ps             +60.0 ps
Hold, FF: cluster, hub, top          +7.8, +6.5, +8.8 ps  +1.1, +3.0, +8.0 ps
Hold cells: cluster, hub, top        3.40%, 5.17%, 1.46%  2.54%, 2.98%, 5.72%
===================================  ===================  ===================

Port buffers at their pins
--------------------------

The top's mesh port buffers stood 20 to 70 um from their pins, because the
taps' halo had taken out every row between the clusters and the die edge.
Rows are now laid along the north and south edges, each port's buffer is
moved to its pin before legalization, and the APB and scan pins moved
beside the middle band's rows. The floorplan check fails when a port buffer
stands more than 6 um from its pin. The details, the routing failure that
moved the rows 0.3 um clear of the clusters and the check's run on a
spoiled placement are in the record Top port buffers at their pins. The
route picture is ``runs/tse_top_route.png``.

Flat setup on the egress ready paths
------------------------------------

The path from ``egress*_ready`` through the top's port buffer into the
clusters' egress data registers had +4.8 ps. With the buffers at their
pins the mesh nets no longer cross the clusters twice, and the path has
+76.7 ps in the flat run below. That is over 20 ps, so the cluster's
egress logic was left as it is.

Flat clock skew
---------------

The flat skew between any two registers was 99.5 ps at SS. Three causes
were found and fixed, each in the record named:

* The top's register block had one pad for all its branches, so its free
  branch came out early beside its gated ones. Each branch is now padded
  on its own (record Top clock skew).
* The hub's tree builder planned 41 ps of skew on purpose onto the gated
  registers, which made them the die's latest. Its skew limit is now 50 ps
  instead of 80 (record Hub clock gates).
* After the cluster's RTL change, the cluster's input-port flops, clocked
  40 ps early for hold at the ports, became the die's earliest registers
  and put the skew at 100.6 ps. Their lead is now 30 ps, and hold repair
  covers the ports.

The flat skew is now 78.6 ps at SS, with taps within 6.7 ps and insertion
384.8 ps.

Four-state reset on the routed netlists
---------------------------------------

The four-state check now runs on every level's final netlist as well as on
the RTL. On the routed cluster it found the queue's 256 batch-end flags
unknown after reset and copied into the stream flags at a stream start.
The RTL was changed for it after freeze (record RTL freeze), and the check
now passes at every level. The datapath registers that may stay unknown,
and the rule that tells them from control registers, are in the record Own
checks.

Mutant survivors
----------------

The upload start cycle and the bank hand-over rule are now stated in the
Duiker-TSE specification (sections Drain, merge and upload, and Hub), and
the bench checks the hand-over order and the kept banks. Hub mutants 16
and 21 are caught. Cluster mutant 1 is not: the hub never lets the case
arise that it changes, and the cluster's upload port is inside the top.
The reference model still does not implement the two rules, so the bench
holds the expected hand-over order worked out from the rule. No survivor
was proven equivalent: the equivalence runs found differences under free
inputs that the neighbouring level never drives, or ran out of time. The
record Mutants gives each survivor.

ECO stage
---------

Every level now has ``flow/tse_LEVEL/eco.tcl``, which reads the routed
database with the extraction at both corners, repairs setup, hold, slew and
capacitance, routes the changes and writes the final database, netlist,
SPEF and GDS that sign-off reads. It fails while a violation remains. In
the clean run it reported nothing to repair at every level. Its repair
path was exercised on tightened constraints (record ECO stage).

Top IR drop
-----------

The worst drop sat on the north-west cluster's M5 supply pins, between M6
straps 2.6 um from the point where the check draws the partition's
current. An M6 pair across the middle of each row of clusters lowered it.
The north edge rows then needed a narrow pair of their own (record IR drop
of the top). The drop is now 0.83% (estimate).

Scan chain lengths
------------------

Every chain's length and the shift time per pattern are in the integration
notes, section Modes and scan. The hub's 5,141 scan flops over its four
scan ports give chains of 1,286, and a pattern takes 12.87 us at 10 ns. The
stitch cannot rebalance them, since every chain stays inside its level and
a fifth hub port would change the frozen RTL.

Also found and fixed
--------------------

* A clean build deleted each level's synthesized netlist as an intermediate
  file of make, and sign-off reads it. It is now kept.
* An APB read set up in the first pclk cycle after ``presetn`` returned 0.
  The bench's new reset tests found it, and the RTL was changed after
  freeze (records Reset tests and RTL freeze).
* The floorplan check stopped on a routed layout. It now walks scan chains
  through hold delay cells and counts keep-out wires with the shape
  iterator.
* The bench crashed in one coverage build on a null handle tested in the
  same condition as its member.
