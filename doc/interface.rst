====================================
Duiker-TSE interface specification
====================================

This document gives what you see at the ports and registers of Duiker-TSE:
every port, flit field and APB register, the handshakes, and the outcome
wherever two requests meet on one address or resource. The design and its
budgets are in the Duiker-TSE specification. Field positions and constants
match ``rtl/tse_pkg.sv``. It describes releases 1.0 to 1.5, 1.1.1, 1.5.1,
1.1.2 and 1.5.2, which have the same ports, flits and registers. Release 1.0
lacks the MASK_HOLD bit of CONTROL (see Changing masks with MASK_HOLD).
Releases 1.2 to 1.5, 1.5.1 and 1.5.2 run ``clk`` at 1.000 ns, and releases
1.5, 1.5.1 and 1.5.2 place every cluster's mesh pins on the north edge.
Releases 1.1.1 and 1.5.1 are releases 1.1 and 1.5 with the hub's multicast
mended (see Changing masks with MASK_HOLD), and releases 1.1.2 and 1.5.2
mend the hub's upload arbiter as well (see Where requests meet). Where a
value differs between releases, the release is named.

Top-level ports
===============

``c`` stands for the cluster number, 0 to 3. All mesh ports are on ``clk``.
Mesh pins of clusters 0 and 1 are on the north edge and those of clusters 2
and 3 on the south edge, in mesh-stop order (all four on the north edge in
releases 1.5, 1.5.1 and 1.5.2). Everything else is on the west
edge.

=========================  =====  =====  ======  ==========================================
Port                       Dir    Width  Clock   Function
=========================  =====  =====  ======  ==========================================
``clk``                    in     1      --      core clock, 1.176 ns (1.000 ns in the 1.0 GHz grade)
``rst_n``                  in     1      async   clk-domain reset, active low
``pclk``                   in     1      --      APB clock, 10 ns, asynchronous to clk
``presetn``                in     1      async   pclk-domain reset, active low
``apb_psel``               in     1      pclk    APB select
``apb_penable``            in     1      pclk    APB access phase
``apb_pwrite``             in     1      pclk    1 for a write
``apb_paddr``              in     12     pclk    byte address
``apb_pwdata``             in     32     pclk    write data
``apb_prdata``             out    32     pclk    read data
``apb_pready``             out    1      pclk    transfer completes
``apb_pslverr``            out    1      pclk    error response
``scan_en``                in     1      --      1 in shift mode
``scan_mode``              in     1      --      1 in shift mode
``scan_in``                in     24     --      chain inputs
``scan_out``               out    24     --      chain outputs, 0 until stitched
``ingress{c}_valid``       in     1      clk     post offered
``ingress{c}_ready``       out    1      clk     cluster accepts a post
``ingress{c}_data``        in     80     clk     ingress flit
``egress{c}_valid``        out    1      clk     egress flit offered
``egress{c}_ready``        in     1      clk     mesh stop accepts the flit
``egress{c}_data``         out    96     clk     egress flit
``ack{c}_valid``           in     1      clk     ack flit offered
``ack{c}_ready``           out    1      clk     cluster accepts acks
``ack{c}_data``            in     96     clk     ack flit
=========================  =====  =====  ======  ==========================================

Scan bits [4c+3:4c] belong to cluster c, [19:16] to the hub, [22:20] to the
top's clk chains and [23] to the top's pclk chain.

Partition ports
===============

The partitions run on ``clk`` and take ``rst_n`` already synchronized. Every
port except ``clk`` and the scan ports is registered right at the port, and
``rst_n`` is registered once there before it is used. The top delays every
signal of a hub-cluster link by exactly one station register. ``config_*`` and
``event_*`` are not staged.

