Own checks
==========

These checks cover the targets that the sign-off command does not measure.
Each has a make target that prints its progress, exits non-zero on a failure
and fails when its input is missing. Every check also has a ``-bad`` target
(the shares check at the partitions only) that spoils its input and passes
only if the check catches every spoiled copy.
Logs and spoiled copies go to ``build/checks``. You run all of them with
``make own-checks`` and ``make own-checks-bad``.

Checks
------

==============================  ===========================================================
Target                          What it checks
==============================  ===========================================================
``own-scan_shift-cluster``      The routed netlist's chains are traced from each
``own-scan_shift-hub``          ``scan_in`` through buffers, delay cells and inverters to
                                its ``scan_out``. Every scan flop must lie on exactly one
                                chain. The netlist is then simulated in shift mode
                                (``scan_en`` and ``scan_mode`` at 1, 10 ns clock, every
                                other input at 0) on the kit's cell models. A pattern of
                                twice the longest chain plus 100 bits (alternating bits,
                                then random ones) goes into every chain, and each
                                ``scan_out`` must give exactly that pattern after exactly
                                the traced length, inverted where the trace says so.
``own-four_state_reset-top``    The top's RTL runs in four states with both clocks. Both
                                resets are held low for 8 pclk cycles (80 ns) with every
                                other input at 0, then released. From the eighth pclk
                                edge in reset to 300 pclk cycles after the release, every
                                control signal is sampled at each falling edge of either
                                clock and must be 0 or 1. The run must also see the first
                                update land and the quiet time end.
``own-layout_shares-LEVEL``     The routed database of the cluster, the hub or the top is
                                read. Hold cells must stay under 8% of the standard-cell
                                area, SLVT cells at or under 32% of the cells, and the
                                partition's utilization within 1 point of its target (54%
                                cluster, 52% hub), as the floorplan check holds it.
``own-channels-top``            The routed top's plain channels between the partitions and
                                beside the hub must be at most 12 um wide. The keep-out
                                blockage must stand at x 5 to 35 um, y 53.18 to 83.18 um,
                                with no cell and no signal or supply shape over it on M1
                                to M7.
==============================  ===========================================================

The control signals of the reset check are the top's ``apb_pready``,
``apb_pslverr``, ``ingress*_ready``, ``egress*_valid`` and ``ack*_ready``, the
link signals on both sides of the stations (upload request, valid and grant,
multicast valid and credit, ack valid), ``config_ingress_enable``,
``config_quiet``, the update request and acknowledgement, and every
partition's event outputs.

Hold cells are the cells that hold repair inserted (named ``hold<N>``) and
the port buffers that it resized into the kit's delay cells (HB). Neither
synthesis nor placement uses a delay cell, so both are counted in full. The
netlist's LVT and SLVT cells are simulated as their RVT twins, because the
kit has Verilog models of RVT cells only and the function is the same.

Results on the current layouts
------------------------------

The partitions were checked on ``build/tse_cluster/route.*`` and
``build/tse_hub/route.*`` of 05:45 UTC, and the top on
``build/tse_top/route.odb`` of 06:12 UTC on 25 December 2026, while the top's
routing was still being worked on.

==========================  ===========================================  ========
Check                       Figures                                      Result
==========================  ===========================================  ========
Scan shift, cluster         4 chains of 940 flops, all true, 3,760 of    PASS
                            3,760 scan flops on chains
Scan shift, hub             3 chains of 1,286 flops (true) and one of    PASS
                            1,283 (inverted), 5,141 of 5,141 on chains
Four-state reset, top       24 signal groups known from 75 ns to 3,075   PASS
                            ns, first update and quiet time done
Shares, cluster             hold 3.22%, SLVT 0.06%, utilization 57.30%   FAIL
Shares, hub                 hold 4.33%, SLVT 2.44%, utilization 55.54%   FAIL
Shares, top                 hold 3.22%, SLVT 0.12% on the final route    PASS
Channels, top               Channels of 8.11, 8.11, 11.46, 11.54 and 0   PASS
                            um, keep-out empty of cells and shapes
==========================  ===========================================  ========

The shares check reports the counts behind each figure, for example::

    shares: 14515 cells, 2430.7 um2; macros 561.8 um2; taps 18.8 um2; core 5255.3 um2
    shares: hold repair inserted 1022 cells (60.0 um2) and resized 264 port buffers into delay cells (18.4 um2)
    shares: FAIL utilization 57.30% against 54% (within 1 point)

