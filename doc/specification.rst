=========================
Duiker-TSE specification
=========================

Duiker-TSE is the TLB shootdown engine of a 64-core compute die. Cores post
page invalidations to it. It groups them into batches, multicasts every batch
to the cores it targets, collects one acknowledgement per targeted core, and
returns one completion per batch to the core that posted it. Completions reach
each posting core in the order it posted its batches.

The engine is built in ASAP7 at 850 MHz (clock period 1.176 ns), and in a
1.0 GHz grade (1.000 ns, see 1.0 GHz grade), as three levels:

=========  ===============  ==================================  =================  =====  ======
Level      Module           Instances                           Planned cells      SRAMs  Layers
=========  ===============  ==================================  =================  =====  ======
Top        ``tse_top``      one                                 11,000 of its own  none   M1-M7
Cluster    ``tse_cluster``  ``u_cluster0`` to ``u_cluster3``    21,000 each        two    M1-M5
Hub        ``tse_hub``      ``u_hub``                           20,000             two    M1-M5
=========  ===============  ==================================  =================  =====  ======

Each cluster serves 16 cores and meets its mesh stop over three valid/ready
links (ingress, egress and acks). The hub buffers the batches, runs the
multicast and retires batches. The top holds the APB registers, the reset
synchronizers, the clock-domain crossings and one pipeline station in each
direction on every hub-cluster link. Every SRAM is a ``fakeregfile_128x64``
(128 words of 64 bits, one read and one write port) behind the wrapper
``tse_sram_128x64``. Its Liberty view is typical-only, so every timing and
power figure that rests on it is an estimate.

The sizing parameter ``BATCHES_IN_FLIGHT`` (number of batch tags) was planned
at 16 and may be set from 8 to 24. Trial synthesis set it to 24, the value
that comes nearest the planned cell count. Tags are 5 bits wide.
All constants, field positions and defaults are in ``rtl/tse_pkg.sv``. The
ports, flit fields, registers and every collision rule are specified in the
Duiker-TSE interface specification, which you need to verify the design.

Normal operation
================

A core posts entries one at a time on its cluster's ingress link. An entry is
64 bits: a 40-bit page number, a 16-bit ASID, a size code and a scope code.
The last entry of a batch carries ``last``. The cluster writes each entry into
the posting core's queue. Once the batch is closed, the cluster asks the hub
for an upload slot and streams the batch to it, dropping entries that repeat
an earlier entry of the same batch.

The hub keeps uploaded batches in arrival order. It takes the oldest one,
gives it a free tag, and sends its entries one per cycle to all four clusters
at once. Each cluster receives its own 16-bit slice of the entry's target set
as the flit mask. A sync flit follows the last entry. Its mask on each cluster
is that cluster's slice of the union of all the batch's targets, so every
targeted core receives exactly one sync per batch.

Each targeted core invalidates the entries it received and then acks the sync
with the batch tag. The cluster forwards the ack to the hub, which clears the
core's bit in the tag's pending vector. When the vector is empty, the hub
sends the completion in the completion field of the next flit to the
originator's cluster and frees the tag. The completion carries the originating
core's local number and the tag.

Sustained, the engine retires one 16-entry batch every 17 cycles. The next
batch is multicast while the acks of earlier batches are still outstanding.

Data flow
=========

Cluster
-------

**Ingress.** The ingress flit is registered at the port. Its parity is checked
byte by byte. A post with a parity error is kept, its entry is replaced by
``FLUSH_ALL_ENTRY`` (every page of every ASID on all 64 cores), and it is
counted. Over-invalidation is always safe, so an error never loses an
invalidation. Behind the port register sits a two-entry skid buffer.
``ingress_ready`` is a flop that is 1 only while that buffer is empty, the
cluster is out of reset and ingress is enabled. It never depends on the
offered flit, because that path has too little time (see review finding R2 in
the Duiker-TSE design review).

**Queues.** Core k owns 16 slots in SRAM bank k[3], at word {k[2:0], slot}.
A last flag per slot (256 flops) marks batch ends. A batch closes when an
entry with ``last`` is written or when its 16th entry is written, so a full
queue holds only closed batches. A post for a full queue waits at the head of
the skid buffer and stalls the whole cluster ingress until the queue drains.

**Drain, merge and upload.** Each closed batch produces one
``hub_upload_request`` pulse. Each ``hub_upload_grant`` pulse allows one
stream, and the cluster keeps at most two unused grants. With a grant and a
closed batch, the drain picks a core with a closed batch round-robin and reads
one entry a cycle. A 16-entry merge CAM (exact match on all 64 bits, cleared at
each batch start, bypassed for the entry written one cycle earlier) drops an
entry that repeats one already uploaded in the batch. The entry that closes
the batch is never dropped, because it carries ``last`` and ends the stream.

A stream starts as soon as the cluster holds an unused grant, has a closed
batch and has no stream running. The batch must have closed at least two
cycles earlier, because the drain picks its core one cycle ahead. From an idle
drain, the first entry is on ``hub_upload_valid`` in the sixth cycle after the
cycle in which ``hub_upload_grant`` was 1. When a grant is held and another
batch has closed before the cycle in which a stream reads its last entry, the
next stream follows with no lost cycle, so its first entry is read in the
cycle after the last entry of the previous one, and it reaches
``hub_upload_valid`` in the cycle after that entry's flit unless the merge
drops it. This holds whatever the length of the previous stream and whichever
core the next batch belongs to.

**Egress.** Every hub flit is registered at ``hub_mcast_*``. A sync flit sets
its mask bits in the expected-ack table at that register, before any core can
see it. A flit with mask 0 and no completion is dropped there. Others enter a
10-deep egress FIFO, whose head is the egress port register and which is
bypassed when empty. One ``hub_mcast_credit`` pulse returns for every flit
that the mesh takes or that is dropped.

**Acks.** The ack flit is registered at the port. A lane is forwarded to the
hub only if its bit in the expected-ack table (``BATCHES_IN_FLIGHT`` rows of 16
bits) is set. Forwarding clears the bit. Every other lane is dropped and
counted as a stray ack, including every lane during the quiet time after
``rst_n`` and every lane whose tag is ``BATCHES_IN_FLIGHT`` or above.

Hub
---

**Upload ports.** The hub counts request pulses per port. A round-robin
arbiter grants a batch slot against a counted request, at most two grants
unconsumed per port (the current stream and one ahead), so one cluster alone
can stream a batch every 17 cycles. The 16 batch slots sit eight in each SRAM
bank, slot s of bank b at words {s[2:0], entry}. A bank belongs to one port
at a time, so two streams (one per bank) can run at once.

**Bank hand-over.** A port takes a bank with its first grant and keeps it
while it holds grants, so all its streams in that time go to that bank. It
gives the bank up when the last stream it holds a grant for ends at the hub.
The arbiter chooses at most once every other cycle, and it goes round-robin
over the candidate ports, starting with the port after the one it granted
last outside a hand-over. A port is a candidate when it has a request not yet
granted and holds fewer than two grants, and

* if it owns a bank, that bank has a free slot, or
* if it owns no bank, a bank is open, that is, owned by no port and with a
  free slot. A port that takes a bank gets bank 0 if that one is open.

A port waits for a bank when it has a request not yet granted and owns no
bank, and a hand-over lasts while a port waits and no bank is open. During a
hand-over an owner stays a candidate only until it has had four grants
(``RUN_LIMIT``) since it took its bank, and a grant leaves the round-robin
where it was. An owner chosen in the cycle its last stream ends keeps its
bank, and that grant counts toward its four. Its bank opens once its streams
have ended, and the round-robin then decides between the waiting ports, the
former owner among them. While no port waits, an owner is not limited, so
two clusters that each own a bank are never slowed by a hand-over.

A port that waits for a bank is granted after at most 15 grants to other
ports, the largest number the arbiter allows. While it waits, a grant made while a bank is open
brings the round-robin at least one port nearer to it, since it is then a
candidate itself, and a grant during a hand-over leaves the round-robin
where it is and goes to an owner within its run. It therefore sees at most:

* 1 grant already chosen when it begins to wait;
* 4 for each port ahead of it in the round-robin: the grant with which that
  port passes it, maybe taking a bank, and ``RUN_LIMIT`` - 1 = 3 more in that
  bank during hand-overs;
* what the runs of the banks' owners leave of ``RUN_LIMIT``, at most 3 a
  bank.

The round-robin stands after the port last granted outside a hand-over. If
that is another port, at most two are ahead: 1 + 2 x 4 + 2 x 3 = 15. If it is
the waiting port itself, no bank has been taken since, so its former bank
has no other owner, one run counts, and a grant already chosen is one of
that run's: 3 x 4 + 3 = 15.

The two grants a port may hold and the 16 slots add no grant to this: a port
that holds two grants, or whose bank has no free slot, is no candidate, and
a bank without a free slot is not open. They lengthen the wait in cycles,
which also depends on how soon the streams end and the multicast frees
slots. Releases 1.0 to 1.5.1 differ (release notes, Known defects).

**Multicast.** Fully uploaded batches wait in arrival order (the cycle the last
flit arrived, ties to the lower cluster number). While ``config_quiet`` is 0,
the multicast takes the oldest waiting batch and allocates the lowest free
tag. It stalls while every tag is in use. It takes the next batch and the
lowest free tag as it issues the previous batch's sync, while that batch's
last entry and sync may still wait for credits, so a tag freed during a
credit wait goes to a later batch. It sends one entry per cycle and then the
sync, and the first entry of the next batch may follow in the cycle after the
sync, so no cycle is lost between batches. The target set of an entry is all
64 cores for scope 0, the originator's 16 cores for scope 1, the domain mask
for scopes 2 to 5 and all 64 cores for any other code. The flit stage keeps
the entry's scope and computes the set from the masks in force in the cycle
the outputs take the flit, so an entry that waits for a credit goes out
under a mask that lands during the wait. The set is ORed into the tag's
pending vector and into the batch's union, which the sync carries. Releases
before 1.1.1 and 1.5.1 take the set when the entry loads the flit stage and
keep it through a credit wait. An entry or sync flit needs a credit on all four outputs. A completion
alone needs one credit on its own output. A completion and an entry or sync in
the same cycle share one flit and one credit.

