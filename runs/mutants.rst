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

Release 1.4
-----------

Release 1.4's configurations (``signoff/tse_LEVEL_1ghz_lp.toml``) draw their
mutants from the revision's patched copy of the RTL, so their numbers are
not those above. The revision's first bench was the released one with the
mask-hold and quiet-reset patches, and it left three survivors on the new
clock gates and one on a gated station payload. The revision now has a
bench patch of its own (``eco/low_power/bench.patch``), which ``make
low-power-sources`` applies after the RTL patch. It drives and checks only
the top's ports, and it adds to the end of two runs, ``+test=latency`` and
``+test=reset_clk``. The other ten runs print exactly what they printed
before, so the workload's port activity and the figures stay as they were
(``batch_cycles`` 17, ``single_cluster_batch_cycles`` 17,
``ack_to_completion_cycles`` 9).

=============  ===================================================  ==================================
Mutant         Change                                               Result
=============  ===================================================  ==================================
top 16         Bit 29 of ``u_station_up0``'s payload stuck at 1.    Caught by ``+test=latency``
               It is core 4's valid in cluster 0's ack flit, in
               the part that ``u_low_gate`` loads only with
               ``cluster_ack_valid[0]``.
cluster 91     ``!rst_n`` stuck at 0 in ``u_acks.expected_load``,   Caught by ``+test=reset_clk``
               so the gate of the expected-ack table stays closed
               in reset and the table keeps its rows.
cluster 6,     SE of one SRAM's write gate inverted, so the gate    Survives, power only
hub 6          passes every clock edge.
hub 15         ``ack_valid[1]`` stuck at 1 in one term of the       Survives, see below
               retire unit's clear, that of core 16 and tag 10.
=============  ===================================================  ==================================

Stuck lane valid of a station (top 16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cluster sets every lane that it does not forward to 0, tag field
included. With bit 29 stuck, the hub reads an ack of core 4 for tag 0 in
every flit of cluster 0 that lacks lane 4, and clears core 4's bit of tag 0.
The ports show this only when core 4 is the last target of a batch on tag 0
to ack, by more than the time from last ack to completion. No run did that.
The directed runs hold and release acks by cluster, and in the runs with
random ack delays core 4 is seldom the last of up to 64 targets. A probe of
the hub's retire unit in all twelve runs on the RTL (a scratch file, not
part of the bench, which may not reach inside the design) found cluster 0
flits without lane 4 while core 4 owed tag 0 in every run (30 in
``latency``, 3,095 in ``random``), but core 4's own ack never reached the
hub more than 2 cycles after the rest of the batch.

``+test=latency`` now lets each of the 64 cores in turn ack 40 cycles after
the other cores of its cluster, twice in a row. Each batch is alone in the
engine and takes tag 0. It must not complete while the late ack is held,
and must complete within 11 cycles of it. On mutant 16 (sign-off's run of
the mutant, as its ``mutants/runs/16.log`` shows)::

    ERROR [cycle 2587] completion of batch 18 (core 5, key 0, 1 uploads) tag 0 presented before core 4 acked
    ERROR [cycle 2617] latency: core 5's batch completed while core 4 still held its ack

The second time, the late ack of the first is still the last flit in the
payload registers of the station and of the hub's ack port, which load only
with a valid. A valid taken as 1 would replay that flit and clear the late
core's bit of the new batch. Release 1.0's argument for hub 15, that the
ack data is 0 whenever its valid is, therefore no longer holds in the
revision. Its edit hub-15 in ``tests/cases/mutant_patches.py`` (cluster 1's
ack valid taken as 1 for every tag and lane), applied by hand to the
revision's hub, now fails ``+test=latency`` on the simulator, and so does
the same edit for tag 0 and core 16 alone::

    ERROR [cycle 4459] completion of batch 42 (core 17, key 0, 1 uploads) tag 0 presented before core 16 acked