Both partitions miss their utilization target after routing. Placed, they
met it (54.26% and 52.11%, the same script run on ``place.odb``). The clock tree
and hold repair added 1,728 cells to the cluster and 3,040 to the hub, so the
outline must be re-derived from the routed areas, as the Duiker-TSE
specification (section Floorplan) already requires.

The top misses the hold target on its own cells, where hold repair inserted
1,793 cells (119.1 um2) among 9,299 cells of 1,343.9 um2. Counted over the top
and its five partitions together the share would be 4.0% (585.7 of 14,587.7
um2, summed by hand from the three logs). The check judges the top's own
cells, and the target does not say which of the two is meant.

That figure came from an intermediate route of the top, which was replaced.
On the final routed top (``make own-layout_shares-top`` at 08:15 UTC on the
layout of commit d016724) the same check passes::

    shares: hold repair inserted 802 cells (47.3 um2) and resized 0 port buffers into delay cells (0.0 um2)
    shares: PASS hold cells 3.22% of cell area (limit under 8%)
    shares: PASS SLVT 12 cells, 0.12% of cells (limit 32%)

Failing on bad inputs
---------------------

``make own-checks-bad`` passed: every check failed on each of its spoiled
inputs, with the finding it was meant to make.

===================  ==========================================  ====================================
Check                Spoiled input                               Finding
===================  ==========================================  ====================================
Scan shift           Chain 1 cut at the scan input of flop 400   Tracing stops after 400 flops, the
                     (counted from 0)                            simulated chain 1 misses every bit
Scan shift           Flop 400 of chain 1 takes its scan input    Tracing finds two scan inputs on one
                     from flop 397                               net, chain 1 shifts as 938 flops
                                                                 (hub 1,284)
Four-state reset     Reset of ``count_q`` in the cluster egress  ``egress_valid`` unknown from 87 ns
                     FIFO removed in a copy of the RTL
Shares               Two cells in five swapped for SLVT twins    SLVT 40.03% (hub 41.47%)
Shares               Delay cells of a tenth of the cell area     Hold cells 12.02% (hub 13.03%)
                     added under the names ``hold<N>``
Channels             Cluster 1 moved 5 um east, a buffer moved   Channel of 13.11 um, one cell and
                     into the keep-out, an M3 wire drawn         one M3 shape in the keep-out
                     across it
===================  ==========================================  ====================================

The scan rows were run on both partitions, and the shares rows on both. These
lines come from the cluster's logs::

    scan: FAIL chain 1: 0 scan inputs reached after 400 flops (nothing)
    scan: chain 1 FAIL, 1980 of 1980 bits differ at length 940
    scan: FAIL chain 1: 2 scan inputs reached after 398 flops (\u_merge.g_row[10].entry_q[47]$_DFF_P_, ...)
    scan: chain 1 FAIL, 791 of 1980 bits differ at length 940
    scan: chain 1 shifts as 938 flops, true
    reset: FAIL egress_valid unknown in 2840 samples, first at 87.024 ns
    shares: FAIL SLVT 5811 cells, 40.03% of cells (limit 32%)
    shares: FAIL hold cells 12.02% of cell area (limit under 8%)
    channels: FAIL channel between the north clusters 13.11 um (at most 12)
    channels: FAIL no cell in the keep-out (1 found: rebuffer1)
    channels: FAIL no wire in the keep-out on M1 to M7 (1 shapes: M3 1)

The simulations of the spoiled netlists were held against the chains traced
on the clean netlist, because tracing refuses a spoiled one before any
simulation.

The utilization part of the shares check fails on the routed partitions and
passed on the placed ones, so it is seen both ways. In the spoiled RTL the
egress FIFO's own assertion (``fifo_count_in_range``) fails as well. The
``-bad`` target therefore also requires the reset check's own finding in the
log.

Limits of these checks
----------------------

The four-state run is RTL, where an ``if`` on an unknown reset takes the
``else`` branch. The reset synchronizers end in plain flops, so the reset
that the registers see is unknown for their first edges. A register whose
``else`` branch sets a constant is therefore known after those edges even
without a reset. Removing the reset of ``pready_q`` in ``tse_apb_regs`` was
tried and not caught for this reason. The check catches a missing reset only
where the register's next state depends on unknown state, as in the FIFO
count above.

The shift simulation runs without timing (no specify paths), so it proves
the chains' connection and order, not shift-mode hold. Shift-mode timing is
left to the sign-off's timing check. The top's own chains (``scan_in[23:20]``)
and the chains through the whole top have not been simulated. Flat timing
across the hierarchy is not among these checks and has not been run here.