================================  =====  =====  ====================================================
Cluster port                      Dir    Width  Function
================================  =====  =====  ====================================================
``clk``, ``rst_n``                in     1      clock, synchronous reset
``scan_en``, ``scan_mode``        in     1      scan control (``scan_mode`` unread)
``scan_in``, ``scan_out``         both   4      chains
``ingress_*``                     --     --     as ``ingress{c}_*`` at the top
``egress_*``                      --     --     as ``egress{c}_*`` at the top
``ack_*``                         --     --     as ``ack{c}_*`` at the top
``hub_upload_request``            out    1      one pulse per closed batch
``hub_upload_grant``              in     1      one pulse per batch the cluster may stream
``hub_upload_valid``              out    1      upload flit valid
``hub_upload_data``               out    69     upload flit
``hub_mcast_valid``               in     1      egress flit from the hub valid
``hub_mcast_data``                in     96     egress flit from the hub
``hub_mcast_credit``              out    1      one pulse returns one credit
``hub_ack_valid``                 out    1      forwarded acks valid
``hub_ack_data``                  out    96     forwarded acks, ack flit format
``config_ingress_enable``         in     1      0 holds ingress not ready
``config_quiet``                  in     1      1 drops every ack
``event_post``                    out    1      post accepted
``event_parity_error``            out    1      post with a parity error accepted
``event_duplicate``               out    1      entry dropped by the merge
``event_stray_acks``              out    5      ack lanes dropped in this cycle
================================  =====  =====  ====================================================

================================  =====  =====  ====================================================
Hub port                          Dir    Width  Function
================================  =====  =====  ====================================================
``clk``, ``rst_n``                in     1      clock, synchronous reset
``scan_en``, ``scan_mode``        in     1      scan control (``scan_mode`` unread)
``scan_in``, ``scan_out``         both   4      chains
``cluster{c}_upload_request``     in     1      from the cluster's ``hub_upload_request``
``cluster{c}_upload_grant``       out    1      to the cluster's ``hub_upload_grant``
``cluster{c}_upload_valid``       in     1      upload flit valid
``cluster{c}_upload_data``        in     69     upload flit
``cluster{c}_mcast_valid``        out    1      egress flit valid
``cluster{c}_mcast_data``         out    96     egress flit
``cluster{c}_mcast_credit``       in     1      credit return
``cluster{c}_ack_valid``          in     1      forwarded acks valid
``cluster{c}_ack_data``           in     96     forwarded acks
``config_domain_mask``            in     256    domain d at bits [64d+63:64d], bit i for core i
``config_quiet``                  in     1      1 starts no multicast
``event_completion``              out    1      one pulse per completion
================================  =====  =====  ====================================================

Flits
=====

Fields are listed from the most significant bit. Core i of the die is local
core i[3:0] of cluster i[5:4].

======================  ==========  ===============================================
Entry field             Bits        Meaning
======================  ==========  ===============================================
scope                   [63:60]     target set, see below
size                    [59:56]     page size code, 0xF every page of every ASID
ASID                    [55:40]     address space
page                    [39:0]      page number
======================  ==========  ===============================================

======  ==============================================================
Scope   Target set
======  ==============================================================
0       all 64 cores
1       the 16 cores of the originator's cluster
2 to 5  domain 0 to 3, the 64-bit mask of DOMAINd_MASK in force
other   all 64 cores
======  ==============================================================

``FLUSH_ALL_ENTRY`` is scope 0, size 0xF, ASID 0, page 0.

======================  ==========  ===============================================
Ingress field (80)      Bits        Meaning
======================  ==========  ===============================================
reserved                [79:77]     ignored
parity                  [76:69]     bit 69+i is even parity of entry byte i
last                    [68]        closes the batch
core                    [67:64]     posting core, local number
entry                   [63:0]      entry
======================  ==========  ===============================================

Even parity means that ``parity[69+i]`` equals the XOR of entry bits
[8i+7:8i].

======================  ==========  ===============================================
Upload field (69)       Bits        Meaning
======================  ==========  ===============================================
last                    [68]        final flit of the stream
core                    [67:64]     originating core, local number
entry                   [63:0]      entry after parity and flush replacement
======================  ==========  ===============================================

