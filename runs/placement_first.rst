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
tse_cluster    12,699   +57.4     0           0.0%   54.20   4 x 940
tse_hub        20,710   +82.9     0           3.2%   52.38   3 x 1,286,
                                                             1 x 1,283
tse_top (own)  7,279    +97.1     0           0.2%   15.3    3 x 572,
                                                             1 x 471
=============  =======  ========  ==========  =====  ======  ========

Every level meets setup at the placed stage, so the aim of a worst slack no
worse than -59 ps holds with margin. The top's utilization is that of its own
cells over the core outside the partitions and the keep-out; of its cells,
3,745 lie in the west section (APB block, configuration and counters) and
3,502 in the two station strips. The partitions' timing at the top comes from
their placed SS views, which still have ideal clocks.

The cluster's worst paths run from ``egress_ready`` into the egress data
registers, the hub's from ``scan_en`` into the ack port registers. These lines
are from ``build/tse_cluster/place.timing.rpt`` and
``build/tse_hub/place.timing.rpt``::

    Startpoint: egress_ready (input port clocked by clk)
    Endpoint: u_egress.egress_data[74]$_SDFFE_PP0P_
              57.39   slack (MET)

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: ack_data_q[3][58]$_DFF_P_
              82.85   slack (MET)

Scan
----

Every flop but the 16 flops of the four reset synchronizers was replaced by
its scan twin after the floorplan. Timing-driven placement buffers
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
