Trial synthesis
===============

The first synthesis of the full RTL gives the cell counts from which the
floorplan is sized and ``BATCHES_IN_FLIGHT`` is chosen. Every level was
synthesized from the committed RTL at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT cells, every register kept by name, and the constraints of
the build mode. You can repeat it with ``make synth``. The counts include the
two SRAM macros of each partition, and the top is counted without its
partitions.

Counts at the planned value
---------------------------

With ``BATCHES_IN_FLIGHT`` at 16, the levels come out as follows. Worst slack
is the netlist's own timing with ideal clocks and wire loads by fan-out, before
any buffering by the layout, so it reads worse than placed timing will.

===========  ======  =========  =====  ==========  ==========
Level        Cells   Registers  SLVT   Area (um2)  Worst (ps)
===========  ======  =========  =====  ==========  ==========
tse_cluster  11,544  3,632      0.1%   2,399.7     -96.5
tse_hub      13,556  3,873      3.0%   2,537.7     +70.5
tse_top      5,757   2,202      0.3%   894.8       -22.4
===========  ======  =========  =====  ==========  ==========

These lines come from ``build/tse_cluster/summary.txt``::

    cells 11544
    LVT 210
    RVT 11316
    SLVT 16
    registers 3632
    area_um2 2399.7

The SLVT share stays far below the limit of 32% at every level, because
synthesis picks RVT wherever the path allows it. The cluster's worst path runs
from the ingress skid count through one net of 70 loads to the queue's closed
counts (``u_queue.closed_q``), 14 cells deep. That net is left for the layout
to buffer, and placed timing will show whether the path closes. The top's
worst path is the 32-bit POSTS counter.

Choice of batches in flight
---------------------------

``BATCHES_IN_FLIGHT`` sets the rows of the cluster's expected-ack table and the
hub's per-tag retire state (64-bit pending vector, originator, age). The
cluster and the hub were synthesized at five values from a scratch copy of the
RTL in which only this constant was changed. The top holds no table of tags,
so its count stays at 5,757. The total counts four clusters, the hub and the
top. The placed column adds the 10 to 25% that scan, repair, hold buffers and
the clock tree usually add to a synthesized count.

=====  ===========  =======  ===========  ==================
Value  tse_cluster  tse_hub  Total         Placed, estimated
=====  ===========  =======  ===========  ==================
8      10,581       9,351    57,432       63,000 to 72,000
12     11,093       11,337   61,466       68,000 to 77,000
16     11,544       13,556   65,489       72,000 to 82,000
20     11,685       16,123   68,620       75,000 to 86,000
24     12,040       18,738   72,655       80,000 to 91,000
=====  ===========  =======  ===========  ==================

Each step of 4 adds about 120 cells to a cluster and about 2,400 to the hub,
whose retire unit keeps a 64-bit pending vector and more for every tag. Even at 24, the design comes out
24,000 to 35,000 cells below the planned 115,000 as placed, so 24 is the value
that comes nearest the plan. It also raises the round trip that full rate
tolerates to 17 x 24 - 22 = 386 cycles, against 250 at 16. The price is time
in the hub. Its estimated margin falls from 21 ps at 16 to 5 ps at 24, where
the latest path becomes the one from the ack port registers through the
pending-vector clear to the tag's in-flight flag, and the netlist's own worst
slack falls from +70.5 ps to -19.8 ps. This path must be watched at placement.

The package now holds 24. Resynthesized with it, the levels come out as
follows, the top unchanged.

===========  ======  =========  =====  ==========  ==========
Level        Cells   Registers  SLVT   Area (um2)  Worst (ps)
===========  ======  =========  =====  ==========  ==========
tse_cluster  12,040  3,760      0.2%   2,483.7     -104.3
tse_hub      18,738  5,129      2.3%   3,281.8     -19.8
tse_top      5,757   2,202      0.3%   894.8       -22.4
===========  ======  =========  =====  ==========  ==========

At 24 the clusters come out at about 57% of their planned 21,000 cells, the
hub at 94% of its planned 20,000 and the top at 52% of its 11,000. The floorplan should therefore be derived from these areas, not
from the plan's first cut.

What was not checked
--------------------

Hold is not timed in synthesis. The slack figures are estimates without
placement, and they rest on a typical-only view of the SRAM, so they are
estimates in any case. Equivalence of the netlist with the RTL was proved at every
level (``make equiv-cluster``, ``equiv-hub`` and ``equiv-top``) at 16 and
again at 24, but not for the scratch copies at 8, 12 and 20. The early
sign-off run passes on the netlists at 24 at all three levels.