Reset of the ack table (cluster 91)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stale row can reach a port, through ``STRAY_ACKS``. ``rst_n`` drops every
batch, and a cluster forwards a lane only while its bit in the expected-ack
table is set (specification, Data flow, Cluster, Acks). After the quiet
time, with nothing in flight, every ack lane must therefore be dropped and
counted. A stale bit forwards its lane instead, and ``STRAY_ACKS`` reads
low. The forwarded lane changes nothing at the hub, where no batch holds
that tag, and a new sync on the tag sets the bits of its own targets
anyway, so the counter is the only port that shows the mutant. The
release's reset tests could not show it. Every ack owed across a reset
arrives in the quiet time, when every lane is dropped whatever the table
holds, and the only acks for lanes with no batch (the stray sweeps of
``+test=errors``) are never sent after a reset.

``+test=reset_clk`` now ends with a reset of a full table. Every tag is taken
by a batch for all 64 cores with every ack held, eight more batches wait in
the hub for a tag, and ``rst_n`` is held for 80 ns. The 1,536 acks owed go
in the quiet time and must all be dropped. After the quiet time every lane
acks every tag from 0 to 31, and all 2,048 of these acks must be counted.
Traffic then runs to completion. On the RTL the counters read::

    [32752] reset_clk: rst_n asserted with every tag in use, 1536 acks owed and 8 batches waiting
    [33315] reset_clk, acks after the quiet time: counters posts 0 parity 0 duplicates 0 stray 3584 completions 0

On mutant 91::

    ERROR [cycle 33285] reset_clk, acks after the quiet time: STRAY_ACKS (04c) reads 00000800, expected 00000e00

The 1,536 stale bits (24 tags of 16 lanes in each of the four clusters)
forwarded their lanes, and only the 512 acks of tags 24 to 31 were counted.

Survivors
~~~~~~~~~

Cluster 6 and hub 6 invert SE of one SRAM's write gate while the bench
holds ``scan_en`` at 0, so ``wclk`` toggles in every cycle. The macro writes
only on a ``wclk`` edge with ``wen_in`` high, and ``wen_in`` still comes from
the write enable, so every write and read is unchanged and no port can show
the mutant. It adds up to 2.69 mW to that SRAM's clock power at 1 GHz
(1.345 pJ an edge by the SRAM's Liberty, an estimate on the typical-only
view). Only a check at the macro's clock pin can see it, and sign-off's
design check refuses a bench that reaches inside the design. Sign-off's rule
for mutants that change only a RAM's idle pins did not set these two aside.

Hub 15 clears core 16's pending bit of tag 10 whenever the held payload of
cluster 1's ack port carries core 16's ack for tag 10. It shows at the ports
only if the port's last flit carries that ack when a later batch on tag 10
for core 16 is multicast, and core 16 is then the last target to ack, late
enough that the batch completes first. The check above does this for tag 0
alone. The same edit for tag 10 and core 16, applied by hand, passes
``+test=latency``. Every tag of every lane at every port would take 1,536
such sequences of about 80 cycles, which would make ``+test=latency`` some
ten times longer, and they were not added.

The other survivors are those of release 1.0, with the same arguments:
cluster 1, 15 and 19, cluster 103 and 106 (101 and 104 there), hub 4 and 95,
and top 12 (13 there), 28 and 95. Cluster 103 was read again for the held
payloads. The cluster loads ``hub_ack_data`` in every cycle, with 0 in every
lane it does not forward, so a valid stuck at 1 loads zeros into the station
and the hub's port. The others were not read again for the revision.

Scores
~~~~~~

Each level was run with ``signoff run signoff/tse_LEVEL_1ghz_lp.toml --only
lock,design,bench,mutants -j 4`` on the revision's sources of commit 728cdb6
(before), and with the same groups on the sources with the bench patch
(after). The runs after used copies of the three configurations that differ
only in their design file, which names a copy of the patched sources built
by ``make low-power-sources`` into another build folder. Every mutant was
drawn with the same number and change in both runs.

=======  ==========  ==========  ==========  ==========  =================================
Level    Whole,      Whole,      Control,    Control,    Survivors after
         before      after       before      after
=======  ==========  ==========  ==========  ==========  =================================
Cluster  26 of 30    26 of 30    17 of 20    18 of 20    1, 6, 15, 19 (all), 103, 106
                                                         (control)
Hub      27 of 30    27 of 30    19 of 20    19 of 20    4, 6, 15 (all), 95 (control)
Top      27 of 30    28 of 30    19 of 20    19 of 20    12, 28 (all), 95 (control)
=======  ==========  ==========  ==========  ==========  =================================