**Retire.** Each tag holds a 64-bit pending vector, the 6-bit originator, a
sync-sent bit and its age. In one cycle the retire unit clears the bits of the
four ack ports, tests every vector for zero after that clear, and marks a batch
eligible when it is done (sync sent and vector zero), no older batch from the
same originator is in flight and the originator's output holds a credit. The
oldest eligible batch completes, and its tag is free from the next cycle on. A
batch with an empty target set completes once its sync is sent. At most one
batch completes per cycle. The retire unit is the hardest path in the design.
It may use LVT and SLVT cells within the SLVT share. If it still misses, the
zero test moves one cycle later only with a written reason, which makes ack to
completion 10 cycles.

Top
---

The top holds the reset synchronizers, the APB registers in the pclk domain,
the configuration shadow and event counters in the clk domain, and one toggle
handshake between them. An update copies CONTROL and the four domain masks
into the shadow and returns a snapshot of the five counters in the same round
trip. The top also places one register in each direction on every hub-cluster
link signal, so every signal of a link is delayed by exactly one cycle.
``config_*`` and ``event_*`` are not staged.

Budgets
=======

Throughput and tags
-------------------

A 16-entry batch occupies every multicast output for 17 cycles (16 entries and
the sync). Completions ride in their own field and cost no cycle. A tag is held
for the 17 sending cycles, then the round trip R from the sync to the last
ack at the hub, then 5 cycles until it is free again. With N tags the hub keeps
issuing at full rate while a tag comes back before N batches have been sent::

    17 + R + 5 <= 17 N,   so   R <= 17 N - 22

This is 250 cycles at the planned N = 16 and 386 cycles at N = 24, the value
in use.

Two uploads can run at once and a port holds one grant ahead, so the uploads
keep ahead of the multicast. Slower acks lower the rate but never stop the
engine.

Credit loop and egress FIFO
---------------------------

The credit is taken when the hub's output register is loaded and comes back
when the mesh takes the flit from the cluster's egress port register, which is
the head of the FIFO. The loop is 8 cycles:

=====  ==================================================
Edge   Register
=====  ==================================================
1      hub output register (credit taken)
2      top station toward the cluster
3      cluster multicast input register
4      cluster egress port register
5      transfer to the mesh (credit pulse set)
6      top station toward the hub
7      hub credit port register
8      credit counter (credit usable again)
=====  ==================================================

One flit a cycle therefore needs 8 credits. The FIFO is 10 deep and starts
with 10 credits, which leaves 2 flits of slack for the mesh's ready stalls.
With ``egress_ready`` otherwise at 1, a ready stall of 2 cycles costs the
multicast nothing, one of 3 cycles costs it one cycle and one of 4 cycles two.
The credit returns when the mesh takes the flit, so a stalled port holds at
most 10 flits, its port register included.

Ack to completion
-----------------

Counted from the edge that takes the last ack at a cluster port to the edge
that presents the completion at the originator's egress port, without
contention:

=====  ===================================================
Edge   Register
=====  ===================================================
1      cluster ack input register
2      expected-ack check, cluster ack output register
3      top station toward the hub
4      hub ack port register
5      retire (clear, zero test, eligibility, pick)
6      hub output register
7      top station toward the cluster
8      cluster multicast input register
9      cluster egress output (FIFO bypassed)
=====  ===================================================

This gives 9 cycles against the limit of 11. One more station in each
direction would reach 11 exactly, and moving the zero test one cycle later
would give 10.

Partition ports
---------------

Every partition port except the clock and scan ports is a flop within 10 um of
its pin. A few inputs also feed logic ahead of their first register:
``egress_ready`` drives the egress pop and the credit return, because a
registered ready could not sustain one flit a cycle, and valid and count inputs
act as load enables of their own data registers. Their paths stay within the
part of the period that the budget leaves inside the partition. A partition is
budgeted once for all its sites. Port budgets count from the mean clock arrival
at the port registers, not from the clock pin, so the insertion delay of the
H-tree and of the partition's own tree never eats into them.

Input budgets have a minimum delay of 0, so a port register clocked at the mean
arrival would miss hold by the OCV derate of its clock path, the hold
uncertainty and its own hold time, and the port regions leave no room for hold
buffers. The registers that take an input in are therefore clocked early by
planned skew of the partition's tree, 30 ps in the cluster and 50 ps in the
hub, within the port skew limit of 5% of the period (58.8 ps). The cluster's
lead was 40 ps until the flat skew check showed its port flops to be the
die's earliest registers.

