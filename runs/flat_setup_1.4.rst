Flat setup of release 1.4
=========================

Release 1.4 has a flat setup slack of +17.3 ps at SS, against +37.1 ps for
release 1.3's spare base. In both releases the worst paths run from a die
input ``egressN_ready`` into the egress registers of the cluster behind it.
The worst path of release 1.4 is ``egress2_ready`` into
``u_cluster2/u_egress.egress_data[55]``. In release 1.3 the worst path from
the same port ends at ``u_cluster2/u_egress.credits_owed_q[1]`` (+37.94 ps,
0.9 ps behind ``egress3_ready`` into cluster 3). Both endpoints exist in
both releases, and this record compares both.

The figures of release 1.4 come from the clean run of commit 5cde444, whose
flat timing reads the netlists and SS parasitics of its whole sign-off runs
(``signoff-tse_*_1ghz_lp-full``). Those of release 1.3 come from the spare
base build in ``build/``, where the whole sign-off runs of all three levels
(``signoff-tse_*_1ghz_spare-full``) and the flat outputs are present. Its
final GDS and DEF files match ``runs/release_hashes_1.3.csv``. The flat
reports of both releases already expand the clocks. The paths were timed
again from the same netlists, parasitics and top constraints that
``flow/flat_timing.tcl`` reads, at SS in mode func. This made it possible to
report each edge into both endpoints, the clock arrival at every register
and the other three egress ports. The rerun reproduced the recorded figures
(+37.08 and +17.29 ps).

Cause
-----

The clocks are not the cause. Port budgets count from the register nearest
the die's mean arrival. In release 1.4 that register is clocked 25.2 ps
later, because the revision's trees are deeper. The die's mean late arrival
is 359.1 ps against 334.4 ps, and the mean of every level moved by 23.1 to
25.8 ps. The reference register itself changed, from
``u_cluster0/u_egress.g_row[2].flit_q[34]`` to
``u_cluster2/u_queue.closed_q[5][0]``, and both are behind a clock gate. The
capture register's clock moved by 27.6 ps, so the capture clock is now
2.4 ps closer to the reference than before. Uncertainty (35 ps), derates and
reconvergence pessimism (0 ps) are the same in both releases.

