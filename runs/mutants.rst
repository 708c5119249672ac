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

The top's whole run draws its own mutants across all levels. Five
survived: 13 (a merge row of cluster 2 never written), 20 (one bit of the
retire unit's blocker vector stuck at 0), 21 (a queue count of cluster 0
read for another core), 94 and 95 (control: the multicast's data ready and
one SRAM read enable). They have not been worked through yet.
