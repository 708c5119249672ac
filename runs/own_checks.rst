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
``own-scan_shift-top``          its ``scan_out``, and at the top through the partitions'
                                routed netlists as well. Every scan flop must lie on
                                exactly one chain, clocked by one clock. The netlist is
                                then simulated in shift mode (``scan_en`` and
                                ``scan_mode`` at 1, every other input at 0) on the kit's
                                cell models, each chain on its own clock (clk 10 ns,
                                pclk 14 ns). A pattern of twice the longest chain plus
                                100 bits (alternating bits, then random ones) goes into
                                every chain, and each ``scan_out`` must give exactly
                                that pattern after exactly the traced length, inverted
                                where the trace says so.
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
                                is the one 30 x 30 um placement blockage. It must lie
                                wholly in the southwest quadrant and west of the hub,
                                with no cell and no signal or supply shape over it on M1
                                to M7.
``own-clock_tree-top``          The final netlists and parasitics of every level are read
                                flat, as for flat timing, at SS, TT and FF. The ten tap
                                buffers must arrive within 20 ps of each other, every
                                register of ``clk`` within 590 ps of the port, any two
                                registers within 100 ps of each other, and every pin of
                                the clock network at TT within a 60 ps slew, the
                                sign-off's clock-pin limit for this kit.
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

All checks ran in ``make signoff`` on a clean checkout of commit ed4af0c
(record Release 1.0), on the final layouts of every level, and passed.

==========================  ===========================================  ========
Check                       Figures                                      Result
==========================  ===========================================  ========
Scan shift, cluster         4 chains of 940 flops, all true, 3,760 of    PASS
                            3,760 scan flops on chains
Scan shift, hub             3 chains of 1,286 flops (true) and one of    PASS
                            1,283 (inverted), 5,141 of 5,141 on chains
Scan shift, top             24 chains through the whole top: 16 through  PASS
                            the clusters (940), 4 through the hub, the
                            top's own 572, 572, 571 (clk) and 471
                            (pclk), the 16 flops of the four reset
                            synchronizers off them
Four-state reset, top RTL   every control signal known after reset,      PASS
                            first update and quiet time done
Four-state reset, cluster   every control output and control register    PASS
netlist                     known, 2,359 datapath flops unknown
Four-state reset, hub       every control output and control register    PASS
netlist                     known, 2,430 datapath flops unknown
Four-state reset, top       every control output and control register    PASS
netlist                     known through the partitions, 10,822
                            datapath flops unknown
Shares, cluster             hold 2.54%, SLVT 0.06%, utilization 54.11%   PASS
Shares, hub                 hold 2.98%, SLVT 2.20%, utilization 51.14%   PASS
Shares, top                 hold 5.72%, SLVT 0.01%                       PASS
Channels, top               Channels of 7.25, 7.25, 11.50, 11.50 and 0   PASS
                            um, keep-out at x 5 to 35 um, y 54.8 to
                            84.8 um, empty of cells and shapes
Clock tree, top (flat)      SS: taps 6.7 ps, insertion 384.8 ps, skew    PASS
                            78.6 ps. FF: 4.1, 248.4 and 59.2 ps. TT:
                            clock slew 38.2 ps
==========================  ===========================================  ========

Sign-off reports the cluster's utilization as 54.21% by a count of its
own, 0.1 point above the shares check. The difference was not traced.

The shares check reports the counts behind each figure, for example::

    shares: 14591 cells, 2428.0 um2; macros 561.8 um2; taps 19.5 um2; core 5561.9 um2
    shares: hold repair inserted 896 cells (54.1 um2) and resized 106 port buffers into delay cells (7.5 um2)
    shares: PASS utilization 54.11% against 54% (within 1 point)

On the earlier outline (layouts of commit 0639357) both partitions failed
their utilization target after routing, at 57.30% and 55.54%, while placed
they had met it. The outline was sized again for the routed stage
(``runs/floorplan_outline.rst``). The channels check then failed on the
new die, because it held the keep-out to the corners of the old one::

    channels: FAIL keep-out blockage at 5.0 53.18 35.0 83.18 um
    channels: FAIL no cell in the keep-out (1 found: u_cluster2)

It now finds the keep-out by its size and judges its place by the
requirements' rule, the southwest quadrant.