==================================  ===========================================
Port group                          Budget outside the partition
==================================  ===========================================
Hub-cluster links, both directions  60% of the period, 706 ps
Cluster ingress data and valid      500 ps in, plus the top's port buffer
Cluster ack data and valid          470 ps in, plus the top's port buffer
Cluster egress data and valid       590 ps out, plus the top's port buffer
``ingress_ready``, ``ack_ready``    590 ps out (the mesh stop's input budget),
                                    plus the top's port buffer
``egress_ready``                    500 ps in (the mesh stop's output budget),
                                    plus the top's port buffer
APB (top, pclk)                     4.5 ns each way
==================================  ===========================================

On a link port, 60% outside leaves 470 ps inside for the clock-to-output or
input wire and setup, less the 35 ps setup uncertainty. On the egress data,
1,176 - 590 - 35 = 551 ps remain from the mean register clock for
clock-to-output, the cluster's output buffer and the top's port buffer. The
top's port buffer and wire are taken as 55 ps in the cluster's constraints
(an RVT BUFx2 at SS with its wire, derated), so a cluster sees 555 ps on
``ingress`` and ``egress_ready``, 525 ps on ``ack`` and 645 ps on its
outputs to the mesh. The top itself holds the mesh stop's budgets at its
own ports.

Clock insertion and balancing
-----------------------------

Insertion delay is limited to 590 ps. It is planned as 250 ps of H-tree and
250 ps inside a partition, which leaves 90 ps. The taps may differ by at most
20 ps, and the skew limit is 100 ps.

The top's own register groups (stations, APB block, counters) get local trees
padded to the partitions' internal insertion, about 250 ps. A station's plain
local tree is about 70 ps, so with equal taps alone a station would be clocked
about 180 ps before the partition port register it drives. That would break
the skew limit and cost thousands of hold buffers on the station-to-port bits.
Hold between a station and a port register is closed under 5% OCV on the
uncommon part of the clock path.

IR drop
-------

Static IR drop is at most 3% per rail across both levels, because their drops
add. It is split as 1.5% inside each partition and 1.5% in the top. Each SRAM
is taken as 4 mW.

1.0 GHz grade
=============

Release 1.2 adds a second implementation of release 1.1, the 1.0 GHz grade,
in which ``clk`` runs at 1.000 ns in func mode. It is built from release
1.1's RTL (with MASK_HOLD) and verified with release 1.1's testbench, and
neither changes for it. Every level keeps release 1.1's outline, pins and die
slot, so the die takes either grade without a change to its floorplan. Only
the implementation differs: synthesis and layout settings, the
threshold-voltage mix, sizing, clock trees and repair. Release 1.1 at 850 MHz
keeps building and signing off as before.

=======  =================================  ============================
Level    Sign-off configuration             Build folder
=======  =================================  ============================
Cluster  ``signoff/tse_cluster_1ghz.toml``  ``build/tse_cluster_1ghz/``
Hub      ``signoff/tse_hub_1ghz.toml``      ``build/tse_hub_1ghz/``
Top      ``signoff/tse_top_1ghz.toml``      ``build/tse_top_1ghz/``
=======  =================================  ============================

Each configuration includes the grade's own locked limits for its level,
which hold the func clock at 1.000 ns and, in the partitions, each SRAM at
4.71 mW. The constraints read the func period from the environment variable
``TSE_GRADE``, which is unset or ``850mhz`` for 1.176 ns and ``1ghz`` for
1.000 ns, and no budget or exception changes with it. ``pclk`` stays at
10 ns, and shift mode runs both clocks at 10 ns. The grade's stage settings,
applied over release 1.1's, are in ``flow/tse_LEVEL/grade_1ghz.tcl``. You
build and sign off every level of the grade with ``make signoff-1ghz`` and
write its hand-off set with ``make handoff-1ghz``.

Budgets of the grade
--------------------

A budget that is a time set outside the engine keeps its value, and only
those given as a share of the period follow the clock. The mesh stop's
budgets are the times of its own flop, logic and wire, which do not shrink
with the engine's period, so they stay as in Partition ports.

=======================================  =====================  =====================  ==================================
Item                                     850 MHz                1.0 GHz                Rule
=======================================  =====================  =====================  ==================================
``clk`` period, func                     1.176 ns               1.000 ns               the grade's clock
Clock uncertainty, setup and hold        35 and 10 ps           35 and 10 ps           absolute
Mesh ingress and ``egress_ready`` in     500 ps                 500 ps                 the mesh stop's time
Mesh acks in                             470 ps                 470 ps                 the mesh stop's time
Mesh egress, ingress and ack ready out   590 ps                 590 ps                 the mesh stop's time
APB each way, ``pclk`` at 100 MHz        4.5 ns                 4.5 ns                 ``pclk`` unchanged
Scan shift period, ``clk`` and ``pclk``  10 ns                  10 ns                  absolute
Top's scan ports on ``clk``, func        235.2 ps               200 ps                 20% of the period
Top's scan chain 23, on ``pclk``         2 ns                   2 ns                   20% of the ``pclk`` period
Bound between ``clk`` and ``pclk``       1,176 ps               1,176 ps               a fixed time, see below
Bound on the reset inputs                1,000 ps               1,000 ps               a fixed time
Partition ports                          see Partition ports    see the next section   60% of the period, or the mesh
                                                                                       stop's time plus the port buffer
Port registers from the mean arrival     58.8 ps                50.0 ps                5% of the period
Taps, insertion, skew, clock slew (TT)   20, 590, 100, 60 ps    20, 590, 100, 60 ps    absolute
SRAM power, for IR drop                  4 mW                   4.71 mW                dynamic power follows the clock
Static IR drop per level                 1.5%                   1.5%                   3% shared by two levels
Routed utilization, within one point     54% cluster, 52% hub   54% cluster, 52% hub   the outlines are fixed
SLVT share of cells, at most             32%                    32%                    absolute
Hold buffers' share of area, at most     8%                     8%                     absolute
Batch rate                               17 cycles              17 cycles              the same RTL
Ack to completion, at most               11 cycles              11 cycles              the same RTL
=======================================  =====================  =====================  ==================================

The bound between the clocks stays at 1,176 ps although it is now longer than
the ``clk`` period. The shadow loads a configuration word only in the cycle
after the request toggle has passed both synchronizer flops, which is at
least two ``clk`` periods (2,000 ps) after the toggle and its words leave
the ``pclk`` registers, and the counter snapshot waits for the acknowledgement
on ``pclk`` in the same way.

The quiet time after ``rst_n`` and the longest sync-to-last-ack round trip
at full rate (see Throughput and tags) are counted in ``clk`` cycles, so in
time both are 15% shorter in the grade. The Duiker-TSE interface
specification gives them in nanoseconds for each grade, in section Quiet time
and ack delay.

Partition ports at 1.000 ns
---------------------------

The rule of Partition ports is applied again at 1.000 ns. The hub budgets
every port, and the cluster its hub links, configuration, event, reset and
scan ports, at 60% of the period outside. The cluster's mesh ports take the
mesh stop's budget plus 55 ps for the top's port buffer. What is left inside
the partition is the period less the outside budget and the 35 ps setup
uncertainty.

==========================================  ===============  =========  =========  =========  =========
Ports                                       Outside rule     Outside,   Outside,   Inside,    Inside,
                                                             850 MHz    1.0 GHz    850 MHz    1.0 GHz
==========================================  ===============  =========  =========  =========  =========
Ports at 60%, func                          60% of the       705.6 ps   600 ps     435.4 ps   365 ps
                                            period
Cluster ingress, ``egress_ready``           500 + 55 ps in   555 ps     555 ps     586 ps     410 ps
Cluster acks                                470 + 55 ps in   525 ps     525 ps     616 ps     440 ps
Cluster egress, ingress and ack ready       590 + 55 ps out  645 ps     645 ps     496 ps     320 ps
==========================================  ===============  =========  =========  =========  =========

In shift mode these ports keep 60% of 10 ns (6 ns) outside. At the top, the
egress data leave 1,000 - 590 - 35 = 375 ps from the mean register clock for
clock-to-output, the cluster's output buffer and the top's port buffer,
where 850 MHz left 551 ps.

Because the mesh budgets are fixed, the cluster's mesh ports lose the whole
176 ps of the shorter period, while the ports at 60% lose 70.4 ps. The
``egress_ready`` cone, which drives the egress pop and the credit return
ahead of its register, is therefore the hardest path of the grade to close.

Port registers in the grade
---------------------------

Sign-off holds every port register within 5% of the period of the mean clock
arrival, which is 50.0 ps in the grade. The registers that take an input in
are clocked early by planned skew of the partition's tree (see Partition
ports), and that lead must stay below the window with margin for the spread
of the tree.

=========  ===============  ======================
Partition  Input-port lead  Margin below 50.0 ps
=========  ===============  ======================
Cluster    30 ps            20 ps
Hub        40 ps            10 ps
=========  ===============  ======================

At 850 MHz the hub's input-port flops lead by 50 ps, which came out as
47.4 ps of port register skew on the routed hub (Hub clock tree and routing,
section Figures). In a 50.0 ps window that would leave 2.6 ps, so the grade
lowers the hub's lead by 10 ps. Hold at the hub's ports, which the lead no
longer covers alone, is closed by hold repair with delay cells, and the port
regions of the grade's layouts must leave room for them. Faster cells also
lower hold margin at FF, so port skew and port hold are measured at SS and
FF on the first routed layout of each partition.

Threshold voltages
------------------

ASAP7's LVT and SLVT cells have the RVT footprints, so a threshold swap costs
no area, and the grade takes its speed from swaps before sizing. The three
thresholds are used in order of leakage.

=============================  ==========================================================
Cells                          Threshold
=============================  ==========================================================
Logic where slack allows       RVT, which synthesis maps first
Registers                      LVT, as in release 1.1
Critical cones                 LVT, by synthesis at 1.000 ns and by the repair of each stage
Ends that LVT cannot close     SLVT, only in a second repair pass of the stage that fails
Clock trees                    the buffers of release 1.1 (LVT, and SLVT in the hub)
=============================  ==========================================================

Synthesis reads only the RVT and LVT libraries. Every repair step of the
layout works with SLVT barred, and a stage frees SLVT for a second pass only
if setup still fails after the first. The SLVT share must stay within 32% of
the cells at every level. The shares and the leakage against release 1.1 are
given in the release record.

Spare cells
===========

Release 1.3 gives the 1.0 GHz grade a base with spare cells at every level,
so that a later change can be made in metal alone, without new base masks.
The spare base is built with the grade's flow and settings plus a spare stage,
and its levels keep the grade's outlines, pins, clocks and modes.

=======  =======================================  ==================================
Level    Sign-off configuration                   Build folder
=======  =======================================  ==================================
Cluster  ``signoff/tse_cluster_1ghz_spare.toml``  ``build/tse_cluster_1ghz_spare/``
Hub      ``signoff/tse_hub_1ghz_spare.toml``      ``build/tse_hub_1ghz_spare/``
Top      ``signoff/tse_top_1ghz_spare.toml``      ``build/tse_top_1ghz_spare/``
=======  =======================================  ==================================

Each configuration includes the grade's locked limits of its level. You build
and sign off the spare base with ``make signoff-1ghz-spare``.

Spare group
-----------

A group holds 12 RVT cells. Every input is tied to the group's own tie cell,
and every output is left open.

=================  =====  ==========================================
Cell               Count  Instance names
=================  =====  ==========================================
``INVx2``          2      ``spare_gN_inv0``, ``spare_gN_inv1``
``BUFx2``          1      ``spare_gN_buf``
``NAND2x1``        2      ``spare_gN_nand0``, ``spare_gN_nand1``
``NOR2x1``         2      ``spare_gN_nor0``, ``spare_gN_nor1``
``AOI22x1``        1      ``spare_gN_aoi22``
``OAI22x1``        1      ``spare_gN_oai22``
``AND2x2``         1      ``spare_gN_and2``
``DFFHQNx1``       1      ``spare_gN_dff``
``TIELOx1``        1      ``spare_gN_tie``, driving ``spare_gN_tie_lo``
=================  =====  ==========================================

The flop's clock and data are tied low as well, so it is no sink of any clock
tree and lies on no scan chain. Scripts find spares by the ``spare_`` prefix,
and the rest of the name gives the group and the kind of cell.

Counts and placement
--------------------

=======  ======  ===========  ====================================================
Level    Groups  With a flop  Where
=======  ======  ===========  ====================================================
Cluster  10      10           the densest logic and registers of each copy
Hub      8       2            the densest logic and registers off the retire cone
Top      8       8            3 within 20 um of the APB block in the west
                              section, 5 along the station strips
=======  ======  ===========  ====================================================

The spare stage runs after global placement and legalization. It scores bins
of the core (6 um in the partitions, 5 um at the top) by the area of placed
cells and the number of registers in them, and takes the densest bins that
lie at least a set distance apart (12 um in the cluster, 10 um in the hub,
40 um along the top's strips). Each group is then put on the free sites
nearest its bin's centre, so that no placed cell moves, and is legalized
with the rest.

No group may touch the keep-out, the channels between partitions, the port
register regions, the SRAM and partition halos (2 um), or a band of 8 um
along each core edge that holds signal pins, where the port buffers sit. At
the top, groups go only into the middle band, which also keeps them out of
the channels and the rows of the mesh port buffers. In the hub, the retire
cone is taken as the cells within six levels of the retire registers whose
setup slack at placement is under 150 ps, and no group goes into a bin where
they are more than a tenth of the cells.

Protection
----------

Spare gates are set dont_touch, so that no repair step sizes, moves or
removes them. Spare flops stay free, because the clock tree builder stops at
a dont_touch flop. Each stage counts every ``spare_`` instance against the
settings and stops on a difference, and the floorplan check of a placed
level checks every group's cells, ties and place.

The own checks that see every flop (scan chains and scan shift, the four-state
reset check and the unconstrained-endpoint checks of the flow and hand-off)
list each spare flop by its prefix with the reason, and fail if a spare
flop's clock or data is not tied low or its output drives anything.

Cost
----

A group takes 1.25 um2 with its tie cell, and 0.96 um2 in the hub's groups
without a flop. The spare cells add 0.22 points of utilization to the cluster
and 0.11 to the hub. Routed utilization must stay within 53.0 to 55.0% in the
cluster and 51.0 to 53.0% in the hub. Because hold repair has moved the hub
by up to 0.3 points between runs, the spare stage stops the hub at placement
if its projected routed utilization passes 52.85%. The projection adds
release 1.2's growth from placement to routing (3.36 points) to the placed
figure.

The hub has the least room, so its repair after the clock tree leaves out
setup from ``scan_en``. The flow times ``scan_en`` at the func period, so that
hold repair sees the shift paths. Sign-off holds ``scan_en`` at 0 in func
mode and times it in shift mode at 10 ns from its input delay (60% of the
period outside a partition, 20% outside the top), where these paths have
nanoseconds of slack. Sign-off of releases 1.0 to 1.5 held ``scan_en`` at 1
in shift mode, so it timed these paths in no mode. In a
spare hub built without this, setup repair spent up to 720 buffers on them
and the hub came out at 53.06% (Spare base of the 1.0 GHz grade, the run
record). The figures of the spare base against release 1.2's grade are given
in the release record.

Power
=====

Release 1.4 is the low-power revision of the 1.0 GHz grade. It is the spare
base built again from an RTL in which every SRAM port and the register banks
that are loaded seldom have clock gates, at the grade's clock and budgets and
with the spare base's outlines, pins and spare cells. The mask hold and the
quiet-time reset value of 602 are in its RTL from synthesis on, so it needs
no metal ECO for them. Nothing at the ports changes. ``scan_en``, which the
new gates take, is already a port of every level.

=======  ====================================  ===============================
Level    Sign-off configuration                Build folder
=======  ====================================  ===============================
Cluster  ``signoff/tse_cluster_1ghz_lp.toml``  ``build/tse_cluster_1ghz_lp/``
Hub      ``signoff/tse_hub_1ghz_lp.toml``      ``build/tse_hub_1ghz_lp/``
Top      ``signoff/tse_top_1ghz_lp.toml``      ``build/tse_top_1ghz_lp/``
=======  ====================================  ===============================

The revision's RTL and bench are copies of the released ones with the
mask-hold, quiet-reset and low-power patches applied in that order
(``eco/low_power``), and ``rtl/`` stays as released. Each configuration
includes the revision's own locked limits, which are the grade's with the
power check's mode (func) and workload fixed and two power goals (see
Ceilings below). The flow reads ``flow/tse_LEVEL/lp_1ghz.tcl``
after the grade's and the spare base's settings. You build and sign off
every level with ``make signoff-1ghz-lp``.

Where the power goes
--------------------

Sign-off's power check on the spare base, at TT in mode func with the
activity of the workload run (``+test=workload +period_ns=1.0``), gives the
figures below (Power of the spare base, the run record). Logic power is
``power_mw`` less ``macro_power_mw``. The top's macro power is its
partitions' sign-off power. Every macro and total figure rests on the
SRAM's typical-only Liberty and is an estimate.

=======================================  =========  =========  ===============
Spare base, sign-off                     Cluster    Hub        Top
=======================================  =========  =========  ===============
Power (``power_mw``)                     25.02 mW   26.16 mW   129.46 mW, die
Macros (``macro_power_mw``)              20.45 mW   20.45 mW   126.25 mW
of which the fixed 4.71 mW an SRAM       9.42 mW    9.42 mW
of which the SRAM's Liberty              11.03 mW   11.03 mW
Logic                                    4.57 mW    5.71 mW    3.22 mW
Clock                                    1.24 mW    1.83 mW    0.93 mW
Sequential                               2.64 mW    3.16 mW    1.78 mW
Combinational                            0.69 mW    0.72 mW    0.51 mW
SRAM enables high (``ren_in``,           9.4%       37.5%
``wen_in``), share of cycles
=======================================  =========  =========  ===============

The SRAM's Liberty charges 1.345 pJ on every edge of ``rclk`` and of
``wclk``, whether or not the port is enabled. The spare base's wrapper ties
both pins to ``clk``, so each SRAM draws 5.38 mW of clock power at 1 GHz,
while a cluster SRAM is enabled in about one cycle in eleven and a hub SRAM
in three cycles in eight. This is the largest part of the die's power that
the design controls. The fixed 4.71 mW of each SRAM is added by sign-off,
and no change of the design moves it.

Of the logic power, the clock trees and the register clock pins take 67% in
the cluster, 74% in the hub and 71% at the top. Leakage is 1.33 mW of the
die, so a threshold swap cannot give a cut of 10%. The utilization targets
also hold cell area nearly where it is, and the saving must therefore come
from clock capacitance that switches less often.

SRAM port gates
---------------

Behind the wrapper ``tse_sram_128x64``, ``u_read_gate`` drives ``rclk`` with
the read enable and ``u_write_gate`` drives ``wclk`` with the write enable.
Both are ``ICGx5`` cells with SE on ``scan_en``. The macro acts on an edge
only while its port is enabled, so the gated port behaves as before. The
wrapper gains a ``scan_en`` input, which the cluster queue and the hub pass
down.

Each SRAM clock pin takes 25 fF, as much as about fifty flop clock pins. An
``ICGx1`` would drive it with about 224 ps of slew at TT against the 60 ps
limit, and an ``ICGx5`` gives about 54 ps into 27 fF.

Register bank gates
-------------------

The banks that sign-off's power table shows clocked in every cycle and
loaded seldom take a ``tse_clock_gate`` (``ICGx1``, SE on ``scan_en``) with
the bank's own load as enable. A bank that the synchronous reset clears has
``!rst_n`` in its enable, so that its gate is open during reset. A payload
register that the far side reads only under its valid loads only with that
valid and holds stale data otherwise. The hub's retire unit reads the ack
payloads only under ``ack_valid``. Duty is the share of cycles of the
workload run in which the enable is high. N stands for a station of each
direction and, in the hub, for the cluster of an ack port.

=======  ====================================  =============================  ======  ======================  =====
Level    Gate                                  Registers                      Flops   Enable                  Duty
=======  ====================================  =============================  ======  ======================  =====
Cluster  ``u_acks.u_expected_gate``            expected-ack table             384     ``taken``,              0.223
                                               (``expected_q``)                       ``sync_valid``,
                                                                                      ``!rst_n``
Cluster  ``u_queue.u_flag_gate``               batch-end flags                256     ``post_write``,         0.270
                                               (``last_flag_q``)                      ``!rst_n``
Cluster  ``u_queue.u_state_gate``              per-core count, closed, tail,  352     ``post_write``,         0.352
                                               head and open length                   ``stream_active_q``,
                                                                                      ``stream_start``,
                                                                                      ``!rst_n``
Hub      ``u_upload.g_write[b].u_write_gate``  bank write stage (data,        2 x 77  the owner's stream      0.375
                                               address, originator)                   writes to bank b
Hub      ``u_upload.u_push_gate``              slot records (``queue_q``,     224     any push                0.047
                                               ``last_index_q``,
                                               ``originator_q``)
Hub      ``g_ack_port[N].u_ack_gate``          ack payload port registers     4 x 96  ``clusterN_ack_valid``  0.094
                                               (``ack_data_q``)
Top      ``u_station_upN.g_high.u_high_gate``  upload part of the payload     4 x 69  upload valid            0.188
Top      ``u_station_upN.u_low_gate``          ack part of the payload        4 x 96  ack valid               0.094
Top      ``u_station_downN.u_low_gate``        multicast payload              4 x 96  multicast valid         0.797
=======  ====================================  =============================  ======  ======================  =====

Where the table gives several signals, the enable is their OR.

The hub's gated slot records and its write stage's originator are packed
arrays. Sign-off's prover takes an unpacked array on a gated clock for a
memory that it cannot model, and with unpacked rows the hub's mutant score
fell to 80% against the 85% required.

Clock trees of the revision
---------------------------

The bank gates are left to the tree builder, as the grade's other clock
gates are. The SRAM gates are not. Their clock pins are taken off the net
before the tree is built, and the two gates of each SRAM then share a
``BUFx12f`` beside the macro (``clkbuf_macro_*``). The buffer is fed from
one of the four nets from the nearest leaf's feed upward, the highest that
still clocks the macro no earlier than the registers' mean arrival at SS.
Every macro clock pin stays on its gate, and a check after the clock stage
fails where one is not. The feed was chosen on the flat clock check:

* Fed from the leaf's feed alone, the hub's SRAMs were clocked 70 ps late at
  FF, hold repair took 730 more buffers and the hub came out at 53.10%.
* Gates fed straight from nets high in the tree, without the buffer, had
  168 ps of slew at their clock pins, and the long wires on the upper nets
  made the hub's tree 46 ps later.
* Fed from the net nearest the mean, a cluster SRAM became the die's
  earliest register, and the flat skew rose to 91.8 to 93 ps.

Repair stays off every clock gate, ``ICGx5`` included. The ``ICG`` cells
stay on the kit's don't-use list, and the RTL places each gate at its size. In a first run that freed ``ICGx5``, repair upsized bank gates from
``ICGx1``, and 33 of the 40 clock gates of the netlist came out as
``ICGx5``, which clock their banks at a higher power.

In the hub the ack payload port registers are gated, and only the hub's
ungated input-port registers take its 40 ps lead. Hold repair covers the
gated ones. Asked of the tree builder behind the gates, the lead put the
hub's whole tree about 40 ps later (insertion 178 to 236 ps after the clock
stage, against 153 to 214 ps in the spare base). Gates lifted up the tree
after the clock stage hung long wires on the root nets and put the routed
hub 44 ps later (mean insertion 227 ps against 183 ps). Without the ack
gates the hub's logic power would be 5.20 mW (flow), over its ceiling.

