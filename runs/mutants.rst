Mutant survivors
================

The sign-off's mutation check draws 30 mutants of a level's RTL ("all") and
20 of its control logic ("control") and runs the testbench against each.
It passes at every level. Each mutant that survived the partitions' whole
runs on the layouts of commit 6ad7839 was worked through by hand. Two of them led to new
checks in the testbench. The others change nothing that the top's ports can
show, for the reasons below, and stand as known limits of the bench.
Three of them (cluster 1, hub 16 and hub 21) change timing or order that the
ports can show, so the specification now settles the upload start and the
bank hand-over, and the bench checks both.

New checks
----------

===========  ==============================================  ===============================================
Mutant       Change                                          Check that now catches it
===========  ==============================================  ===============================================
hub 92       slot 12 of the hub's batch buffer is never      ``+test=full_queue`` fills all 24 tags with every
(control)    released                                        ack held, so that cluster 3's batches take all 16
                                                             slots, then posts 3 more batches from clusters 0
                                                             to 2. Every slot holder must be multicast before
                                                             any of the later batches, because batches wait
                                                             in arrival order.
cluster 93   ``ingress_ready`` skips its reset               While ``rst_n`` is low, ``ingress_ready``,
(control)                                                    ``ack_ready`` and ``egress_valid`` must be 0 from
                                                             the fifth clk edge after the fall. The reset path
                                                             is two plain flops after the synchronizer, the
                                                             partition's port register and the synchronous
                                                             clear, so the design clears at the fourth edge.
===========  ==============================================  ===============================================

Both mutants fail the new checks, and every run passes on the unmutated
RTL.

Survivors that the ports cannot show
------------------------------------

============  =======================================================================
Mutant        Reason
============  =======================================================================
hub 4         Pending bits are set from the trailing sync instead of from each
              entry. The sync carries the union of the batch's entry targets, so
              the row ends the same, and no ack for a tag can reach the hub before
              that tag's sync has left.
hub 15,       The hub takes cluster 1's ack link (or the cluster its own
cluster 101   ``hub_ack_valid``) as valid in every cycle. The cluster fills the ack
              data from the same vector as the valid, so every lane is 0 whenever
              the valid is 0, and nothing is cleared.
hub 95        Grant loses its priority over release for one slot in the same
              cycle, but a slot is granted only while free and released only
              while in use, so the two never meet.
cluster 15,   A core's closed count is read for another core, or the pick
cluster 104   ignores a start. They differ only when a core's single closed
              batch has just started and no other batch is closed, and a
              second start would then need a grant that cannot exist, since
              grants held and in flight never exceed the closed batches not yet
              started.
cluster 19,   A counter skips its reset or steps once on the first reset edge.
cluster 112   In reset the value drains or is cleared within about 10 cycles,
              and the minimum reset is 80 ns, about 68 cycles.
============  =======================================================================

These arguments were made by reading the RTL and the bench. The proofs
below did not confirm any of them.

Upload start and bank hand-over
-------------------------------

The specification now gives the cycle in which a stream starts (section
Data flow, Cluster, "Drain, merge and upload") and the rule by which the hub
hands a bank to the next port ("Bank hand-over" under Data flow, Hub). Both
were read from the RTL, which is unchanged. The bench checks them in
``+test=single_cluster``:

* Bank hand-over. Every tag is taken from one cluster with the acks held,
  and the other three clusters then post eight single-entry batches each at
  once. The 24 batches must be multicast in the cluster order that the rule
  gives. The expected order was worked out by hand from the rule, not by a
  model. The run is made once after cluster 3 and once after cluster 2, so
  that every port is an owner while another port waits.
* Banks kept. Clusters 0 and 3 post twelve single-entry batches each. No
  port waits, so no bank may be handed over, and the multicast must repeat
  with a fixed period of four batches (12 cycles in the run below).

The upload start is not checked directly, because the cluster's upload
port lies inside the top and the bench sees only the top's ports.

The reference model (``tb/tse_ref_pkg.sv``) only notes the cycle in which
each batch is first seen multicast. It does not model the arbiter, and the
Murphi models leave streaming and bank arbitration out, as before.

===========  ==============================================  ===============================================
Mutant       Change                                          Result
===========  ==============================================  ===============================================
hub 16       Port 3's run count is stepped from port 2's     Caught by the second hand-over, where port 3
             count instead of its own                        owns a bank while port 1 waits. Port 3 hands
                                                             its bank over after two grants instead of
                                                             four, so batch 4 comes from cluster 0.
hub 21       Port 3 counts as waiting while it owns a bank   Caught by the banks-kept check. Both owners
                                                             are limited to four grants and hand their
                                                             banks over, which stretches one period from
                                                             12 to 16 cycles.
cluster 1    The pick after a start is invalid when the      Not caught. The mutant loses a cycle only
             started core had one closed batch and another   after a single-entry stream that started while
             core has one                                    the cluster held two unused grants. The hub
                                                             counts a grant as unused until the stream's
                                                             last entry reaches it, gives at most one grant
                                                             every other cycle, and the cluster starts a
                                                             stream in the cycle after a grant is counted.
                                                             The cluster therefore never holds a second
                                                             unused grant when such a stream starts, and
                                                             the top's ports cannot show the lost cycle. A
                                                             bench at the cluster's own ports could. This
                                                             was argued by reading.
