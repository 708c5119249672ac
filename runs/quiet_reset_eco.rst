Quiet-time reset ECO
====================

The ECO makes ``QUIET_CYCLES`` reset to 602 on the spare base's top, in
metal only. ``make quiet-reset-layout`` runs ``flow/tse_top/quiet_reset.tcl``
on ``build/tse_top_1ghz_spare/final.odb`` and writes
``build/quiet_reset/final.*``. The figures below are from the run on the
spare top that was signed off, which the clean run of release 1.3 repeats.

The change
----------

The stage reads the reset value from the released package and from the
patched copy, 0x0200 and 0x025A, and takes the bits that turn from 0 to 1.
It finds the registers by the RTL name, follows the synchronized
``presetn`` from the register that the port clears, and takes a leaf net
of that tree which loads cells of the APB block and is low in reset.

::

    quiet_reset: QUIET_CYCLES_DEFAULT 0x0200 to 0x025A, bits 1 3 4 6 change
    quiet_reset: synchronized presetn from u_preset_pclk.hold2_q$_DFF_P_
    quiet_reset: reset leaf _04639_ with 4 loads, 3 in the APB block
    quiet_reset: reset net net1499 passed over, it has wire on V4 or above
    quiet_reset: reset net net1500 passed over, it has wire on V4 or above
    quiet_reset: bit 1 takes inv spare_g0_inv0, nand spare_g0_nand1, reset from _04639_, 15.5 um of cell-to-cell distance
    quiet_reset: bit 3 takes inv spare_g1_inv1, nand spare_g1_nand0, reset from _04639_, 17.3 um of cell-to-cell distance
    quiet_reset: bit 4 takes inv spare_g1_inv0, nand spare_g1_nand1, reset from _04639_, 16.7 um of cell-to-cell distance
    quiet_reset: bit 6 takes inv spare_g2_inv0, nand spare_g2_nand0, reset from _04639_, 27.0 um of cell-to-cell distance

Groups 0 to 2 are the three beside the APB block. Each bit's new D is
NAND2(INV(D before), reset leaf). The 16 touched nets are the four old D
nets, the four inverted D nets, the four new D nets, the reset leaf and
the tie nets of the three groups, which lose pins.

Routing
-------

The touched nets were routed in a second session read from the patched DEF,
with the other 11,990 nets held as special wiring (161,497 shapes), on M2
to M4 alone. The router finished in about a second with no violation, and
the stage spliced the 16 nets into the DEF and compared the result with the
start.

::

    route_held: 16 nets routed, 122.29 um of wire, on M2 M3 M4 VIA12 VIA23 VIA34
    splice_def: 8 listed nets changed, 8 added, 11990 kept exactly
    splice_def: PASS, only the listed nets differ
    quiet_reset: 8 spares rewired, 0 cells added, removed, moved or resized; 16 nets touched and rerouted
    quiet_reset: touched nets' wire 22.23 um before, 122.29 um after, 100.06 um added
    quiet_reset: run time 7 s

The four new D paths are on ``pclk`` (10 ns) and have 4.6 ns of setup slack
at SS and 37.7 to 48.4 ps of hold at FF. The design's worst slacks did not
move.

Sign-off
--------

``signoff run signoff/tse_top_1ghz_quiet.toml`` passed all 30 checks. Its
``[frozen]`` table starts from the spare top's final DEF and keeps ports,
pins, pin order, outline, placement, base layers and the clock tree, and
holds M1 and V4 to M7. The touched nets are listed under except, because
their new VIA12 cuts count under M1; the mask list judges M1 itself.

================  =====  =====
Goal              Limit  Value
================  =====  =====
Cells added       0      0
Cells removed     0      0
Cells moved       0      0
Cells resized     0      0
Nets rerouted     16     16
================  =====  =====

Equivalence and the RTL check proved the ECO's netlist equal to the
synthesized and the RTL quiet-reset copy, and the bench with both patches
passed at 1.000 ns (17 cycles a batch, 9 from the last ack to the
completion). Setup is +44.7 ps and hold +4.7 ps, as on the spare top.

Changed masks
-------------

``flow/compare_masks.py`` compared the ECO's GDS with the spare top's, cell
by cell and, where a via lands on existing metal, by the merged shapes of
the layer.

::

    masks: ok   M1 drawing (19/0), 44 differences
    masks:      M1: 44 via enclosures inside existing M1, mask unchanged
    masks: ok   M2 drawing (20/0), 236 differences
    masks: ok   V1 drawing (21/0), 44 differences
    masks: ok   V2 drawing (25/0), 83 differences
    masks: ok   M3 drawing (30/0), 198 differences
    masks: ok   V3 drawing (35/0), 36 differences
    masks: ok   M4 drawing (40/0), 54 differences
    masks: PASS, 6 masks changed (V1 M2 V2 M3 V3 M4)

Every VIA12 enclosure lies inside a pin of a standard cell, so the M1 mask
does not change. A flat XOR of M1 over the whole die, run once on the first
ECO layout, found no polygon either. In width, an enclosure is exactly as
wide as the pin, so a via that landed off a pin's centre line would change
M1, and the script would fail on it.

The picture ``runs/quiet_reset_spares.png`` shows the rewired spares (red)
among the M2 to M4 wires around the APB block.

What was not run
----------------

The router's own stops (a violation, a held net that moves, a layer outside
M2 to M4) were not seen to fail. The check that the final DEF differs from
the start only in the touched nets was seen to fail once, on a copy with one
untouched wire moved by one unit (``make quiet-reset-splice-bad``).