The cluster's input-port registers lead by 25 ps in the revision, against
30 ps in the grade, which leaves 25 ps below the 50.0 ps port window. With
30 ps they came out as the die's earliest registers and the flat skew was
92.7 ps at SS, and with 25 ps it is 73.4 ps (on the flow's extraction).

At the top, each station's gates hang on that station's own H-tree tap. A
lead at the hub's tap (5 to 15 ps) was tried and removed, because the routed
tap spread came out at 20.3 to 20.9 ps, over the 20 ps limit, with no gain
in skew.

Placement priced by power
-------------------------

The cluster's placement and its repair price the power of the workload's
activity against area, one for one. The activity is that of the cluster's
ports in the bench's workload run on the revision's RTL
(``build/tse_cluster_1ghz_lp/workload.vcd``). The price places registers
closer by clock, and the cluster's tree came out with 269 buffers and
7,757 um of wire against 399 and 10,089 um, hold cells fell from 1,241 to
1,047, and the flow's logic power fell by 8.6% (Power levers of the
low-power revision, the run record). The hub keeps the grade's placement,
because the price raised its logic power by 1.2%.

Ceilings
--------

Each level's limits are the grade's with two goals on sign-off's power
check at the workload:

* logic power (``power_mw - macro_power_mw``) 10% below the spare base's,
  rounded down,
