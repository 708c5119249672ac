Mask-hold ECO on the released top
=================================

Release 1.1 adds CONTROL[16], MASK_HOLD, to release 1.0's top as a
functional ECO. The partitions, the outline, the pins and the clock tree
stay as released. ``make mask-hold`` applies ``eco/mask_hold/rtl.patch`` to
a copy of the RTL under ``build/mask_hold/src``, synthesizes the patched top
for the equivalence check, and runs ``flow/tse_top/mask_hold.tcl`` on the
released top's final layout ``build/tse_top/final.odb``. The stage writes
``build/mask_hold/final.{odb,def,v,spef}`` and the GDS, and lists every
change in ``build/mask_hold/changes.rpt``.

The change
----------

The patched RTL gives the new register and three pieces of logic. Each
was built from the gates that synthesis had already made for its neighbours,
so the ECO adds seven cells.

==============================  ==================  ==================================
Cell                            Master              Function
==============================  ==================  ==================================
``u_apb.mask_hold_q``           SDFHx1 (RVT)        MASK_HOLD, on ``clknet_leaf_1_pclk``
``eco_mask_hold_high``          INVx1               true value for the hold term
``eco_mask_hold_next``          AO32x1              write from ``apb_pwdata[16]`` or hold,
                                                    cleared by ``presetn``
``eco_mask_hold_read_other``    OR4x1               no CONTROL read in this cycle
``eco_mask_hold_read``          NOR2x1              CONTROL read with MASK_HOLD set
``eco_prdata_16_next``          OR2x2               ``prdata_q[16]`` next state
``eco_capture_held``            AND2x2              landing update without MASK_HOLD,
                                                    into the mask gate's enable
==============================  ==================  ==================================

The stage finds every net it joins by querying the netlist from names that
do not change with synthesis: registers, ports and the two clock gates of
the configuration block. The write enable, the data bit and the reset term
come from the next-state gate of QUIET_CYCLES bit 1, which resets to 0 as
MASK_HOLD does, and bits 2 to 8 must use the same nets. The address decode
is the net that pairs with QUIET_CYCLES bit 1 in ``prdata_q[1]``'s next
state, and it must depend on all twelve ``apb_paddr`` bits and nothing else.
The read's idle term comes from ``prdata_q[16]``'s own hold term and must
depend on ``apb_psel``, ``apb_penable`` and ``pready_q`` alone. The mask
gate's enable is an OR of the landing update, which also enables the
counter snapshot's gate, and the clk reset. Any other structure stops the
stage. The register sits on the ungated pclk leaf of QUIET_CYCLES and takes
their scan enable net. It is stitched into chain 23 ahead of the chain
register nearest to it on that leaf, QUIET_CYCLES bit 1, so chain 23 grows
from 471 registers with an inverted output to 472 with a true output.

Placement and routing
---------------------

Only the fillers within 3 um of the cells that the new ones join are taken
out. The new cells are put at those cells' places and legalized with every
released cell locked, then the rows are filled again. Each net whose pins
changed loses its wires and is routed again by incremental global routing
and detailed routing, after which the layout is extracted and timed at both
corners. The run of ``make mask-hold`` on the release's layout printed::

    mask_hold: chain 23 holds 471 registers
    mask_hold: stitched ahead of u_apb.quiet_cycles_q\[1\]$_SDFFE_PP0P_, chain 23 now 472 registers
    eco: routed setup at slow 52.6 ps (0 failing ends), hold at fast 8.1 ps (0 failing ends), 0 slew and 0 capacitance violations
    mask_hold: 7 cells added, 0 removed, 0 resized, 0 moved; fillers 39 out and 10 in; 20 nets touched, 13 wires redrawn
    mask_hold: PASS

Each new cell lies within 1 um of the cell it joins, the register beside
QUIET_CYCLES bit 1 (picture ``tse_top_mask_hold_cells.png``,
the new cells in red among the M2 and M3 wires, x 5 to 40 um, y 85 to
108 um). The filler counts compare filler names, which filling reuses, so
they say little. The sign-off's frozen check does not count fillers.

Repair
------

Nothing needed repair: the change broke no setup, hold, slew or load limit.
The repair is written for hold ends that the change makes fail, because the
released layout has none. Each such end gets a delay cell of its own in
each round, up to three rounds, and nothing released is resized. A failing
setup, slew or load limit stops the stage. ``make mask-hold-repair-test``
runs the stage on two spoiled constraints of the new register
(``tests/cases/mask_hold_*.sdc``):

=======================  ====================================  =========================================
Case                     Result                                Stage
=======================  ====================================  =========================================
120 ps minimum delay     -106.4 ps, -62.3, -23.1, +8.1 ps      passes with three HB4xp67 cells added
5 ns minimum delay       -4986.4 ps, three rounds, -4865.3 ps  stops: ``mask_hold: violations remain``
=======================  ====================================  =========================================

Sign-off figures
----------------

The whole sign-off of ``signoff/tse_top_mask_hold.toml`` passed under the
release bars in the clean run of release 1.1 (record Release 1.1), with the
partitions' whole runs of the same build. Its figures against release 1.0's
top from the same run:

=========================  ============  ===========
Figure                     Release 1.0   ECO's top
=========================  ============  ===========
Setup slack, func SS       +60.0 ps      +60.4 ps
Hold slack, FF             +8.0 ps       +8.0 ps
Cells added                              7
Cells removed, resized,                  0, 0, 0
moved
Nets rerouted (frozen)                   24
Static IR drop (estimate)  0.83%         0.83%
Hold cells, share of area  5.72%         5.71%
=========================  ============  ===========

The frozen check kept the ports, pins, pin order, outline, placement and
clock tree of ``build/tse_top/final.def``. Its only allowed change is the
new sink on the pclk leaf (``frozen.except``). Flat timing of the ECO's
top with the released partitions passed in both modes at SS and FF (func
SS setup +61.0 ps, FF hold +6.9 ps, across partition edges +11.8 ps at FF),
and every own check passed on the ECO's layout: scan shift through every
chain (chain 23: 472 flops, true, 472 pclk cycles), four-state reset of the
patched RTL and of the ECO's netlist, layout shares, channels and the flat
clock figures (taps 6.7 ps, insertion 384.8 ps, skew 78.6 ps at SS).