Failing on bad inputs
---------------------

``make own-checks-bad`` passed on 25 December 2026, on the layouts of
commit 6ad7839: every check failed on each of its spoiled inputs, with the
finding it was meant to make.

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
Scan shift, top      Chain 21 cut at flop 400, and flop 400 of   Tracing stops, chain 21 misses every
                     chain 21 fed from flop 397                  bit or shifts as 570 flops
Channels             Cluster 1 moved 5 um east, the keep-out     Channel of 12.25 um, keep-out over
                     moved 40 um north across the centre line,   the centre line, cells and shapes
                     a buffer moved into it, an M3 wire drawn    in the keep-out
                     across it
Clock tree           The tap buffer of cluster 1 swapped for     Tap spread of 88.5 ps (SS), 56.8 ps
                     the kit's slowest delay cell (HB4)          (TT) and 39.9 ps (FF)
===================  ==========================================  ====================================

The partition scan rows were run on both partitions, and the shares rows on
both. These lines come from the logs of the cluster and the top::

    scan: FAIL chain 1: 0 scan inputs reached after 400 flops (nothing)
    scan: chain 1 FAIL, 1980 of 1980 bits differ at length 940
    scan: FAIL chain 1: 2 scan inputs reached after 398 flops (\u_merge.g_row[10].entry_q[47]$_DFF_P_, ...)
    scan: chain 1 FAIL, 791 of 1980 bits differ at length 940
    scan: chain 1 shifts as 938 flops, true
    reset: FAIL egress_valid unknown in 2840 samples, first at 87.024 ns
    shares: FAIL SLVT 5811 cells, 40.03% of cells (limit 32%)
    shares: FAIL hold cells 12.02% of cell area (limit under 8%)
    channels: FAIL channel between the north clusters 12.25 um (at most 12)
    channels: FAIL keep-out at 5.00 94.80 35.00 124.80 um lies wholly in the southwest quadrant (centre 120.96 86.40 um)
    clocks: FAIL taps spread over 88.5 ps (at most 20), 10 taps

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
left to the sign-off's timing check. Flat timing is a target of its own
(``make flat-timing``, ``runs/flat_timing.rst``).

The clock-tree check takes skew over every pair of registers, related by a
path or not, on the late arrivals. That is stricter than the sign-off's
skew between related registers, and it leaves 0.5 ps at SS. The check was
added after the layouts were routed, so the layouts were not built to it.

Four-state reset of the routed netlists
---------------------------------------

The RTL run above misses a register without reset wherever its ``else``
branch loads a constant, so the same check also runs on each level's routed
netlist, where every flop starts unknown. The targets are
``own-four_state_reset-cluster``, ``own-four_state_reset-hub`` and
``own-four_state_reset-top-netlist``. Each reads ``build/tse_LEVEL/final.v`` by
default (``RESET_NETLIST_cluster``, ``RESET_NETLIST_hub``,
``RESET_NETLIST_top``). The top is simulated whole, with both partitions'
netlists inside it, on the kit's RVT cell models (clock gate included), the
SRAM model and no specify paths, as in the scan check.

The resets are applied as the Duiker-TSE specification, section Resets, and
the integration notes, section Resets, give them. At the top both resets are
held low for 8 pclk cycles (80 ns) with both clocks running and then released,
followed by 300 pclk cycles of idle operation. A partition takes its
synchronized ``rst_n`` directly, which is held low for 68 clk cycles (80 ns)
and then released, followed by 300 clk cycles with ``config_quiet`` at 1 and
ingress disabled, and 300 more with ``config_quiet`` at 0 and ingress enabled.
``scan_en`` and ``scan_mode`` are held at 0. Every valid and other control
input is held at 0, and every payload input (``*_data``, ``apb_paddr``,
``apb_pwdata``) is driven unknown, because a sender may drive anything there
while its valid is low.

The check fails if any of the following is found:

* A control output port is unknown at a falling edge of either clock, from
  the last edge in reset to the end of the run. The control outputs are every
  output except ``*_data``, ``apb_prdata`` and ``scan_out``.
* An ``ingress*_ready`` port is not 1 at the end. At the top this shows that
  the first update landed and the quiet time ended.