* ``power_mw`` below the spare base's macro power by 90% of the ideal saving
  of the SRAM gates, plus the logic ceiling.

The ideal saving is the SRAM clock power of the cycles in which a port is
not enabled: two SRAMs at 5.38 mW times the share of cycles with the enables
low (90.6% in a cluster, 62.5% in the hub). The top's own cells get a logic
ceiling of their own, and the die's power ceiling is the sum of the levels'
ceilings.

=======  ==============  ========  ============  ================  =================================
Level    Logic, spare    Logic     Ideal saving  ``power_mw``,     ``power_mw`` ceiling
         base            ceiling                 spare base
=======  ==============  ========  ============  ================  =================================
Cluster  4.574 mW        4.116 mW  9.751 mW      25.021 mW         20.447 - 0.9 x 9.751 + 4.116
                                                                   = 15.78 mW
Hub      5.707 mW        5.136 mW  6.725 mW      26.161 mW         20.454 - 0.9 x 6.725 + 5.136
                                                                   = 19.53 mW
Top      3.215 mW, own   2.893 mW                129.461 mW, die   4 x 15.78 + 19.53 + 2.893
         cells                                                     = 85.54 mW
=======  ==============  ========  ============  ================  =================================

The die's ceiling lies 34% below the spare base's power. Every other limit
of the grade holds as in the spare base, and the revision's own flat clock
check holds the skew between any two registers to the spare base's 87.7 ps.
Utilization stays within a point of 54% and 52%, and no cell is added to
make up area.

Figures
-------

The table gives sign-off's power check on the revision's layouts, at TT in
mode func with the workload's activity, beside the ceilings. Macro and total
figures rest on the SRAM's typical-only Liberty and are estimates.

===============================  ==========  ==========  ===============
Sign-off, revision               Cluster     Hub         Top
===============================  ==========  ==========  ===============
Power (``power_mw``)             14.01 mW    18.42 mW    76.73 mW, die
Ceiling                          15.78 mW    19.53 mW    85.54 mW, die
Macros (``macro_power_mw``)      10.70 mW    13.73 mW    74.46 mW
Logic                            3.313 mW    4.688 mW    2.276 mW
Ceiling                          4.116 mW    5.136 mW    2.893 mW
Clock                            0.89 mW     1.59 mW     0.76 mW
Sequential                       1.77 mW     2.40 mW     1.03 mW
Combinational                    0.66 mW     0.70 mW     0.49 mW
===============================  ==========  ==========  ===============

The figures are from the revision's whole sign-off runs, each of which ended
in SIGNOFF PASS with both power goals met. Logic power is 27.6% below the
spare base's in the cluster, 17.9% in the hub and 29.2% in the top's own
cells, and the die draws 40.7% less.

The flow's figures come from the final layouts of commit 72801ce, read by
the flow's power report at TT with the workload's activity. The flow counts
the SRAMs at their Liberty power only, so its macro figure leaves out the
fixed 9.42 mW of each partition, and it reads logic power about 0.9% above
sign-off on the spare base. Idle is the window from 3830 ns to the end of
the workload run, in which no batch is in flight. SRAM figures are
estimates.

==================================  ================  ================  ================
Flow, revision (spare base)         Cluster           Hub               Top
==================================  ================  ================  ================
Logic power, workload               3.339 (4.617) mW  4.727 (5.759) mW  2.292 (3.242) mW
SRAM Liberty power, workload        1.282 (11.03) mW  4.315 (11.04) mW
Logic power, idle                   2.120 (3.897) mW  1.959 (3.224) mW  1.158 (2.848) mW
SRAM Liberty power, idle            0.258 (11.02) mW  0.258 (11.02) mW
Setup, SS                           +18.2 ps          +64.7 ps          +30.2 ps
Hold, FF                            +7.4 ps           +7.0 ps           +8.2 ps
Utilization, routed                 54.65% (54.41%)   52.55% (52.29%)
==================================  ================  ================  ================

The flat clock check on the flow's extraction of the three final layouts
gives 73.4 ps of skew between any two registers at SS (86.5 ps for the spare
base on the same extraction, where sign-off's parasitics give 87.7 ps),
397.1 ps of insertion and 8.2 ps of tap spread. At TT the skew is 61.6 ps
and the worst clock slew is 47.3 ps, at a hub SRAM's ``wclk``. All 20 SRAM
clock pins of the die are on the clock network. These are not sign-off
figures, which the own checks of ``make signoff-1ghz-lp`` give on sign-off's
parasitics.

Row-slot derivative
===================

Release 1.5 is release 1.4 laid out again for another slot of the compute
die. The engine lies against the south side of the compute die's last mesh
row, so the mesh links of all four clusters leave through the north edge.
Only the layout changes, and everything else is release 1.4's (see Held from
release 1.4 below).

=======  ================================  ============================
Level    Sign-off configuration            Build folder
=======  ================================  ============================
Cluster  ``signoff/tse_cluster_row.toml``  ``build/tse_cluster_row/``
Hub      ``signoff/tse_hub_row.toml``      ``build/tse_hub_row/``
Top      ``signoff/tse_top_row.toml``      ``build/tse_top_row/``
=======  ================================  ============================

Each configuration includes its own limits. They are release 1.4's, except
that the top's hold the slot's outline and the partitions' have no area
goal. The flow reads ``flow/tse_LEVEL/row.tcl`` after release 1.4's
settings. You build the three levels with ``make row-layouts``, sign them
off with ``make signoff-row`` and write the hand-off set with ``make
handoff-1.5``.

The slot
--------

The slot fixes the die at 295.920 x 147.960 um (aspect 2.000, 43,784.3 um2).
The mesh links of clusters 0 to 3 must reach the north edge in mesh-stop
order from west to east, and the APB, clock, reset and scan ports the west
edge. The 30 x 30 um thermal keep-out must lie in the southeast quadrant and
away from its centre. Routing layers, the keep-out's rule of no cells and no
routing on M1 to M7, the 12 um limit on plain channels and the utilization
targets are those of release 1.4.

Floorplan of the slot
---------------------

The four clusters stand in a row along the north edge. Below them a station
strip runs the width of the die, and under the strip lie the west section,
the hub and the keep-out, from west to east. The west section is 58.1 um
wide and holds the APB block, the configuration registers and the reset
synchronizers.

The die's height is shared out as follows:

=============  =========  ====================================================
Item           Height     Reason
=============  =========  ====================================================
North margin   2.50 um    four rows for the top's mesh port buffers
Cluster        88.56 um   the lowest height on the 1.08 um grid that keeps
                          the station strip within 12 um
Station strip  11.54 um   what the cluster leaves
Hub            43.20 um   release 1.4's outline
South margin   2.16 um    die edge to the hub
Die            147.96 um
=============  =========  ====================================================

The cluster keeps release 1.4's area. Its outline of 115.344 x 51.300 um is
5,917 um2, which needs 66.81 um of width at a height of 88.56 um. Rounded up
on the 1.08 um grid this gives 66.960 x 88.560 um (5,930 um2). Four clusters
and the 2 um margins leave 24.08 um for three channels. The clusters are
spread evenly and their origins are then snapped to the 0.048 um pitch of the
M5 tracks.

==============  ================  ================  ===========
Instance        Size (um)         Origin (um)       Orientation
==============  ================  ================  ===========
``u_cluster0``  66.960 x 88.560   2.016, 56.900     R0
``u_cluster1``  66.960 x 88.560   76.992, 56.900    R0
``u_cluster2``  66.960 x 88.560   151.992, 56.900   MY
``u_cluster3``  66.960 x 88.560   226.968, 56.900   MY
``u_hub``       194.400 x 43.200  60.096, 2.160     R0
Keep-out        30.000 x 30.000   255.996, 15.360
==============  ================  ================  ===========

An R0 origin lies on the 0.048 um pitch, and an MY origin 0.024 um off it. A
cluster's M5 pins lie at 0.012 um plus a whole number of pitches from its
origin, and the cluster is a whole number of pitches wide. Under MY a pin
therefore lands on one of the top's M5 tracks only when the origin is half a
pitch off the grid. The top sets each origin exactly as the floorplan
computes it and fixes it there. The hub lies 1.5 um west of the keep-out,
rounded down to the 0.048 um pitch.

