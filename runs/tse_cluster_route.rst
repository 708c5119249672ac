Cluster clock tree and routing
==============================

The placed cluster was taken through its clock tree, global and detailed
routing, fill and extraction with ``make route-cluster``, and its views for
the top were written from the routed database with ``make
route-views-cluster``. The tree is built from the ``clk`` pin of LVT buffers
(BUFx4f to BUFx16f), its wires estimated on M5. The two SRAMs get a buffer of
their own each, fed from a branch of the register tree next to them, so that
they are clocked with the flops around them. Setup and hold are repaired at
SS and FF with a hold margin of 6 ps, after the tree and again on the global
routes. Signals route on M2 to M5 and the clock on M4 and M5.

Figures
-------

Slack is in ps, at SS for setup and at both corners for hold. The placed
figure has an ideal clock, and the routed figures are on extracted wires.

================  =======  =======  =======  ======  =========  ======
Stage             Setup    Hold SS  Hold FF  Cells   Cell area  Util.
                                                     (um2)      (%)
================  =======  =======  =======  ======  =========  ======
Placed            +28.7                      12,787  2,270.7    54.26
Clock tree        +57.4    +24.4    +6.0     14,206  2,413.0    56.96
Global route      +46.7    +22.5    +5.6     14,206  2,413.0    56.96
Repaired          +46.7    +28.6    +7.2     14,515  2,430.7    57.30
Routed            +61.6    +24.7    +6.5     14,515  2,430.7    57.30
================  =======  =======  =======  ======  =========  ======

Global routing ended with no overflow, and detailed routing with no
violation. Mean insertion at the register clock pins is 168 ps at SS and
97 ps at FF, against the 250 ps that the plan gives a partition. The 1,022
hold cells take 60.0 um2, 2.5% of the cell area. SLVT cells are 0.1%.

Cause and fix: hold at the input ports
--------------------------------------

The first tree was balanced. Hold repair found 474 failing endpoints and,
after 855 buffers, still left -50.7 ps at SS and -34.4 ps at FF. The
endpoints left were the flops behind the input ports, such as this one::

    Startpoint: ack_valid (input port clocked by clk)
    Endpoint: u_acks.ack_valid_q$_DFF_P_
      85.53   85.53   clock network delay (propagated)
     104.98  104.98   clock network delay (propagated)
              -34.42   slack (VIOLATED)

Input budgets count from the mean clock arrival with a minimum delay of 0,
so a port flop on time misses hold by the OCV derates on the uncommon clock
path, the 10 ps of uncertainty and its own hold time. The port flops sit in
regions 5 um deep along the edges, which leave no room for the buffers that
would close it. The flops that take an input in, straight or through up to
three cells, are now clocked 40 ps early as planned skew of the tree, which
the port skew limit (5% of the period, 58.8 ps) allows. Hold repair may use
the kit's delay cells (HB), and every input meets a buffer first.

Cause and fix: SRAM pins
------------------------

Detailed routing first stopped because none of the SRAMs' 420 pins had an
access point. The SRAM pins lie 48 nm above the macro's origin, on the M4
track pitch, and the SRAMs stood at y 15.0 um, half a pitch off. Their y is
now rounded down to the pitch (14.976 um).

Cause and fix: scan outputs
---------------------------

The first sign-off run failed structure, equivalence, power and the gate
simulation of the routed netlist::

    FAIL  structure    6 of 7 items passed
            fail drivers: 4 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
    FAIL  equiv        4 of 6 items passed
            fail registers: 92 of 3760 registers' next states differ from the
            synthesised netlist: u_ingress.g_skid_row[0].flit_q[0], ...

Stitching moved each ``scan_out`` port onto its chain's last flop, but left
the tie buffer that drove the port before on a net that kept the port's
name, so every netlist written from the layout had two drivers on
``scan_out``, and one of them a constant. The tie and its buffers are now
removed, and the chain drives the port through a buffer of its own. The
buffer's name first carried the port's brackets, which the extracted
parasitics could not be matched to (parasitics failed on 8 nets, power and
IR could not run); it is now named without them.

Sign-off
--------

``signoff run signoff/tse_cluster.toml --record`` on the routed layout
failed on the gate simulation and the mutants alone. Every layout, timing,
deck, power and equivalence check passed::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            BENCH FAIL, after: ERROR [cycle 1] completion for core 15 with
            tag 29 out of range
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    SIGNOFF FAIL tse_cluster (not signed off): 25 passed; failed: mutants, gatesim

The gate simulation fails in the same way on the synthesized netlist as on
the routed one, in the first cycle of the bench, so it does not come from
the layout. The mutants measure the testbench.

=========================  ==========  ==============
Figure                     Sign-off    Limit
=========================  ==========  ==============
Setup slack (SS)           +82.3 ps    0
Hold slack (FF)            +5.2 ps     0
Mean clock arrival (SS)    167 ps      250 ps planned
Port register skew         41.4 ps     58.8 ps
Clock slew (TT)            21.7 ps     60 ps
IR drop                    0.40%       1.5%
Power                      21.1 mW     (SRAMs 4 mW each)
Router violations          0           0
=========================  ==========  ==============

Open
----

The gate simulation and the mutants are left to the testbench and RTL.
The floorplan check was written for the placed layout. On the routed DEF it
cannot follow the scan chains or the port nets through the hold delay cells,
so chain continuity after routing has not been traced. The equivalence
checks hold ``scan_en`` at 0 and do not cover it. The top still reads the
placed views, and must be given the routed ones
(``build/tse_cluster/route_views``).