* A flop or clock gate is still unknown at the end and its register is not a
  datapath register.

A register counts as datapath only if the RTL gives it no reset and every read
of it is qualified in the same cycle by a register that reset clears (a valid
bit, an occupancy count, or a row's in-flight or in-use bit). Its value then
reaches no control output and no register with a reset while that qualifier
is clear. Every other register is a control register and must be known. The
datapath registers are listed in the script by module and RTL name, each with
its qualifier. They were taken from ``rtl/*.sv`` by reading every
``always_ff`` block without a reset.

Results
~~~~~~~

The current routed netlists (``build/tse_LEVEL/route.v``, written on 25
December 2026 at 10:31) were checked by overriding the three netlist
variables, because ``final.v`` does not exist yet.

=================  ============  =========================  =========================  ======
Level              Flops and     Unknown after reset        Control outputs            Result
                   clock gates
=================  ============  =========================  =========================  ======
Cluster            3,787         2,615, of them 256         11 ports, all known        FAIL
                                 control
Hub                5,171         2,430, all datapath        9 ports, all known         PASS
Top with           22,524        11,846, of them 1,024      14 ports, all known,       FAIL
partitions                       control                    ingress ready at the end
=================  ============  =========================  =========================  ======

No control output was unknown at any level. The one control register left
unknown is ``last_flag_q`` in the cluster queues (256 flops in each cluster,
1,024 at the top)::

    reset: FAIL control register tse_cluster u_queue.last_flag_q[] unknown in 256 flops (u_queue.last_flag_q[0][0]$_DFFE_PP_)
    reset: FAIL control register tse_cluster u_queue.last_flag_q[] unknown in 1024 flops (u_cluster0.u_queue.last_flag_q[0][0]$_DFFE_PP_)

The batch-end flags have no reset and are written only when their slot is
written. At each stream start the whole 16-bit row of the picked core is
copied into ``stream_flags_q``, which reset clears and which decides
``stream_ending``. The flags of slots never written since reset enter that
register unknown. A stream reads only the written slots up to the one that
closed its batch, so no unknown flag has been seen to reach ``read_last`` or a
port. The flag row is nonetheless copied into a control register without a
qualifier, so the rule counts it as control. Resetting ``last_flag_q`` removes
the finding. With that change in a copy of the RTL, synthesis gave 12,081
cells and 2,487.8 um2 against 12,040 cells and 2,483.7 um2 unchanged. The
check then passed on the synthesized cluster netlist, with 2,359 flops unknown
and none of them control. The routed netlists were not rebuilt.

The datapath registers left unknown are these:

=========  ======================================  ===========================================
Module     Registers                               Qualifier
=========  ======================================  ===========================================
Cluster    ``u_ingress.port_data_q``               ``port_valid_q`` and ``ready_seen_q``
Cluster    ``u_ingress.g_skid_row[].flit_q``       ``skid_count_q`` nonzero
Cluster    ``u_merge.compare_entry_q``             ``compare_valid_q``, ``row_valid_q``
Cluster    ``u_merge.g_row[].entry_q``             ``row_valid_q``
Cluster    ``u_egress.mcast_data_q``               ``mcast_valid_q``
Cluster    ``u_egress.g_row[].flit_q``             ``count_q`` nonzero
Cluster    ``u_acks.ack_data_q``                   ``ack_valid_q`` and ``ready_seen_q``
Hub        ``upload_data_q[]``, ``ack_data_q[]``   ``upload_valid_q``, ``ack_valid_q``
Hub        ``u_upload.write_address_q[]``,         ``write_enable_q``, ``write_last_q``
           ``write_data_q[]``,
           ``write_originator_q[]``
Hub        ``u_upload.queue_q[]``,                 ``queue_count_q`` nonzero, head slot only
           ``last_index_q[]``, ``originator_q[]``
Hub        ``u_retire.originator_q[]``,            the tag's ``in_flight_q`` or ``pick_q`` bit,
           ``cluster_q[]``, ``older_q[]``,         rows written whole at allocation
           ``blocker_q[]``
=========  ======================================  ===========================================

The hub's port payload registers are known at the top, because the clusters
reset their link outputs. The partitions' port registers ``rst_n_q``,
``reset_n``, ``port_valid_q`` (ingress) and ``ack_valid_q`` (acks) have no
reset either. They are control registers, known one edge after a known input,
and were known in every run.

Failing on bad inputs
~~~~~~~~~~~~~~~~~~~~~

Each ``-bad`` target writes a copy of the netlist in which one control flop
takes its D input from ``1'bx``, as if its reset logic had been cut. It then
requires the check to fail with a finding at a named control output and one
for the flop's register. All three were run on the ``route.v`` netlists and
passed.

=============  ================================  ====================================================
Level          Spoiled flop                      Findings
=============  ================================  ====================================================
Cluster        ``u_egress.count_q[0]``           ``egress_valid`` unknown from 82.6 ns, ``count_q``,
                                                 ``read_q``, ``egress_valid`` and ``egress_data``
                                                 unknown
Hub            ``u_upload.requested_q[0][0]``    ``cluster0..3_upload_grant`` unknown from 83.8 ns,
                                                 15 control registers of the upload unit unknown
Top            ``u_config.ingress_enable_q``     ``ingress0..3_ready`` unknown from 88.5 ns and at the
                                                 end, ``config_ingress_enable_q`` and
                                                 ``config_quiet_q`` in all four clusters unknown
=============  ================================  ====================================================

A simulation that stops before its summary also fails. In a trial on a
synthesized netlist, whose first line is a comment that the netlist reader
does not take, the testbench did not compile, and the check reported
``reset: FAIL no result from the simulation``.

The check proves known values only along the idle run. A register that is
loaded only by traffic, such as ``stream_flags_q`` above, is judged by the
rule from the RTL, not by simulation. ``make own-checks`` and ``make
own-checks-bad`` were not run as a whole, and the default ``final.v`` inputs
were not checked.

Spare flops
-----------

Release 1.3 puts spare cells into the 1.0 GHz grade's layouts. A spare flop
(``spare_gN_dff``, a ``DFFHQNx1``) has its clock and data on its group's
tie cell and its output open, so it is on no chain, never sees a clock edge
and stays unknown after reset. The checks that see every flop list each
spare flop by its ``spare_`` prefix with that reason, and fail if its clock
or data is not driven by a TIELO or its output drives anything. Without
spare flops they print exactly as before.

========================================  ==========================================================
Check                                     What it prints for a good spare flop
========================================  ==========================================================
Scan chains (``checks/scan_chains.py``)   ``spare flop ... on no chain, its clock and D tied low and
                                          its output open``
Scan shift (``checks/scan_shift_tb.sv``)  ``spare flop ... on no chain, no clock edge in N cycles``
Four-state reset                          ``spare flop ... unknown after reset, never clocked with its
                                          clock and D tied low, excused because its output is open``
Unconstrained endpoints (flow stages and  ``spare flop ... unclocked by design, CLK and D tied low and
hand-off read-back)                       its output open``, then the other findings as before
========================================  ==========================================================

The ``-spares`` targets of ``tools/checks.mk`` add one tied group of twelve
cells to a copy of a level's final netlist, and a spoiled copy in which the
first synthesized cell's A input is moved onto the spare flop's output. Each
check must pass the good copy and list the flop, and fail the spoiled one
on the flop. On the 1.0 GHz grade's final netlists at commit 3fb956c (``make
own-scan_shift-LEVEL-spares``, ``own-four_state_reset-LEVEL-spares``, log
lines below for the cluster), all six passed.

::

    scan: spare flop spare_g99_dff on no chain, its clock and D tied low and its output open
    scan: spare flop spare_g99_dff on no chain, no clock edge in 2921 cycles
    scan: PASS, every chain
    scan: FAIL spare flop spare_g99_dff QN drives 1 loads (_11903_ A)
    bad: loaded spare flop caught
    reset: FAIL spare flop tse_cluster spare_g99_dff QN drives 1 loads (_11903_ A)
    bad: loaded spare flop caught

The flow's unconstrained-endpoint check was tested in a scratch session on
a copy of the grade cluster's placed database with a group added, once
tied and once with the flop's output on a load, and stopped only on the
second. The same checks failed every spare flop of the first spare layouts,
whose stage had left the flops' clock pins unconnected (Spare base of the
1.0 GHz grade, the run record).