In the cluster the SRAMs stand upright at mid-height (origin y 27.504 um) on
the west edge (MY) and the east edge (R0), pins facing the logic, so that the
whole north edge is free for the mesh pins. The hub keeps release 1.4's
outline and its SRAMs upright at the east end (x 168.156 and 184.572 um).

Pins of the slot
----------------

Each group of pins is placed in order within a range of its edge. Positions
are in the level's own coordinates.

=======  ======  =====  =======================================  ===================
Level    Edge    Layer  Pins                                     Range (um)
=======  ======  =====  =======================================  ===================
Cluster  north   M5     ingress, egress and ack ports            x 2.08 to 64.88
Cluster  south   M5     reset, configuration, events and scan    x 9.48 to 31.48
Cluster  south   M5     ``clk``                                  x 33.48
Cluster  south   M5     hub links                                x 34.96 to 64.96
Hub      north   M5     links of cluster 0                       x 8.000 to 45.039
Hub      north   M5     links of cluster 1                       x 47.039 to 84.078
Hub      north   M5     links of cluster 2, in reversed order    x 86.078 to 123.117
Hub      north   M5     links of cluster 3, in reversed order    x 125.117 to 162.156
Hub      west    M4     ``clk``                                  y 21.60
Hub      west    M4     configuration, events, reset and scan    y 1.00 to 42.20
Top      north   M5     mesh ports of each cluster               over that cluster's
                                                                 pins
Top      west    M4     ``pclk``, resets, APB and scan           y 2.08 to 50.13
Top      west    M4     ``clk``                                  y 51.13
=======  ======  =====  =======================================  ===================

The cluster's hub-side range takes 30 um at the east end of its south edge,
2 um in from the corner, and stops short of the clock pin at the middle of
that edge. Release 1.4's 32 um range would run from 32.96 um and cover the
clock pin. Under MY the range comes to the west end of the cluster, so that
it lies over the hub at least in part at every site.

The hub takes all 1,068 link pins (4 x 267) on its north edge. They start
8 um from its west end, clear of the regions that hold the port flops of the
west edge, and end 6 um short of the west SRAM. The four clusters' links
take four equal ranges in mesh-stop order, 2 um apart, because touching
ranges let the port flop regions at their ends overlap, which sign-off's
legality check refuses. The link flops' regions reach 6 um in from the edge.
The links of clusters 2 and 3 run in reversed order, as their mirrored pins
do, so each starts at the west with ``ack_data[95]`` and ends with
``upload_request``. Each cluster's 267 links take 30 um at the cluster and
37 um at the hub. The hub's clock pin stays at the middle of its west edge,
as in release 1.4 (section Clock tree of the slot).

Arrangement of the clusters
---------------------------

Three arrangements were compared by their station wire. The estimate takes
each link bit's Manhattan distance from the cluster's pin to the hub's pin,
with the hub's pin slots of this floorplan for all three arrangements. You
run it with ``python3 flow/row_options.py build/tse_cluster_row/final.def
build/tse_hub_row/final.def``.

===============================  =========  =========  =========  =========  =========  =============
Arrangement                      Cluster 0  Cluster 1  Cluster 2  Cluster 3  All        Longest bit
===============================  =========  =========  =========  =========  =========  =============
All R0, range at the east end    12,583 um  3,684 um   12,138 um  22,505 um  50,909 um  87.4 um,
                                                                                        cluster 3
All R0, range at the west end    21,383 um  11,759 um  3,531 um   13,705 um  50,379 um  84.5 um,
                                                                                        cluster 0
Clusters 0 and 1 R0, 2 and 3 MY  12,583 um  3,684 um   3,531 um   13,705 um  33,502 um  54.4 um,
                                                                                        cluster 3
===============================  =========  =========  =========  =========  =========  =============

Pin density is the same in all three. The mirrored arrangement needs 34%
less station wire than either of the others and shortens the longest bit by
about 30 um, so clusters 0 and 1 are placed R0 and clusters 2 and 3 MY. The
top places its mesh ports straight over the cluster pins, and the mesh pins
of clusters 2 and 3 therefore run in reversed bit order along the die's
north edge.

Keep-out and channels
---------------------

The keep-out lies at x 255.996 to 285.996 um and y 15.36 to 45.36 um. Its
top is level with the hub's north edge, so cluster 3 stands 11.54 um above
it, as it does above the hub. It lies wholly in the southeast quadrant, and
the quadrant's centre (221.94, 36.99 um) lies outside it. The top blocks
placement over it and obstructs M1 to M7 there. The rows that only touch its
edges are cut as well, because its edges lie on row boundaries and the rails
of those rows would reach into it.

A channel is measured between neighbouring partitions. The keep-out counts
as an obstacle and bounds the channels that it faces. The 15.36 um between
the keep-out and the south edge borders no partition and is not a channel.

=================================  =========
Channel                            Width
=================================  =========
Between clusters 0 and 1           8.016 um
Between clusters 1 and 2           8.040 um
Between clusters 2 and 3           8.016 um
Station strip, hub to a cluster    11.54 um
Hub to the keep-out                1.50 um
Keep-out to cluster 3              11.54 um
Keep-out to the east edge          9.924 um
=================================  =========

With the keep-out at y 8 to 38 um the channel under cluster 3 would be
18.9 um wide, and the channel check fails such a layout.

Clock tree of the slot
----------------------

``clk`` enters at the west edge in the middle of the station strip. The trunk
runs along the strip on M6, since M7 runs north to south, from a root buffer
beside the port through a repeater midway to a centre buffer at x 147.97 um.
From the centre, branch buffers lie midway between the clock pins of
clusters 0 and 1 (x 72.97 um) and of clusters 2 and 3 (x 222.97 um). A tap
buffer stands under each cluster's clock pin and at the middle of each
station group and of the register block. The west branch feeds the taps of
clusters 0 and 1, their station groups and the register block, and the east
branch those of clusters 2 and 3 and their station groups. From the port to
the farthest tap, under cluster 3's clock pin, the tree runs about 266 um.

The hub keeps release 1.4's clock pin at the middle of its west edge, and its
tap, beside that pin, hangs on the west branch with the register block's. Its
wire from the branch is about as long as a cluster tap's. The first layouts
put the hub's pin on its north edge under the die's centre, on a branch of
its own with a delay buffer. The hub's own insertion then fell to a mean of
150 ps at SS against the cluster's 184 ps, its link registers launched that
much before the stations, and the top's hold buffers rose to 8.43% of its
cell area, over the 8% limit (run record Closure of the row slot).

The figures below are the flow's figures of the top's layout in release
1.5's clean run (commit 43cac29). Insertion is the latest register's, across
both levels.

==============================  ===========  ========  ========
Figure                          Clock stage  Routed    Limit
==============================  ===========  ========  ========
Tap spread, SS                  13.8 ps      14.4 ps   20 ps
Tap spread, FF                  9.4 ps       6.9 ps    20 ps
Insertion, SS                   424.2 ps     388.1 ps  590 ps
==============================  ===========  ========  ========

The derivative's flat clock check holds the skew between any two registers
to release 1.4's 87.7 ps, and the tree aims at 80 ps. The clock slew must
stay within 60 ps at TT at every pin of the tree, and every SRAM clock pin
must be on its own gate.

Budgets of the slot
-------------------

The port budgets are derived again by the rule of Partition ports, from the
slot's paths at the top, and they come out as release 1.4's. A mesh path
still runs from the die pin to the top's port buffer and straight on into the
cluster's north pin. The buffers stand in the four rows of the 2.5 um north
margin, over the cluster's pins, so the 55 ps allowed for the top's port
buffer and its wire still hold. The hub-cluster links keep 60% of the period
outside. Their station wires are longer in the slot (54.4 um for the longest
bit in the estimate above), and that length comes out of the top's share.

=======================================  ===============  ===========  ===========
Ports                                    Outside rule     Outside,     Outside,
                                                          release 1.4  release 1.5
=======================================  ===============  ===========  ===========
Hub-cluster links, func                  60% of the       600 ps       600 ps
                                         period
Cluster ingress, ``egress_ready``        500 + 55 ps in   555 ps       555 ps
Cluster acks                             470 + 55 ps in   525 ps       525 ps
Cluster egress, ingress and ack ready    590 + 55 ps out  645 ps       645 ps
=======================================  ===============  ===========  ===========

The port registers lead as in release 1.4. The cluster's input-port
registers lead by 25 ps, the hub's ungated input-port registers by 40 ps,
and the hub's gated ack payload registers take no lead.

The top gives its four egress ready inputs ``BUFx6f_ASAP7_75t_L`` port
buffers and keeps repair off them. Release 1.4's repair left one of them at
the ``BUFx2`` that every port buffer starts as, which cost its flat setup
15 ps (Flat setup of release 1.4, the run record).

Spare cells of the slot
-----------------------

The spare groups and their counts are release 1.4's (120 cells in 10 groups
in each cluster copy, 90 in 8 hub groups and 96 in 8 top groups). The top's
spare stage is set for the narrow strip. The strip leaves 7.5 um between the
partitions' halos, and a 5 um bin on the core's grid straddles one halo or
the other, so the bins are 4 um. The five strip groups lie along the one
strip over the hub, which at 40 um apart took only three of them, so they
lie 20 um apart.

Held from release 1.4
---------------------

The derivative takes the following from release 1.4 unchanged:

* the patched RTL copy (``eco/low_power``) and its bench,
* ``clk`` at 1.000 ns and ``pclk`` at 10 ns in func mode, both at 10 ns in
  shift mode,
* the constraints, the port budgets and the port-register leads,
* the hub's outline and the place of its SRAMs,
* the clock gates of the SRAMs and register banks, and the clock stage's
  treatment of the SRAM gates,