======================  ==========  ===============================================
Egress field (96)       Bits        Meaning
======================  ==========  ===============================================
mask                    [95:80]     bit k set: local core k must process the flit
sync                    [79]        1 for the sync that ends a batch
tag                     [78:74]     batch tag of the entry or sync
entry                   [73:10]     entry, 0 in a sync
cpl_valid               [9]         a completion rides in this flit
cpl_core                [8:5]       local core that receives the completion
cpl_tag                 [4:0]       tag of the completed batch
======================  ==========  ===============================================

A flit carrying no entry and no sync has mask, sync, tag and entry 0. A flit
without a completion has the three cpl fields 0. A flit with mask 0 and no
completion never appears on the mesh.

======================  ==========  ===============================================
Ack field (96)          Bits        Meaning
======================  ==========  ===============================================
valid, lane k           [6k+5]      local core k acks
tag, lane k             [6k+4:6k]   tag of the sync it acks
======================  ==========  ===============================================

Link handshakes
===============

On every mesh link a transfer happens at a rising edge of ``clk`` where valid
and ready are both 1. The sender holds its data stable while valid is 1 and
ready is 0.

* ``ingress_ready`` is a flop that depends only on state. It is 1 when the
  two-entry skid buffer behind the port register is empty, the cluster is out
  of reset and ``config_ingress_enable`` is 1. Every post accepted is kept, in
  arrival order.
* ``ack_ready`` is 1 whenever the cluster is out of reset. Acks are never held
  back.
* ``egress_valid`` stays 1 with its data until ``egress_ready``. Flits leave in
  the order they arrived from the hub.

The hub-cluster links have no ready. ``hub_upload_request`` and
``hub_mcast_credit`` are one-cycle pulses, one per event. The hub grants only
against counted requests and keeps grants issued minus last flits received at
2 or less per port. It sends a flit only with a credit. Each output starts
with 10 credits (``MCAST_CREDITS``) after ``rst_n``.

Configuration registers
=======================

The registers are on ``pclk``, APB3 (``psel``, ``penable``, ``pready``), 12-bit
byte address and 32-bit data. Reads never wait.

========  ==================  ======  ====================  ==========================================
Address   Name                Access  Reset                 Fields
========  ==================  ======  ====================  ==========================================
0x000     CONTROL             RW      see below             [15:0] QUIET_CYCLES, [16] MASK_HOLD,
                                                            [31:17] read 0
0x004     STATUS              RO      see fields            [0] UPDATE_BUSY, [1] CORE_IN_RESET
0x008     SNAPSHOT            WO      --                    any write starts an update with counters
0x010+8d  DOMAINd_MASK_LO     RW      0xFFFF_FFFF           cores 31 to 0 of domain d (d = 0 to 3)
0x014+8d  DOMAINd_MASK_HI     RW      0xFFFF_FFFF           cores 63 to 32 of domain d
0x040     POSTS               RO      0                     posts accepted
0x044     PARITY_ERRORS       RO      0                     posts with a parity error
0x048     DUPLICATES          RO      0                     entries dropped by the merge
0x04C     STRAY_ACKS          RO      0                     ack lanes dropped
0x050     COMPLETIONS         RO      0                     completions sent
========  ==================  ======  ====================  ==========================================

CONTROL resets to 0x0000_0200 (QUIET_CYCLES = 512) in releases 1.0 to 1.2,
1.1.1, 1.1.2 and the spare base of release 1.3, and to 0x0000_025A
(QUIET_CYCLES = 602) in release 1.3's 1.0 GHz top after its metal-only change
and in releases 1.4, 1.5, 1.5.1 and 1.5.2. MASK_HOLD resets to 0 in every release that has
it.

UPDATE_BUSY is 1 while an update is in flight, including the full update
after a reset. UPDATE_BUSY is also 1 while the clk domain is in reset.
CORE_IN_RESET is 1 while the clk domain is in reset as seen in the pclk
domain. The counters hold the values of the last snapshot. They are 32 bits
and wrap. In the clk domain, POSTS, PARITY_ERRORS, DUPLICATES and STRAY_ACKS
count the sums of all four clusters' events, COMPLETIONS counts the hub's,
and all five are reset by ``rst_n``. The five counters are captured in the
same ``clk`` cycle. The counters read 0 after ``presetn`` until the next
snapshot.