The bench still passes every run on the RTL, on the simulator
(``make low-power-bench``, 12 passed) and in sign-off's bench group at each
level. ``+test=latency`` runs to cycle 12,175 instead of 1,925, and
``+test=reset_clk`` to 33,725 instead of 32,615. In Verilator the twelve
runs took 3.3 to 5.1 s together at the three levels, against 3.4 to 3.9 s
before, and ``+test=latency`` 0.22 to 0.41 s instead of about 0.07 s. The
bench group took 142 s at the top (131 s before) and 273 to 276 s at the
partitions (225 and 269 s before), most of it in building the bench.

The top's coverage and gate simulation were also run with the patch
(``--only coverage,gatesim`` on the same copy of its configuration and the
revision's netlists). Both passed, with lines and branches at 100% and all
24 gate runs passing, the new parts of ``+test=latency`` and
``+test=reset_clk`` included. The partitions' coverage and gate simulation
and whole sign-off runs of the three levels were not run with the patch.

Releases 1.1.1 and 1.5.1
------------------------

The mended configurations draw from their patched copies, in which only the
hub's multicast and the bench's ``+test=egress_stall`` differ, so the draws
mostly repeat those of releases 1.1 and 1.5 under other numbers. Figures are
those of the record runs (record Releases 1.1.1 and 1.5.1).

==========================  ===========  ===========  ========================================
Configuration               Whole draw   Control      Survivors
==========================  ===========  ===========  ========================================
``tse_hub_flit_mask``       28 of 30     19 of 20     4, 17 (all), 95 (control)
``tse_top_flit_mask``       28 of 30     19 of 20     13, 28 (all), 95 (control)
``tse_hub_row_flit_mask``   27 of 30     19 of 20     4, 6, 17 (all), 95 (control)
``tse_top_row_flit_mask``   28 of 30     19 of 20     12, 28 (all), 95 (control)
==========================  ===========  ===========  ========================================

Hub 4 is release 1.0's hub 4 (pending bits from the sync alone), hub 17
release 1.4's hub 15 (``ack_valid[1]`` stuck in one term of the clear), hub
95 and hub 6 as before, and top 12, 13 and 28 release 1.0's and 1.5's. In
hub 4 the sync still carries the union of the targets actually taken, so the
argument of release 1.0 holds for the mended multicast too.

Top 95 in both lines is new. ``issue_slot_q[3]`` stuck at 0 in bank 0's read
enable makes bank 0 read at every read of a bank-1 batch. The issue stage
reads only while the data stage can advance, so the word that bank 0's
spurious read replaces is never the one that the data stage still holds,
and bank 0 is read again before its next entry is used. The change shows
only in the SRAM's power. This is argued by reading, not proven, and no test
was added for it.

Releases 1.1.2 and 1.5.2
------------------------

The configurations of releases 1.1.2 and 1.5.2 draw from their bank-wait
copies, in which the hub's upload arbiter and the bench's
``+test=single_cluster`` differ from releases 1.1.1 and 1.5.1. Figures are
those of the record runs (record Releases 1.1.2 and 1.5.2).

==========================  ===========  ===========  ========================================
Configuration               Whole draw   Control      Survivors
==========================  ===========  ===========  ========================================
``tse_hub_bank_wait``       28 of 30     19 of 20     4, 17 (all), 95 (control)
``tse_top_bank_wait``       28 of 30     19 of 20     13, 28 (all), 95 (control)
``tse_hub_row_bank_wait``   27 of 30     19 of 20     4, 6, 17 (all), 95 (control)
``tse_top_row_bank_wait``   28 of 30     19 of 20     12, 28 (all), 95 (control)
==========================  ===========  ===========  ========================================

The survivors are those of releases 1.1.1 and 1.5.1 under the same numbers,
and the arguments above hold for them. No mutant of these draws changed the
lines the mend adds (``grant_kept_q`` and the hand-over's hold on
``round_robin_q``). By reading: the bench's plays fail if the count starts
again on a re-take (the released behaviour), but they pass with the
round-robin moved by a hand-over's grants, as the first version of the mend
showed. Only the formal check of the bound (record Releases 1.1.2 and 1.5.2,
The mend) sees that part.