* the cluster's placement priced by the workload's power,
* the spare groups and their counts,
* the power ceilings and every sign-off limit but the outline.

Figures of the slot
-------------------

These are the sign-off figures of release 1.5's clean run (commit 43cac29),
with the flat figures and the own checks' shares and channels of the same
layouts. Power, IR drop and paths through an SRAM rest on its typical-only
view and are estimates.

===============================  ==========  ==========  ==============  ==============
Figure                           Cluster     Hub         Top             Limit or goal
===============================  ==========  ==========  ==============  ==============
Setup, SS, 5% OCV                +12.0 ps    +79.5 ps    +27.4 ps        >= 0
Setup, flat, SS                                          +24.7 ps        >= 0
Hold, FF                         +6.6 ps     +6.2 ps     +9.0 ps         >= 0
Hold, flat, FF                                           +4.3 ps         >= 0
Port register skew               30.2 ps     40.5 ps     26.4 ps         50.0 ps
Utilization, routed              54.45%      52.86%                      54%, 52% +- 1
Hold cells, share of cell area   2.71%       4.60%       6.69%           under 8%
SLVT cells                       0.00%       1.51%       0.00%           32%
Power at the workload            14.02 mW    18.30 mW    76.67 mW, die   15.78, 19.53,
                                                                         85.54 mW
Logic power                      3.324 mW    4.571 mW    2.310 mW        4.116, 5.136,
                                                                         2.893 mW
Tap spread, flat, SS                                     15.8 ps         20 ps
Insertion, flat, SS                                      415.9 ps        590 ps
Skew, flat, SS                                           70.4 ps         87.7 ps
Clock slew, flat, TT                                     48.7 ps         60 ps
Spare cells                      120         90          96              120, 90, 96
===============================  ==========  ==========  ==============  ==============

The run records Floorplan of the row slot and Closure of the row slot give
the placed figures and each pass that led to these layouts.

Floorplan
=========

The outline is a rectangle 1.4 times as wide as it is high, fixed at RTL
freeze, in three bands:

* North band: cluster 0 (west) and cluster 1 (east), placed R0, with the mesh
  pins on their north edges in mesh-stop order.
* Middle band: a west section, then the hub across the rest of the band, with
  strips above and below the hub for the stations, hold buffers and counters.
* South band: cluster 2 (west) and cluster 3 (east), placed MX so that their
  mesh pins face south in the same bit order.

APB, clock, reset and scan pins are on the west edge, the APB, reset and
scan pins in the upper half of the middle band. Every top port but the
clocks has a buffer of its own within 6 um of its pin. Along the north and
south edges these buffers stand in rows between the die edge and the
clusters, and along the west edge in the middle band's rows. The clock trunk
enters the west section in the middle. The APB block sits above the trunk and the
30 x 30 um thermal keep-out below it, in the southwest quadrant and away from
the centre. The keep-out holds no cells and no routing on M1 to M7. The
channel between the two clusters of a band and any gap beside the hub are at
most 12 um wide. Each partition's clock pin is in the middle of its inner edge.
Each cluster's hub-side pins lie in one range of its inner edge that sits over
the hub at all four sites. The hub's cluster pins are on its north edge
(clusters 0 and 1) and south edge (clusters 2 and 3) under their clusters, and
its configuration and event pins are on its west edge.

Partitions route on M1 to M5 with supply pins on M5. The top routes to M7,
takes its supply at M7 pins and carries the H-tree on M6 and M7 between its
straps.

SRAMs may only be placed R0, R180, MX or MY. ASAP7 is a FinFET process, in
which every fin runs one way and every gate the other, so a macro turned by 90
degrees cannot be built, and its M4 pins would cross the preferred direction
of M4. The macro (``fakeregfile_128x64``, 8.36 um wide and 33.6 um high,
pins on its left edge) therefore stands upright in both partitions.

The plan's first cut (0.12 um2 a cell, hub 168 x 34 um with turned SRAMs) has
been replaced by an outline derived from the synthesized netlists at
``BATCHES_IN_FLIGHT`` = 24. Each partition's core is its cell area, the
growth from scan flops, placement and the routed stage (clock tree, hold
repair and port buffers), and its two SRAMs, divided by its utilization
target, which holds at the routed stage. The growth figures were measured
from the scan netlist to the routed layout in the whole sign-off runs of the
first full pass. The outline below is the one frozen with the RTL (um2
stands for square micrometres):

=================  =================================================  =======================
Item               Derivation                                         Result
=================  =================================================  =======================
SRAM pair          2 x 8.36 um x 33.6 um                              562 um2
Middle band        keep-out 30 um plus 1.5 um margins, twice, so      66.2 um
                   that the keep-out lies below the centre line
Cluster            (cells 1,933 + scan 274 um2) x 1.03 x 1.07         115.344 x 51.300 um
                   + 562 um2, over 0.54, plus a 1.08 um core margin
Hub                (cells 2,743 + scan 375 um2) x 1.05 x 1.08         194.400 x 43.200 um
                   + 562 um2, over 0.52, as flat as the upright SRAM
                   and the 12 um station strips allow
Die                height 2 x 51.300 + 66.2 + 2 x 2 um,               241.920 x 172.800 um
                   width 1.4 times the height, rounded up
Cluster channel    241.920 - 2 x 115.344 - 2 x 2 um                   7.2 um
Hub placement      east edge on the clusters' east edge               x 45.5 to 239.9 um
Station strips     (66.2 - 43.2) / 2                                  11.5 um each
West section       west of the hub                                    43.5 um
Keep-out           bottom of the west section plus 1.5 um             x 5 to 35 um,
                                                                      y 54.8 to 84.8 um
=================  =================================================  =======================

The keep-out ends 1.6 um below the centre line (y 86.4 um), so it lies wholly
in the southwest quadrant. Clusters 0 and 1 sit at y 119.5 um and clusters 2
and 3 at y 2 um, both at x 2 and 124.576 um. Each cluster's hub-side pins take
a 32 um range of its inner edge, which lies over the hub at both sites of a
band because the hub is wider than a cluster, the channel and that range
together. Routed, the cluster fills 53.95% of its core and the hub 52.40%.

In the clusters the SRAMs sit at the two ends with their pins facing the
logic (MY at the west end, R0 at the east end). In the hub they stand upright
at the east end with an 8 um channel between them, which keeps the west edge
free for the configuration pins. Standing back to back in the middle of the
hub, they left 295 tracks for the 792 nets that cross from the west half to the
east half, and global routing failed. Each SRAM is placed with its pins on the
M4 track pitch, because the router finds no access to pins that lie between
tracks.

Clocking and modes
==================

``clk`` runs at 1.176 ns (1.000 ns in the 1.0 GHz grade) and ``pclk`` at
10 ns. They are asynchronous. The
H-tree runs on M6 and M7 from the west clock port to equal-delay taps at every
partition's clock pin, at the four station groups and at the top's register
block. The partitions build their own trees from their clock pin. ``pclk`` has
a small tree in the APB block.

========  =============================  =====================================
Mode      ``scan_en``, ``scan_mode``     Clocks
========  =============================  =====================================
func      0, 0                           clk 1.176 ns (1.000 ns in the 1.0 GHz
                                         grade), pclk 10 ns
shift     timed from its budget, 1       clk 10 ns, pclk 10 ns
========  =============================  =====================================

In shift mode ``scan_en`` carries its input delay, so sign-off times it to
every SE pin of the scan flops and clock gates at the shift clock. Its paths
to chain 23's ``pclk`` registers are bounded by one shift period. Releases
1.0 to 1.5 held ``scan_en`` at 1 in shift mode.

Clock gates are ICG cells behind ``tse_clock_gate`` with SE tied to
``scan_en``. They gate wide register banks with one enable (CAM rows, FIFO
rows, the configuration shadow), and their enables come from flops or simple
logic of flops.

Scan
====

Every register takes a scan flop, which is why every register has a
synchronous reset (ASAP7 has no scan flop with an asynchronous reset). Only
the 16 flops of the four reset synchronizers (``tse_reset_sync``) stay off
the chains. The four flops of the update handshake's two ``tse_sync``
synchronizers are on the chains and capture data launched on the other
clock. The pair in clk (``u_config.u_request_sync``) is on a top ``clk``
chain, chain 21 in releases 1.0 to 1.4, 1.1.1 and 1.1.2 and chain 20 in
releases 1.5, 1.5.1 and 1.5.2, and the pair in pclk (``u_apb.u_ack_sync``) is
on chain 23. A capture
must therefore pulse only one of ``clk`` and ``pclk``, or mask these four
cells. Chains are split by clock domain and hold at most about 1,200 flops each.
``scan_in`` and ``scan_out`` exist at every level. ``scan_out`` is tied to 0 in
the RTL until the chains are stitched after placement. ``scan_mode`` releases
the asynchronous clear inside the reset synchronizers so that the chains own
the reset. The partitions do not read it.

=============  ==================  =========================
Top chains     Level               Clock
=============  ==================  =========================
[4c+3:4c]      cluster c           clk
[19:16]        hub                 clk
[22:20]        top                 clk
[23]           top                 pclk
=============  ==================  =========================

Resets
======

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and enters every domain that it resets through
``tse_reset_sync``: two flops with an asynchronous clear, followed by two
plain flops. The plain flops make the assertion land on a clock edge too. A
synchronous reset that took the synchronizer's output directly could see the
assertion in the middle of a cycle, resolve late across a wide reset network
and leave some registers cleared and others not, such as a half-cleared
completion field on the egress port. ``rst_n`` is synchronized into clk and
pclk, and ``presetn`` into pclk and clk. The partitions take the synchronized
``rst_n`` and register it once at their port before using it.