A read of an address not in the table returns 0 with ``apb_pslverr`` = 1. A
write to a RO register or to an unlisted address has no effect and ends at
once with ``apb_pslverr`` = 1, also while an update is in flight. A read of
SNAPSHOT returns 0 without an error.

An update copies QUIET_CYCLES, MASK_HOLD and the four domain masks into the
clk domain and returns a snapshot of the five counters, which the pclk side
loads into its counter registers. The shadow masks load only at an update
that carries MASK_HOLD = 0. A write to CONTROL, to a DOMAIN register or to
SNAPSHOT starts an update.

After ``rst_n``, the shadow masks are all ones and QUIET_CYCLES is 512 (602
in release 1.3's 1.0 GHz top and in releases 1.4, 1.5, 1.5.1 and 1.5.2).
``config_ingress_enable`` is 0 until the first update after ``rst_n`` lands.
``config_quiet`` is 1 from ``rst_n`` until QUIET_CYCLES cycles after that
landing, counted from the landed value. ``presetn`` alone starts no quiet
time.

Quiet time and ack delay
------------------------

QUIET_CYCLES and the ack delay that the engine sustains at full rate are
counted in ``clk`` cycles, so their length in time depends on the grade.
Releases 1.0, 1.1, 1.1.1 and 1.1.2 run ``clk`` at 1.176 ns (850 MHz), and
the 1.0 GHz grade of releases 1.2 to 1.5, 1.5.1 and 1.5.2 at 1.000 ns.

=========================================  ======  ========  ========
Figure                                     Cycles  850 MHz   1.0 GHz
=========================================  ======  ========  ========
Longest round trip at full rate            386     454 ns    386 ns
=========================================  ======  ========  ========

The reset value of QUIET_CYCLES is set for each release so that, from release
1.3 on, the quiet time at QUIET_CYCLES' reset value is 602 ns in both grades.

=================================  ===========  ================  ==============
Release and grade                  ``clk``      QUIET_CYCLES      Quiet time
                                                at reset          at reset
=================================  ===========  ================  ==============
1.0 to 1.1.2, 850 MHz              1.176 ns     512 (0x0200)      602 ns
1.2, 1.0 GHz grade                 1.000 ns     512 (0x0200)      512 ns
1.3 spare base, 1.0 GHz            1.000 ns     512 (0x0200)      512 ns
1.3 after the ECO, 1.0 GHz         1.000 ns     602 (0x025A)      602 ns
1.4 to 1.5.2, 1.0 GHz              1.000 ns     602 (0x025A)      602 ns
=================================  ===========  ================  ==============

The quiet time must be longer than the slowest sync-to-ack time of any core
plus the mesh delay. An ack that arrives after the quiet time has ended can
clear the bit of the next batch that takes its tag, before that core has
invalidated anything. You program QUIET_CYCLES from the clock period of the
grade you run, as the time you need divided by that period and rounded up.
Carry no value over from 850 MHz, because the same count is 15% shorter at
1.0 GHz. QUIET_CYCLES returns to its reset value after ``presetn``, so you
write it again after every ``presetn`` unless the reset value gives the time
you need. Release 1.2's 1.0 GHz grade resets to 512 cycles, which is only
512 ns.

The round trip counts from the cycle the sync leaves the hub to the cycle the
last ack of its batch reaches the hub, through the top's stations and the
mesh. The engine retires a 16-entry batch every 17 cycles while the round
trip is at most 17N - 22 cycles, with N = ``BATCHES_IN_FLIGHT`` = 24 (see the
Duiker-TSE specification, section Throughput and tags). A longer round trip
lowers the rate and never stops the engine.

Changing masks with MASK_HOLD
-----------------------------

A domain mask is two APB words, and each write starts an update of its own.
Without MASK_HOLD, an entry multicast between the two half-updates goes to
one new and one old half. A core moved from one half to the other is then
never invalidated, and the batch still completes. MASK_HOLD removes this
window. To change one or more masks, you write:

1. CONTROL with MASK_HOLD = 1 and the QUIET_CYCLES you want,
2. the mask words, in any order,
3. CONTROL with MASK_HOLD = 0.

You do not need to poll between the writes. Each is held while the previous
update is in flight, and MASK_HOLD stays unchanged while an update is in
flight, like the masks. The update that clears MASK_HOLD loads all four
masks in one ``clk`` cycle. You can rely on the following:

* Until the update that clears MASK_HOLD lands, every entry and sync is sent
  with the masks in force before MASK_HOLD was set, each mask whole.
* Once STATUS.UPDATE_BUSY reads 0 after the write that clears MASK_HOLD,
  every entry and sync multicast from then on uses the new masks, each whole.
  An entry is multicast in the cycle the hub's outputs take it, so one that
  waits for an egress credit goes out under the masks in force then. Releases
  1.1 to 1.5 break this for such an entry (release notes, Known defects).
* A batch in flight at the switch can have entries sent under both sets of
  masks, as in release 1.0, and its sync mask on each cluster is the OR of
  the targets actually sent there.
* Posts, uploads, acks and completions are not affected.

The resets treat MASK_HOLD as part of CONTROL. ``rst_n`` alone sets the
shadow masks to all ones, and if MASK_HOLD is still 1 the full update after
the release leaves them all ones until an update clears MASK_HOLD. All ones
can only widen the targets. ``presetn`` alone clears MASK_HOLD and resets the
mask words to all ones, which the full update after the release loads. Both
resets together behave as ``presetn``. A CONTROL write while the core domain
is in reset completes at once and starts no update, and the full update after
the release carries its MASK_HOLD.

MASK_HOLD is in release 1.1, made as an ECO on release 1.0's top. Release 1.0
reads bit 16 as 0 and ignores a write to it, so this sequence on release 1.0
changes the masks one half at a time.

Where requests meet
===================

================================================  ============================================================
Case                                              Outcome
================================================  ============================================================
Two posts for one core queue                      Written in arrival order. Only one post enters the cluster
                                                  per cycle, so they never meet in one cycle.
Posts of several cores of one cluster             Kept in arrival order at the port. Their batches upload in
                                                  round-robin order over cores with a closed batch.
Post to a full core queue                         Waits at the head of the skid buffer and stalls the whole
                                                  ingress of that cluster until the queue drains. It is never
                                                  dropped and never overwrites an entry.
Post with a parity error                          Kept with its entry replaced by ``FLUSH_ALL_ENTRY`` (core
                                                  and last kept). Counted in PARITY_ERRORS.
First post from a core after ``rst_n``            Kept with its entry replaced by ``FLUSH_ALL_ENTRY`` (core
                                                  and last kept). Not counted as a parity error. One per core.
                                                  A first post that also has a parity error is counted in
                                                  PARITY_ERRORS.
Post that repeats an entry of its batch           Dropped and counted in DUPLICATES, except the closing entry
                                                  of the batch, which always goes up with ``last``.
16th entry of a batch without ``last``            Closes the batch. Cores must still set ``last`` on the
                                                  final entry of every batch.
Closed batches of several clusters                Upload in the order the hub grants (round-robin over ports).
                                                  They multicast in the order their last flit arrived, ties to
                                                  the lower cluster number. In releases 1.1.2 and 1.5.2 a
                                                  cluster that waits for a bank is granted after at most 15
                                                  grants to other clusters (specification, Bank hand-over).
Two streams for one hub SRAM bank                 Never granted together. Two streams run at once only in
                                                  different banks.
All tags in use                                   The multicast stalls. Uploads go on while slots are free.
Acks for one tag in one cycle from four clusters  All lanes clear their bits in that cycle. If the vector is
                                                  then empty, the batch is done in that cycle.
Two acks for one core and tag                     The first forwarded clears the expected bit. The second is
                                                  dropped and counted as a stray ack.
Ack for a tag ``>= BATCHES_IN_FLIGHT``            Dropped in the cluster and counted. The hub ignores it.
Ack during the quiet time                         Dropped and counted. No multicast starts.
Several batches done in one cycle                 The oldest eligible one completes. The others follow, one per
                                                  cycle.
Younger batch done before an older one of the     Waits until the older one has completed. Completions reach
same originator                                   each core in posting order.
Oldest done batch without a credit on its output  Skipped. A younger eligible batch for another output
                                                  completes, so one stalled egress does not block the others.
Completion and an entry or sync in one cycle      Sent in one flit. The entry and sync fields carry the
for one output                                    multicast, the cpl fields the completion, and the flit takes
                                                  one credit. The mask may then be 0 on that output.
Completion and a multicast flit with mask 0       The flit is kept and sent to the mesh with mask 0.
Tag freed by a completion                         Can be allocated from the next cycle on, never in the same
                                                  cycle.
Configuration write during an update              Held with ``apb_pready`` = 0 until that update's
                                                  acknowledgement returns. It then completes and starts a new
                                                  update. No write is lost.
Two halves of a mask written back to back         The second write is held as above. Without MASK_HOLD each
                                                  half lands on its own, so entries may go to the old mask,
                                                  the new one or one half of each, and the sync mask is the
                                                  OR of the targets actually sent.
Mask words written under MASK_HOLD                Each write is held as above and starts an update that
                                                  leaves the shadow masks unchanged. Entries and syncs use
                                                  the masks from before MASK_HOLD was set, each whole, until
                                                  the update that clears MASK_HOLD lands.
Batch in flight when MASK_HOLD clears             Entries sent before the clearing update lands use the old
                                                  masks and later ones the new masks, each whole. The sync
                                                  mask is the OR of the targets actually sent.
APB read while an update is in flight             Completes at once with the pclk register value.
APB read while the core domain is in reset        Completes at once. RW registers return their pclk values,
                                                  STATUS shows CORE_IN_RESET = 1, counters return the last
                                                  snapshot.
APB write while the core domain is in reset       Completes at once and starts no update. The value is sent by
                                                  the full update after the release. A SNAPSHOT write then ends
                                                  with ``apb_pslverr`` = 1.
Write to SNAPSHOT during an update                Held like any configuration write, then starts an update
                                                  that also copies the counters.
``presetn`` during an update                      The update is lost. After the release, once both resets are
                                                  inactive, one full update is sent.
``rst_n`` during an update                        Same as for ``presetn``. ``config_ingress_enable`` stays 0
                                                  until the full update after the release lands.
``rst_n`` with MASK_HOLD = 1                      The shadow masks are all ones. The full update after the
                                                  release carries MASK_HOLD and leaves them all ones until an
                                                  update clears MASK_HOLD.
``presetn`` with MASK_HOLD = 1                    MASK_HOLD clears with the rest of CONTROL and the mask
                                                  words return to all ones, so words written under MASK_HOLD
                                                  are lost. The shadow keeps the masks from before MASK_HOLD
                                                  was set until the full update after the release loads the
                                                  all-ones masks.
Both resets with MASK_HOLD = 1                    As for ``presetn``.
Counter event and snapshot in one cycle           The event is counted. Whether it is in this snapshot or the
                                                  next is not specified.
================================================  ============================================================

Resets at the ports
===================

The resets reach the ports a few edges after they are asserted. ``rst_n``
passes the two plain flops of its synchronizer and the partition's port
register, so ``ingress_ready``, ``ack_ready`` and ``egress_valid`` fall at the
fourth ``clk`` edge after ``rst_n`` falls. A post or ack taken at the first
four edges is dropped with the reset. The ports stay at 0 until the partition
has left reset, and ``ingress_ready`` stays 0 until the first update after
``rst_n`` lands. The ``hub_*`` valid outputs are 0 in reset.

``presetn`` passes the two plain flops of its synchronizer, so ``apb_pready``
is 0 from the third ``pclk`` edge after ``presetn`` falls until the release. A
transfer can still complete at the first three edges, and a write completed
there is overwritten by the reset. An access in the first cycle after the
release is served with the reset values.

A reset of the clk domain alone drops every queued and in-flight batch and
sends no completion for them. Flits already accepted by the mesh stop are not
recalled. Each reset must be held low for at least 8 ``pclk`` cycles with both
clocks running.