The smaller port-register lead of release 1.4 (``input_port_lead 25`` in
place of the grade's 30) does not enter this path. The early registers of
cluster 2 are the 276 flops behind the mesh inputs (``u_acks.ack_data_q``,
``u_egress.mcast_data_q``, ``u_ingress.port_data_q`` and seven single
flops). They lead the cluster's mean by 19.1 to 28.9 ps in release 1.4 and
by 26.3 to 34.9 ps in release 1.3. The egress data and credit registers are
not among them. ``egress_data[55]`` is clocked 0.1 ps before the cluster's
mean in release 1.4 and 7.1 ps before it in release 1.3.

The drop is in the data path, in two places. The first is the top's buffer
on ``egress2_ready``. It is still the RVT ``BUFx2`` that the top's placement
gives every port, and it takes 35.6 ps on the falling edge. In release 1.3
the repair after the top's clock tree sized all four egress ready buffers to
the LVT ``BUFx3``. In release 1.4 it sized the other three to the LVT
``BUFx6f`` (21.8 ps) and left this one. The buffer stands where it stood in
release 1.3, within 1.3 um of the port and of the cluster's pin, so the wire
did not change. The slower edge also costs the cluster's own port buffer
3.3 ps (26.14 against 22.83 ps behind the other three). The four clusters
are one layout, and ``egress2_ready`` is 15.2 to 15.6 ps behind the other
three ports.

The second is the cluster's cone from ``egress_ready`` into the egress data
registers. It is 48.0 ps slower on the falling edge, with 308.7 ps from the
port buffer to ``egress_data[55]`` against 260.8 ps. The egress block's RTL
is the same in both releases. In release 1.3, repair after the cluster's
tree rebuilt both ends of the cone into an ``AO21x2`` head and a ``NAND3x1``
tail. In release 1.4 the head is a ``NOR2x2`` with eight loads and a 50 ps
slew, into an ``OR2x2`` that synthesis had mapped as ``OR2x4``. The tail is
still the ``AND3x1`` and inverter from synthesis, which is one stage more.
The cone therefore overtook ``credits_owed_q[1]`` as the port's worst
endpoint. The cluster's own sign-off has the same path as its worst,
+20.9 ps, against +28.4 ps into ``credits_owed_q[1]`` in release 1.3.

The path of release 1.4, from its flat report (``flat-1ghz-lp/func.SS.rpt``
of the clean run)::

      1.53  360.03 ^ u_cluster2/u_queue.closed_q[5][0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    500.00  860.03 v input external delay
     35.64  896.87 v input2920/Y (BUFx2_ASAP7_75t_R)
     26.96  923.83 v u_cluster2/port_buffer1281/Y (BUFx6f_ASAP7_75t_L)
     24.84  948.67 ^ u_cluster2/remap1583/Y (NOR2x2_ASAP7_75t_L)
     45.78  994.45 ^ u_cluster2/_15887_/Y (OR2x2_ASAP7_75t_L)
     35.74 1218.82 ^ u_cluster2/_16311_/Y (AND3x1_ASAP7_75t_R)
      0.87 1302.33 ^ u_cluster2/u_egress.egress_data[55]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
             17.29   slack (MET)

The same port and endpoint in release 1.3, falling edge, from the rerun (its
fanout, load and slew columns left out)::

      2.18  334.80 ^ u_cluster0/u_egress.g_row[2].flit_q[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    500.00  834.80 v input external delay
     24.97  861.29 v input3091/Y (BUFx3_ASAP7_75t_L)
     22.87  885.09 v u_cluster2/port_buffer1270/Y (BUFx6f_ASAP7_75t_L)
     37.67  934.36 ^ u_cluster2/remap1483/Y (AO21x2_ASAP7_75t_L)
     18.45 1145.57 v u_cluster2/remap1574/Y (NAND3x1_ASAP7_75t_R)
      0.93 1274.69 ^ u_cluster2/u_egress.egress_data[55]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
             75.97   slack (MET)

Terms of the path
-----------------

The terms from ``egress2_ready`` into ``egress_data[55]`` and
``credits_owed_q[1]`` at SS, in ps, each at its worse edge in release 1.4.
The clock arrivals are the late arrival at the budget's reference register
and the early arrival at the capture register, counted from the clock port.
The top's buffer includes the wire from the port.

=======================================  ============  ============  ============  ============
Term                                     1.3 data[55]  1.4 data[55]  1.3 credits   1.4 credits
                                         fall          fall          rise          rise
=======================================  ============  ============  ============  ============
Reference register's clock (late)        334.80        360.03        334.80        360.03
Input delay                              500.00        500.00        500.00        500.00
Port pin                                 1.45          1.21          1.55          1.29
Top's port buffer                        25.04         35.64         22.70         32.30
Top's port buffer cell                   BUFx3 LVT     BUFx2 RVT     BUFx3 LVT     BUFx2 RVT
Wire to the cluster's pin                0.94          0.81          0.94          0.82
Cluster's port buffer (BUFx6f LVT)       22.87         26.14         21.70         25.14
Cluster's logic to the register          260.77        308.72        290.54        303.73
Capture register's clock (early)         274.69        302.33        278.20        305.03
Of which in the top                      147.22        146.42        147.22        146.42
Of which in the cluster                  127.47        155.91        130.98        158.61
Capture less reference                   -60.11        -57.70        -56.60        -55.00
Uncertainty                              35.00         35.00         35.00         35.00
Setup time                               17.86         17.49         33.03         23.53
Slack                                    +75.97        +17.29        +37.94        +23.21
=======================================  ============  ============  ============  ============

The four egress ready ports in the flat timing at SS (the same cluster
layout behind each):

=============  ============  ============  ============  ============
Port           1.3 buffer    1.3 slack     1.4 buffer    1.4 slack
=============  ============  ============  ============  ============
egress0_ready  BUFx3 LVT     +37.82        BUFx6f LVT    +32.81
egress1_ready  BUFx3 LVT     +37.59        BUFx6f LVT    +32.93
egress2_ready  BUFx3 LVT     +37.94        BUFx2 RVT     +17.29
egress3_ready  BUFx3 LVT     +37.08        BUFx6f LVT    +32.54
=============  ============  ============  ============  ============

The top's own sign-off of release 1.4 already showed the gap, with
``egress2_ready`` at +31.3 ps and the other three at +46.9 to +47.3 ps.

What a new layout needs
-----------------------

The top should give the egress ready inputs the LVT ``BUFx6f``
(``BUFx6f_ASAP7_75t_L``) right after its placement buffers the ports, and
leave none at the RVT ``BUFx2`` that ``port_buffer_cell`` sets for every
port. The cell was
swapped in the flat timing of release 1.4 alone, with the wires unchanged.
With it, ``egress2_ready`` has +33.11 ps and the die +32.54 ps at SS. At FF
the port's hold falls from +25.86 to +20.64 ps, and the die's worst hold
stays at +6.75 ps. The LVT ``BUFx3`` of release 1.3 gives +30.30 ps. A check
that the four egress ready buffers are the same cell would have caught this
layout.

The cluster's lead should stay at ``input_port_lead 25``. This path passes
no lead register. With 30 ps, the cluster's port flops became the die's
earliest registers and the flat skew grew to 92.7 ps. The trees need no
rebalancing for this path, because the reference and the capture clock moved
together.

With the buffer fixed, the die is still 4.5 ps short of release 1.3 (+32.54
against +37.08 ps), and that is in the cluster's cone. To recover it, the
cluster's repair after the tree would have to rebuild ``egress_ready`` into
``u_egress.egress_data`` as it did in release 1.3. No setting for that was
tried.

Not checked
-----------

- The swapped buffer is a timing what-if on release 1.4's netlists and
  extraction. No layout was built with it, and its place and wire were not
  checked for a larger cell.
- The top's clock-stage log shows that its repair found no setup violation
  (worst +17.9 ps before repair). Why that repair sized three of the four
  buffers was not traced further.
- Why the cluster's repair built the cone differently (the revision's
  placement prices the workload's power, and its tree is two buffers deeper
  at the capture register) was not traced.
- Only mode func was timed, with setup at SS and hold from the egress ready
  ports at FF. Shift mode and TT were not timed again.
- Release 1.3's figures come from the spare base build, not from its clean
  run.