The ports fall a few edges after a reset is asserted, once it has passed the
synchronizer's plain flops. The Duiker-TSE interface specification gives the
edge at which ``ingress_ready``, ``ack_ready``, ``egress_valid`` and
``apb_pready`` fall in each reset.

Reset of the clk domain alone
-----------------------------

``rst_n`` drops every queued and in-flight batch. No completion is sent for
them. The cores and the mesh keep running through it, which leads to three
rules:

* After the release, ``config_ingress_enable`` stays 0 until the first full
  update has landed, so the engine never works with a shadow it has not
  received.
* For the quiet time after that landing (``QUIET_CYCLES``, 512 or 602 cycles
  at reset by release)
  ``config_quiet`` is 1. The clusters drop and count every ack and the hub
  starts no multicast. Acks still owed for batches from before the reset carry
  tags that will be reused, and without the quiet time such an ack could clear
  the bit of a new batch before that core invalidated anything. The quiet time
  must be longer than the slowest sync-to-ack time of any core plus the mesh
  delay, and software must set ``QUIET_CYCLES`` accordingly.
* The first post that each cluster accepts from each core after the reset is
  replaced by ``FLUSH_ALL_ENTRY`` (core and ``last`` kept, not counted as a
  parity error). Posts of a batch cut by the reset can still arrive from the
  mesh after the release. Without the flush, the tail would complete as a
  batch of its own and the core would reuse pages whose entries were dropped.

Cores must mark the final entry of every batch with ``last``. Closing by count
only protects the queue. A core that relies on it loses its count across
``rst_n``, because the entries dropped by the reset no longer count, and its
batches then end at other posts than in the cluster (see Protocol models).

Reset of the pclk domain alone
------------------------------

``presetn`` returns the APB registers to their reset values. The clk-domain
shadow keeps its values until the next full update lands, so a mask written
just before ``presetn`` may be lost in flight and the shadow may still hold an
older, narrower mask. The full update after the release then loads the reset
values (all-ones masks, ``QUIET_CYCLES`` 512) into the shadow, which can only
widen the targets.

Both resets, and the handshake
------------------------------

Both halves of the handshake are reset when either reset is asserted. After
the release of either reset, once both are inactive, the pclk half sends one
full update. If another reset interrupts that update, it is sent again after
the release. This covers the two cases that a single trigger on ``rst_n``
would miss: a mask written and lost to ``presetn`` (the shadow would keep the
narrow mask and under-invalidate), and ``presetn`` during the update that
follows ``rst_n`` (ingress would never be enabled).

While the core domain is in reset (``CORE_IN_RESET`` = 1), APB writes complete
at once and start nothing. Their values are sent by the full update after the
release.

Minimum reset lengths
---------------------

Each reset must be held low for at least 8 pclk cycles (80 ns) with both
clocks running. The count for ``rst_n`` covers the pclk half of the
handshake, which must stay in reset until the last toggle the clk half could
send has passed its synchronizer:

=============================================================  ===========
Step                                                           pclk cycles
=============================================================  ===========
first pclk edge after the assertion (unknown phase)            1
two plain flops behind the pclk reset synchronizer             2
last toggle of the clk half before its own reset lands         1
(first clk edge, two plain flops, port register, about 5 ns)
that toggle through the two-flop synchronizer and the          3
edge-detect register of the pclk half, all held in reset
margin for the unknown phase of the two clocks                 1
total                                                          8
=============================================================  ===========

The count for ``presetn`` covers the clk half and the counter snapshot in
flight:

=============================================================  ===========
Step                                                           pclk cycles
=============================================================  ===========
first pclk edge after the assertion (unknown phase)            1
two plain flops behind the pclk reset synchronizer             2
clk half in reset through its own synchronizer and two plain   1
flops, and the last request toggle through its synchronizer
(about 6 clk cycles)
acknowledgement toggle of that request through the pclk        3
synchronizer and edge-detect register, held in reset
margin for the unknown phase of the two clocks                 1
total                                                          8
=============================================================  ===========

The clk-domain pipelines themselves need far less. A synchronous reset clears
every clk register at one edge once the reset has passed the two plain flops
and the partition's port register, about 5 clk cycles (6 ns).

Protocol models
===============

Two Murphi models in ``model/`` check the protocol at the smallest size at
which requests collide. ``make model`` compiles and runs both outside CI. Each
prints its state count and PASS, and fails on any error, a time-out of five
minutes or a missing result.

Message model
-------------

``tse_messages.m`` covers post, upload request and grant, upload, entry, sync,
ack and completion with 2 clusters of 2 cores, 2 tags, 2-entry core queues,
2 hub slots, 2 credits per output, an ingress mesh that holds one post per
cluster and one ``rst_n`` at any point. Cores keep running through the reset. A message
that its receiver does not expect in its state is an error: an upload without
a granted slot, a third unused grant, a flit at a full FIFO, a credit above
the initial count, an ack the hub is not waiting for, a sync for a tag whose
ack is still expected or still owed by the core, and a completion for a core
with no closed batch. It checks that a completion reaches its core only after
every targeted core has invalidated every page of that batch, that
completions arrive in posting order per core, that a tag is reused only after
its acks are in (also across ``rst_n``), that the cluster and the core close a
batch at the same post, and that no state is stuck with full queues and no
credits. The last run explored 12,533,917 states in 108 seconds on 4 threads
with no error.

Retire model
------------

``tse_retire.m`` steps the hub's retire pipeline one clock edge per rule with
its tables: pending vectors, originator, sync-sent, age order and the credit
counters, plus the ack port registers. It has 2 clusters of one core each,
2 tags, 2 credits per output and batches of one or two entries. Each entry
targets no core, the originator's cluster or both. It has only the stalls and
bypasses that this specification states: the clear from the current ack port
registers is seen by the zero test of the same cycle, a freed tag is
allocated no earlier than the next cycle, a batch's tag is taken with its
first entry, and a completion shares the flit and credit of an entry or sync
sent in the same cycle. It checks that a completion leaves only after every
targeted ack has reached the retire stage, in order per originator and with a
credit, that an ack never reaches a free tag, and that a tag is never freed or
reallocated with pending bits or owed acks. The last run explored 630,552
states in 10 seconds on 4 threads with no error.

Decisions the models forced
---------------------------

Each rule below is a constant under "rules under test" at the top of its
model. Setting it to the opposite value and running the model again gives the
counterexample.

* The quiet time is safe only if it outlasts every ack still owed from before
  ``rst_n``. The message model ends the quiet time only when no such ack is
  owed. Without that assumption it finds a core that still owes the old ack
  for tag 0 when the first batch after the reset reuses tag 0 and reaches it.
  The core's one ack would then complete the new batch for that core before
  it invalidated the new entries (review finding R6).
* Without the flush of the first post after ``rst_n``, the message model
  finds a batch whose first entry was dropped by the reset completing on its
  tail alone, with page A never invalidated.
* Cores must set ``last`` on the final entry of every batch. When a core
  relies on close-by-count, the model finds the core and its cluster closing
  a batch at different posts after ``rst_n``, in seven steps.
* Without the same-originator rule, both models find completions out of order
  for one originator.
* Without the credit condition, the retire model sends a completion to an
  output with no credit.
* A tag freed by a completion must not be allocated in the same cycle. With
  that bypass, the retire model frees a tag whose new batch has already set
  pending bits. The multicast therefore sees a freed tag from the next cycle
  on.
* Moving the zero test one cycle later (no clear bypass) keeps every check of
  the retire model, so that fallback costs only the extra cycle.
* A completion and an entry or sync for the same output in one cycle share
  one flit and one credit. The retire model holds every credit check with
  that rule.
* Tag allocation takes the lowest free tag, in both models.

What the models leave out
-------------------------

The message model moves a whole batch in one upload step, so streaming, bank
arbitration and the merge CAM are not modelled. Completions travel in flits of
their own. The acks of one cluster for one tag travel in one ack flit, and a
flit leaving the FIFO reaches its cores in the same step. Only cores 0 and 3
post, core 3 only one-entry batches, with at most 3 batches outstanding in
all. The two posting cores sit in different clusters, so a full queue
stalling the posts of another core of its cluster is left to the testbench
(``+test=full_queue``). Entry pages follow their position in a batch (A, then B). Scopes are all
cores and the originator's cluster only. ``presetn`` and the configuration
handshake are not modelled, and the update landing and the end of the quiet
time are single steps.

The retire model has one core per cluster, every ack of one cycle carries the
same tag, and only core 0 sends a tag out of range. A first version with 2
cores per cluster explored 20,293,552 states without error but took 323
seconds and was cut down to the size above.

Neither model has a liveness property, because Rumur's liveness proof did not
finish within the time limit. Deadlock (no rule enabled) is checked in the
message model only, where every core has a bounded number of batches, so a
stuck engine ends in a state with no enabled rule.

Counterexamples and the runs that cover them
--------------------------------------------

=========================================  ===============================
Counterexample                             Testbench run
=========================================  ===============================
Old ack after ``rst_n`` answers a new      ``+test=reset_clk`` (acks
batch on a reused tag                      outstanding across ``rst_n``)
Tail of a batch cut by ``rst_n``           ``+test=reset_clk`` (tail posted
completes on its own                       after release)
Core and cluster close a batch at          ``+test=reset_clk`` (tail posted
different posts after ``rst_n``            after release, ``last`` on the
                                           final entry)
Completions out of order for one           ``+test=random +seed=1``,
originator                                 ``+test=workload``
Completion to an output with no credit     ``+test=egress_stall``
Tag freed and reallocated in one cycle     ``+test=workload`` (all tags in
                                           use)
=========================================  ===============================
