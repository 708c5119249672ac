First placement of all three levels
===================================

The first synthesized netlists (``BATCHES_IN_FLIGHT`` = 24) were placed at
every level with ``make place-top`` and held to the floorplan and scan targets
with ``make check-floorplan``. Placement is timing driven with the project's
constraints in build mode, then the scan chains are stitched by location and
placed again incrementally, followed by ``repair_design`` and legalization.
Timing is taken at SS with 5% OCV and 35 ps of setup uncertainty on placement
wire estimates and ideal clocks. No clock tree, hold repair or routing has
been run.

Placed figures
--------------

=============  =======  ========  ==========  =====  ======  ========
Level          Cells    Worst     TNS         SLVT   Util.   Chains
               placed   slack     (ps)               (%)
               (ps)
=============  =======  ========  ==========  =====  ======  ========
tse_cluster    12,791   +56.2     0           0.0%   54.30   4 x 940
tse_hub        21,078   +26.0     0           2.5%   52.60   3 x 1,286,
                                                             1 x 1,283
tse_top (own)  6,920    +87.9     0           0.2%   14.8    3 x 572,
                                                             1 x 471
=============  =======  ========  ==========  =====  ======  ========

Every level meets setup at the placed stage, so the aim of a worst slack no
worse than -59 ps holds. The top's utilization is that of its own cells over
the core outside the partitions and the keep-out. Most of its cells lie in the
west section (APB block, configuration and counters) and in the two station
strips. The partitions' timing at the top comes from their placed SS views,
which still have ideal clocks.

The hub's worst paths run from the ack port registers of cluster 0 through
the retire cone (clear, zero test, pick) into ``u_retire.in_flight_q``, the
path that the plan expected to bind. These lines are from
``build/tse_hub/place.timing.rpt``::

    Startpoint: ack_data_q[0][2]$_DFF_P_
    Endpoint: u_retire.in_flight_q[15]$_SDFF_PP0_
     159.21  159.21 v ack_data_q[0][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      97.94  257.15 v rebuffer417/Y (BUFx3_ASAP7_75t_R)
    ...
              26.00   slack (MET)

Cause and fix: port flops away from their pins
----------------------------------------------

In the first placement, timing-driven placement pulled many port registers
towards the logic they feed, because the 60% outside budget of the hub-side
ports leaves their paths slack. Measured from each pin to the nearest flop
that reaches it through buffers and inverters, 306 of 548 cluster ports and 582
of 1,310 hub ports had their register more than 10 um away (worst 95 um and
122 um). That moves wire out of the partition and into the top's share of the
period. Each run of about 4 um of pins now gets a placement region for its
flops and their output inverters, reaching 5 to 7 um in from the core edge.
The hub's link pin ranges were widened from 16 to 32 um and its configuration
pins spread over the whole west edge, so that no region needs to be deeper.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Cluster ports over 10 um   306 of 548    0 (worst 9.2 um)
Hub ports over 10 um       582 of 1,310  0 (worst 9.0 um)
Cluster worst slack        +57.4 ps      +56.2 ps
Hub worst slack            +82.9 ps      +26.0 ps
=========================  ============  ============

The hub lost slack because its ack port registers now stay at the far ends
of the hub, about 120 um apart, and the retire cone between them gets longer
wires. Eight cluster ports and seventeen hub ports reach no flop through
buffers alone (``egress_ready``, the upload and ack valid bits and the
configuration bits among them), because the RTL reads them through logic
before the first register. The check lists them and holds only the others.

Scan
----

Every flop but the 16 flops of the four reset synchronizers was replaced by
its scan twin after the floorplan. Once the chains are stitched, placement
stops if the constraints leave any endpoint untimed or any register without
a clock; no level does. Timing-driven placement buffers
``scan_en`` to every SE pin, and the floorplan check follows that tree through
buffers and inverter pairs. The hub has 5,141 flops on the four chains that
its ports allow, which is 1,286 a chain. That is a little over the usual
1,200, so the hub's limit is set to 1,300; every other chain is under 1,200.

Floorplan check
---------------

``make check-floorplan`` passes at all three levels. It was first shown to
fail on a bad input, a copy of the cluster's placed DEF with one SRAM turned
R90::

    check: FAIL u_queue.g_bank\[0\].u_sram.u_macro is placed R90
    check: FAIL tse_cluster, 1 failed

Before the walk followed repair's buffers and inverter pairs, the same check
failed on the real layouts too: the chains looked broken where repair had
put an inverter pair on a chain net, and ``scan_en`` seemed to reach 0 of
3,787 SE pins.

Early sign-off
--------------

``signoff run signoff/LEVEL.toml --early build/LEVEL/place.def`` gives
SIGNOFF PARTIAL at every level, with lock, placement (taps), sdc, constrained
and exceptions passing. The top's first run failed because the partitions had
no typical view::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner TT: there is no file build/tse_cluster/views/tse_cluster_TT.lib

The views are now written at SS, TT and FF, each in a session of its own.

Not run
-------

Clock trees, hold repair, routing, IR drop and parasitic extraction have not
been run, so no figure here includes clock skew, hold buffers or routed
wires. The partition views carry ideal clocks.
