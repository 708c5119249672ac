Mutant survivors
================

The sign-off's mutation check draws 30 mutants of a level's RTL ("all") and
20 of its control logic ("control") and runs the testbench against each.
It passes at every level. Each mutant that survived the partitions' whole
runs on the layouts of commit 6ad7839 was worked through by hand. Two of them led to new
checks in the testbench. The others change nothing that the top's ports can
show, for the reasons below, and stand as known limits of the bench.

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
hub 16,       A port's run count or waiting state is read for the wrong cluster,
hub 21        which only changes when a bank is handed over. Uploads stay faster
              than the multicast with two banks (the pair runs still measure 17
              cycles a batch), and the specification bounds no single port's
              share of the banks.
hub 95        Grant loses its priority over release for one slot in the same
              cycle, but a slot is granted only while free and released only
              while in use, so the two never meet.
cluster 1,    A core's closed count is read for another core, or the pick's
cluster 15,   started flag is inverted. They differ only when a core's single
cluster 104   closed batch has just started and no other batch is closed, and a
              second start would then need a grant that cannot exist, since
              grants held and in flight never exceed the closed batches not yet
              started. Where cluster 1 differs in timing only, it delays the
              next stream by one cycle, which no specified rate can see.
cluster 19,   A counter skips its reset or steps once on the first reset edge.
cluster 112   In reset the value drains or is cleared within about 10 cycles,
              and the minimum reset is 80 ns, about 68 cycles.
============  =======================================================================

These arguments were made by reading the RTL and the bench, not by a proof.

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
