Spare base of the 1.0 GHz grade
===============================

The spare base is release 1.2's grade built again with a spare stage in
placement (``TSE_SPARE=1``, settings in ``flow/tse_LEVEL/spare_1ghz.tcl``).
This record gives the runs that decided the stage and its settings, in the
order they were made. Flow figures are the layout tool's own (SS setup on
its extraction, routed utilization); sign-off figures are from ``signoff
run`` on the same layout.

First layout
------------

The first stage put each group at its bin's centre right after the
incremental global placement, before repair and legalization, so that the
legalizer moved the neighbours aside. The cluster came out at 54.34% and
met timing. The hub came out at 53.36%, over its 53.0% bar. Its placement
was as good as the grade's (+25.5 against +25.3 ps), but the clock tree
and the repair after it differed. Setup repair inserted 719 buffers where
the grade's took 380, and hold repair 1,532 delay cells where the grade's
took 1,170.

The stage was then moved after legalization. Each cell of a group goes on
the free sites nearest its bin's centre, and a second legalization finds
nothing to move. Placement is then the grade's, cell for cell, with the
spares added (hub placed at +25.3 ps, as the grade's), and the hub came out
at 52.93%.

Two faults found by the own checks and by sign-off
--------------------------------------------------

- The spare flops' clock pins were left unconnected. The stage tied only
  pins whose use is signal, and the flop's clock pin has use clock in the
  LEF. The own scan, reset and constraint checks failed every spare flop
  with "CLK not tied low". The stage now ties clock pins too, and the
  floorplan check tests every input of every group.
- Sign-off's electrical check failed the spare cluster on ``egress_ready``,
  which met logic with no buffer: setup repair had removed its port buffer.
  The grade kept every port buffer, but only because its repair took other
  choices. From the clock tree on, the spare partitions hold the nets from
  their inputs to their buffers (``hold_input_port_nets``), so that repair
  can size a port buffer but not remove it.

The hub's headroom
------------------

With the flop's clock tied, the hub came out at 53.06%, again over 53.0%.
The placed hub was the same as before. The tree and its repair were not:
setup repair inserted 870 buffers and removed 439. The projection at
placement (49.44% placed plus the grade's 3.36 points of growth, 52.80%)
had let the run go on, since the stop is at 52.85%.

The setup repair's worst ends were the SE pins of the scan flops, timed
from the ``scan_en`` port at the func period. The flow leaves ``scan_en``
free so that hold repair sees the shift paths, but sign-off never times
these setup paths at 1.000 ns: func mode holds ``scan_en`` at 0. This record
first said that shift mode times them at 10 ns. It did not, because shift
mode held ``scan_en`` at 1 until releases 1.1.1 and 1.5.1, whose shift mode
times them at 10 ns with nanoseconds of slack. The spare hub now
leaves setup from ``scan_en`` out of repair after the tree
(``repair_skip_setup_from``). Hold from ``scan_en`` and every other path
are repaired as before. The hub's view then carried the unrepaired
``scan_en`` arcs (839 ps of setup at the pin), and the spare top, which
times ``scan_en`` at the func period too, failed at -294.5 ps into
``u_hub/scan_en``, so the spare top leaves the same setup out.

=================================  ==========  ==========  ==========  ==========
Run                                Cluster     Hub         Hub setup   Top setup
                                   routed      routed      (flow)      (flow)
=================================  ==========  ==========  ==========  ==========
Grade, release 1.2                 54.45%      52.70%      +21.9 ps    +33.9 ps
Groups before legalization         54.34%      53.36%      +37.3 ps
Groups on free sites               54.34%      52.93%      +37.3 ps
Spare flop clocks tied             54.41%      53.06%      +37.8 ps    -294.5 ps
``scan_en`` setup out of repair    54.41%      52.31%      +70.0 ps    +42.1 ps
Port nets held                     54.41%      52.29%      +73.7 ps    +44.4 ps
=================================  ==========  ==========  ==========  ==========

The flow's hub setup includes the ``scan_en`` paths up to the fourth row,
which is why it was lower than sign-off's +50.0 ps for the grade. The last
row is the spare base that was signed off.

Figures against release 1.2's grade
-----------------------------------

The spare base's figures below are from the whole sign-off runs that
recorded them (``signoff run ... --record``) and the flat timing and own
checks on the same layouts. Those layouts are byte-identical (SHA-256 of
every final GDS and DEF) to the ones that the clean run of release 1.3
built from commit d85dece. The grade's figures are from the clean run of
release 1.2 (commit 3131c41). Power and IR drop rest on the SRAM's typical view and are
estimates.

==================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                              Grade cluster   Spare cluster   Grade hub       Spare hub       Grade top       Spare top
==================================  ==============  ==============  ==============  ==============  ==============  ==============
Setup slack, func, SS               +19.7 ps        +28.4 ps        +50.0 ps        +83.2 ps        +38.3 ps        +44.7 ps
Hold slack, FF                      +6.8 ps         +6.3 ps         +3.9 ps         +5.5 ps         +7.5 ps         +4.7 ps
Port register skew (50.0 ps)        28.8 ps         30.7 ps         40.0 ps         42.7 ps         24.1 ps         26.9 ps
Utilization, routed (own check)     54.45%          54.41%          52.70%          52.29%
Hold cells, share of cell area      3.06%           2.56%           3.56%           3.99%           4.34%           2.84%
SLVT cells                          0.00%           0.00%           1.49%           1.57%           0.00%           0.00%
Cell area (sign-off)                2,452.6 um2     2,451.2 um2     3,577.9 um2     3,546.0 um2     1,393.7 um2     1,377.4 um2
Power at the workload (estimate)    25.1 mW         25.0 mW         26.2 mW         26.2 mW         129.7 mW        129.5 mW
Static IR drop (estimate)           0.74%           0.56%           0.46%           0.47%           0.98%           0.97%
==================================  ==============  ==============  ==============  ==============  ==============  ==============

Flat, setup is +37.1 ps at SS (grade +33.0) and hold +5.5 ps at FF (grade
+4.9). The skew between any two registers, flat at SS, is 87.7 ps (grade
71.1 ps, limit 100 ps), insertion 380.6 ps, the taps within 7.7 ps and the
clock slew 47.9 ps at TT (grade 40.8 ps).

The worst paths and the causes of the shifts over a few picoseconds:

- Cluster setup, +8.7 ps. The worst path is the grade's: ``egress_ready``
  into the egress credit counter (``credits_owed_q`` in place of
  ``count_q``). The logic after the port buffer is 14.4 ps faster, and the
  capture register's clock is 3.3 ps earlier against the mean arrival. The
  placement before the spares is the grade's, so the difference is the
  repair after the tree, which sized the cone differently, and the held
  port net, whose buffer is now an LVT ``BUFx6f``.
- Hub setup, +33.2 ps. The grade's worst path (``u_upload.granted_q`` into
  ``grant_bank_q``) is no longer among the five worst, and the worst is now
  the retire pick (``u_retire.pick_q``). Repair after the tree no longer
  works on the SE pins from ``scan_en`` and spends its changes on the
  functional paths.
- Top setup, +6.4 ps. The worst paths are the grade's, ``egress*_ready``
  into the clusters, and follow the cluster's faster cone.
- Top hold, -2.8 ps, from an ack data port into cluster 0 (grade: into
  cluster 3), which follows the clusters' new views.
- Flat skew, +16.6 ps. Its ends are again a cluster's early input-port
  registers and the hub's retire registers. The spare cluster's tree has
  13.6 ps less insertion than the grade's (155.8 against 169.4 ps at SS)
  while the hub's latest register stays at 380.6 ps, so the clusters'
  earliest registers lie further from the hub's latest.