===========  ==============================================  ===============================================

Proofs against the original RTL
-------------------------------

``make -f tools/checks.mk own-mutant_equiv`` restates each survivor as an
edit of the RTL (``tests/cases/mutant_patches.py``) and compares the mutated
level with the original at the level's ports. The reset is held for 64
cycles, after which every input is free, and the registers are matched
freely. The proof therefore sees a hub or a cluster under any inputs, not
under the other levels. Each job had a budget of 120 s.

===========  ===========  =====================================================================
Mutant       Verdict      Notes
===========  ===========  =====================================================================
cluster 19   different    Differs on ``hub_mcast_credit``. Free inputs can deliver flits all
                          through the reset, so the unreset count never drains. The argument
                          needs the hub to send nothing for most of a reset, which this proof
                          does not assume.
cluster 112  different    Differs on bank 0's SRAM write enable. The edit drops the reset of
                          every core's count, while the mutant touches one write enable of
                          core 11's count, so this verdict says nothing about the mutant.
hub 95       different    Differs on bank 1's SRAM write address. Free upload inputs can end
                          a stream that holds no grant, which no cluster does. The trace was
                          not read further.
top 13       undecided    Restated in the cluster, where row 15 of the merge CAM is never
                          written. The budget ran out at 107 s with no relation found. The
                          CAM rows have no reset, and the checker suggests
                          ``unset_registers: chosen_after_reset``, which was not tried.
cluster 1    different    Differs on bank 1's SRAM read enable, as expected, since the
                          mutant shows at the cluster's own ports.
===========  ===========  =====================================================================

No survivor was proven equivalent. Hub 4, hub 15 and cluster 101, 15 and
104 were not attempted. Their arguments rest on what the neighbouring level
sends (ack lanes, grants), which a proof at one level's free ports cannot
assume, and cluster 101 changes an output of the cluster itself. Top 95 was
not attempted either, because it changes only the SRAM's read pins, which
the checker compares as outputs. Every argument in the table above
therefore still rests on reading.

Survivors at the top
--------------------

The top's whole run draws its own mutants across all levels. Five survived
the run on the testbench of commit de79c02. Three of them led to new checks (commit
0a66645), and two cannot be seen at the ports.

===========  ==============================================  ===============================================
Mutant       Change                                          Check or reason
===========  ==============================================  ===============================================
top 20       Bit 21 of one retire blocker vector stuck at    ``+test=full_queue`` reuses tag 14 behind tag 21
             0, so a younger batch of the same originator    from the same originator. The younger batch must
             can complete first                              not complete first.
top 21       Core 9's queue count in cluster 0 read from     ``+test=full_queue`` now fills core 9's queue,
             core 1's                                        so a 17th post must stall the ingress.
top 94       The multicast read stage cannot load while      ``+test=egress_stall`` holds cluster 0's egress
(control)    the flit stage waits for credits                until a sync waits for credits, with a batch
                                                             behind it. At cluster 1 the batch's first entry
                                                             must follow the sync in the next cycle, since the
                                                             specification loses no cycle between batches.
top 13       Row 15 of cluster 2's merge CAM is never        Row 15 takes only the 16th entry of a batch,
             written                                         which closes the batch. The next entry compared
                                                             starts a new batch with every row invalid, so
                                                             row 15 is never matched while valid.
top 95       Bank 0's SRAM read enable ignores one slot      The mutant only adds reads of bank 0 while a
(control)    bit                                             bank 1 batch is issued, whose entries come from
                                                             bank 1. A new read happens only when the data
                                                             stage moves on in the same cycle, so no bank 0
                                                             entry is lost.
===========  ==============================================  ===============================================

The top's whole run on the testbench of commit 0a66645 caught 29 of 30
mutants in the whole draw and 19 of 20 in the control draw. Mutants 20, 21
and 94 were caught there. Mutants 13 and 95 survived, as argued above.

Figures of the release run
--------------------------

These are the whole sign-off runs in ``make signoff`` on a clean checkout of
commit ed4af0c (record Release 1.0), with the bench that holds the hand-over
checks and every reset test of the specification.

=======  ===================  ===================  ======================================
Level    Whole draw           Control draw         Survivors
=======  ===================  ===================  ======================================
Cluster  27 of 30             17 of 20             1, 15, 19 (all), 101, 104, 112
                                                   (control)
Hub      28 of 30             19 of 20             4, 15 (all), 95 (control)
Top      28 of 30             19 of 20             13, 28 (all), 95 (control)
=======  ===================  ===================  ======================================

Before the hand-over checks the hub caught 26 of 30 in the whole draw, with
hub 16 and 21 surviving. The cluster figures are unchanged, because cluster
1 cannot be caught through the hub. The top's draw set 18 mutants aside by
its own rule and drew others in their place. Top 13 and 95 survive as
argued above.

Top 28 is new. It takes back the reset of the cluster queue's batch-end
flags, which the RTL gained after freeze for the four-state check of the
routed netlist (record RTL freeze). A stream reads only the flags of slots
that were written since the reset, so in two states the bench cannot see
the lost reset. The four-state netlist check of the cluster, which is not
part of the mutation run, fails on exactly this case (record Own checks).
This is argued by reading and by that check's finding, not proven.
