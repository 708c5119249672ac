Power levers of the low-power revision
======================================

The low-power revision of the 1.0 GHz grade (release 1.4) gates each SRAM
port's clock with an ICGx5 and gates the register banks that are loaded
seldom with ICGx1 cells, both in its RTL patch. Its logic power (power less
macro power) must lie 10% below the spare base's at each level. This record
gives the before-and-after figures of both kinds of gate, the trials of
three layout levers that could cut it further (the clock trees, sizing after
closure, and placement priced by the workload's power), and the runs of the
clock stage that closed the revision on the flat clock check.

Of the levers, placement priced by power was kept for the cluster. The tree
settings and power recovery after closure were rejected at every level, and
placement priced by power was rejected for the hub. The gates and the lever
trials were laid out on the revision's earlier clock stage, which failed the
flat clock check. The clock stage of commit 72801ce mends both failures, and
its final layouts read 73.4 ps of flat skew at SS (Clock stage of the
revision, below).

Every figure here is the flow's, not sign-off's:

- Power is ``make power-report`` at TT, mode func, with the activity of the
  workload run (``+test=workload +period_ns=1.0``) and the level's final
  netlist in the bench. The SRAMs count at their Liberty power only.
- Setup is the flow's slack at SS and hold at FF, from ``final.figures``.
  Utilization is the routed one.
- The flat clock check is ``checks/clock_tree.tcl`` over the three levels'
  final netlists. Sign-off's parasitics of each corner are not made for a
  trial, so every corner reads the flow's one extraction of each level
  (``final.spef``, from the kit's ``rcx_patterns.rules``). The spare base on
  that extraction reads 86.5 ps of flat skew at SS, where sign-off read 87.7.

Running a trial
---------------

A trial is a settings file ``flow/tse_LEVEL/lp_trial_NAME.tcl``, read after
``lp_1ghz.tcl`` when ``TSE_LP_TRIAL=NAME`` is set. ``tools/lp_trials.mk``
lays out one level into ``build/lp-trials/NAME/tse_LEVEL``, writes its views
and runs its power report::

  make lp-trial LP_TRIAL=NAME LP_TRIAL_LEVEL=cluster LP_TRIAL_FROM=cts
  make lp-trial LP_TRIAL=NAME LP_TRIAL_LEVEL=hub LP_TRIAL_FROM=cts
  make lp-trial LP_TRIAL=NAME LP_TRIAL_LEVEL=top
  make lp-trial-clocks LP_TRIAL=NAME

The synthesized netlist comes from ``build/tse_LEVEL_1ghz_lp``, and the stage
before ``LP_TRIAL_FROM`` from that folder too (``LP_TRIAL_BASE`` names
another). A level without a settings file of the trial runs with the
revision's settings. The hub's floorplan and the top read the trial's own
partitions where it has them, and the revision's otherwise, and so does
``lp-trial-clocks``, which runs the flat check at SS and TT.

``LP_TRIAL_SCRIPTS`` names a folder of stage scripts
(``tse_LEVEL/place.tcl`` and so on) that stand in for the flow's. Two trials
below needed one, because the option that they try had no setting in the
flow then. ``place-power`` added the two lines that the cluster's placement
now takes from ``tools/place_power.tcl``, so the revision's own flow
rebuilds it. ``tree-slew55`` added ``-max_slew 55`` to the tree builder's
command in a copy of the clock stage that was not kept in the repository,
so its figures below cannot be rebuilt from committed files and are not in
the run table. For an RTL variant,
``lp-trial-sources LP_TRIAL_PATCH=FILE`` applies the mask-hold and
quiet-reset patches and that file to a copy, and ``lp-trial-synth``
synthesizes it with the revision's command. The trial then takes its own
netlist and its own bench for the power report.

The gates
---------

The SRAM gates alone were laid out as trial ``sram-gates``. Its patch is the
revision's patch without the bank gates: the SRAM wrapper's two ICGx5 cells
and its ``scan_en`` port, and ``scan_en`` passed down to the wrappers by
the cluster queue and the hub. The cluster's ack table, batch-end flags and
queue state, the hub's upload write and slot records and ack payloads, and
the stations' payloads keep their ungated clocks, and the top's RTL has
no change of the revision. All three levels were synthesized and laid out
from the floorplan on, with the revision's settings. The patch is
``eco/low_power/trials/sram_gates.patch``, applied in place of the
revision's patch by ``lp-trial-sources``.

The spare base's power is its record's (Power of the spare base, section
Flow against sign-off), and its other figures are from its final layouts.
The revision's rows are from its layouts of ``build/tse_LEVEL_1ghz_lp`` on
the earlier clock stage, before the cluster's placement was priced by power.

====================== ========= ========= ======== ======== ======= ===========
Level and layout       Logic mW  Macro mW  Setup ps Hold ps  Util %  Change
====================== ========= ========= ======== ======== ======= ===========
cluster, spare base    4.6165    11.0284   25.9     5.2      54.41
cluster, SRAM gates    4.5704    1.2824    20.9     3.8      54.47   -1.0%
cluster, revision      3.6013    1.2825    13.5     6.4      54.87   -21.2%
hub, spare base        5.7594    11.0363   73.7     5.6      52.29
hub, SRAM gates        5.7534    4.3145    95.0     3.6      52.84   -0.1%
hub, revision          4.6519    4.3149    79.9     6.6      52.54   -19.1%
top, spare base        3.2421    0.0687    44.4     7.2      83.71
top, SRAM gates        3.2027    0.0827    45.7     8.5      83.83   -1.2%
top, revision          2.2944    0.0706    39.1     5.1      83.86   -28.4%
====================== ========= ========= ======== ======== ======= ===========

Each change is against the row above it. The top's macro column holds the
partitions at their TT views. Each level of the revision lies below its
ceiling (4.116, 5.136 and 2.893 mW) before any lever.

The SRAM gates take the macro power down, as intended, and leave the logic
power almost as it was. The bank gates give the whole cut of the logic
power. Neither breaks setup, hold or utilization at any level. On the
earlier clock stage both broke the flat clock check, however:

=========== ============ =============== ============ ============ =================
Layouts     Skew SS ps   Insertion SS ps Skew TT ps   Slew TT ps   Hub tree at SS ps
=========== ============ =============== ============ ============ =================
spare base  86.5         378.1           69.7         47.3         188.1
SRAM gates  110.8        418.4           93.2         178.2        234.3
revision    138.6        443.2           117.3        168.4        248.3
=========== ============ =============== ============ ============ =================

The rows come from ``lp-trial-clocks`` with ``LP_TRIAL=sram-gates`` and
``LP_TRIAL=lp`` (a trial with no levels of its own, so the revision's), and
from the same script on the spare base's final layouts. The last column is
the hub's mean insertion after its clock stage (``cts.figures``). The latest
register of the die is a hub retire register in all three, and the hub's
tree comes out 46 ps later with the SRAM gates and 60 ps later with both
kinds. The earliest register of the revision is a station payload register
behind its new gate (``u_station_down1.data_q``, 304.6 ps at SS). The slew
failure is at the hub's SRAM gates
(``u_hub/g_bank[1].u_sram.u_read_gate/CLK``, 168.4 ps at TT). That clock
stage fed each of these gates from a net high in the tree, whose wire then
ran to the gate beside its SRAM without a buffer. The tree trials below
were run on that stage, so each is judged against its 138.6 ps and not
against the bar.

Clock trees
-----------

Each trial changed the cluster and the hub together from the placed layouts
of the revision, and the top was laid out again over the trial's partitions.

========================= ================ =============== ============ ========== =========
Trial                     Cluster logic mW Hub logic mW    Top logic mW Skew SS ps Slew TT ps
========================= ================ =============== ============ ========== =========
revision                  3.6013           4.6519          2.2944       138.6      168.4
``tree-fanout``           3.3557 (-6.8%)   4.6437 (-0.2%)  2.3204       131.0      168.1
``tree-slew55``           3.3516 (-6.9%)   4.7516 (+2.1%)  2.2877       134.4      189.1
``tree-lvt``, hub only                     4.7872 (+2.9%)
``tree-skew``, hub only                    4.7195 (+1.5%)
========================= ================ =============== ============ ========== =========

========================= ============== ============= ============ ============
Trial                     Cluster        Cluster       Hub          Hub
                          setup/hold ps  util %        setup/hold   util %
========================= ============== ============= ============ ============
``tree-fanout``           13.7 / 7.2     54.64         63.5 / 7.5   52.85
``tree-slew55``           17.2 / 6.8     54.66         64.5 / 5.1   51.87
``tree-lvt``                                           87.9 / 5.2   52.83
``tree-skew``                                          58.3 / 5.3   53.03
========================= ============== ============= ============ ============

- ``tree-fanout`` fills each leaf of the tree with up to 30 sinks
  (``set_cts_config -sink_clustering_size 30``). The cluster's tree went
  from 399 buffers in 8 levels to 290 in 6.
- ``tree-slew55`` asks the tree builder for 55 ps of slew at the registers
  in place of the libraries' 37.5 ps. The clock stage has no setting for
  it, so it ran with a copy of ``clock.tcl``. The cluster's tree has 270
  buffers in 5 levels, and the hub's grew from 339 buffers in 9 levels to
  433 in 10.
- ``tree-lvt`` builds the hub's tree of the cluster's LVT buffers, and
  ``tree-skew`` lets the hub's tree have 70 ps of skew. Both were tried on
  the hub alone, after the first two had shown no gain there. The power
  report of ``tree-lvt`` stopped after its totals (see below), so its
  figure is the sum of its instance table.

Smaller trees pay only in the cluster. No tree setting was found that cuts
the hub's tree, which has fewer buffers for its sinks than the cluster's
already, and every tree trial made it later (264 to 302 ps against 248). The
top moved by up to 1.1% when it was laid out again over new partitions with
its own settings unchanged, so a change of about 1% is within the spread of
a new layout. The flat skew of both full trials is a little better than the
revision's, and still 43 to 47 ps over the bar.

Verdict: rejected for the hub (no gain, and ``tree-skew`` also takes the
hub to 53.03%). For the cluster, ``tree-fanout`` and ``tree-slew55`` each
give about 7% with every level figure inside its bar, but placement below
gives the same tree and more, and ``place-fanout`` shows that the tree
setting adds nothing over it. Rejected for the cluster too.

Sizing after closure
--------------------

A power-recovery step was added to the ECO stage of the cluster and the
hub. It runs only where the settings give ``power_recovery_percent`` and
``power_recovery_margin``: ``repair_timing -recover_power`` with that
margin of setup, on the routed layout, before the stage's own repair,
legalization and rerouting of the touched nets. Without the settings the
stage is unchanged. Trial ``ref``, the ECO stage of the cluster and of the
hub without them, wrote netlists identical to the revision's and read
3.6013 and 4.6519 mW.

=============== ======= =============== =============== ======== ======= =======
Trial           Level   Percent, margin Logic mW        Setup ps Hold ps Util %
=============== ======= =============== =============== ======== ======= =======
``recover``     cluster 100, 0 ps       3.6013 (0%)     13.5     6.4     54.87
``recover``     hub     100, 0 ps       stopped         -2.9
``recover-m10`` hub     100, 10 ps      stopped         -2.9
``recover-m25`` hub     100, 25 ps      4.6451 (-0.15%) 18.6     6.8     52.15
=============== ======= =============== =============== ======== ======= =======

The cluster has too little slack for the step to take anything. In the hub
it resized about 1,400 cells (1,066 down and 276 to RVT at a 25 ps margin)
and took 30 um2 of cell area, but the logic there is 0.67 of the hub's
4.65 mW, and its power fell by 7 uW. At a margin under 25 ps the
rerouted nets broke setup at SS (``ack_data_q[3][14]`` to
``u_retire.in_flight_q[11]``, -2.9 ps), and the ECO stage stopped on it.
At 25 ps the step also inserted 14 buffers of its own (``-skip_buffering``
would bar them). The ICG cells kept their sizes, and the tree's buffers
were left as they were.

Verdict: rejected at both levels, for a gain far under 1%.

Placement by switching power
----------------------------

The placer and its repairs can be given a VCD of the level's ports and
price the power of that test against area, and that price also lines
registers up by their clock. The router takes bounds on the length of
named nets but no price of switching, and the nets of highest switching
are clock nets, which the tree builder lays, so nothing was tried there.
The placement stage has no setting for the price, so trial ``place-power``
ran a copy of ``place.tcl`` that sets it, with power worth as much as area,
and a VCD of the workload at the level's ports (the bench on the
revision's RTL, ``tse_tb/dut/u_cluster0`` and ``tse_tb/dut/u_hub``). Trial
``place-fanout`` added ``tree-fanout``'s setting to it, in the cluster
alone.

================ ======= =============== ======== ======= ======= =============
Trial            Level   Logic mW        Setup ps Hold ps Util %  Tree buffers
================ ======= =============== ======== ======= ======= =============
``place-power``  cluster 3.2931 (-8.6%)  15.8     6.8     54.64   269 (7757 um)
``place-power``  hub     4.7092 (+1.2%)  45.4     7.3     52.63   375
``place-fanout`` cluster 3.2879 (-8.7%)  20.6     8.1     54.55   282
================ ======= =============== ======== ======= ======= =============

In the cluster the registers were placed closer by clock, and the tree
came out with 269 buffers and 7,757 um of wire, against 399 and 10,089 um,
which is nearly all of the gain (tree 0.837 against 1.066 mW). Hold cells
fell from 1,241 to 1,047. The tree setting adds nothing to it. The flat
check of ``place-fanout``, with the revision's hub, read 142.3 ps at SS and
168.4 ps of slew at TT, and its ends were again a station payload register
and a hub retire register. The power report of ``place-power``'s cluster
stopped after its totals, and its figure is the sum of its instance table.

Verdict: kept for the cluster, the largest gain found and within every
level bar. ``tools/place_power.tcl`` holds the two commands, and the
cluster's placement stage reads them with the revision's settings and a VCD
of the workload at the cluster's ports
(``build/tse_cluster_1ghz_lp/workload.vcd``). Rejected for the hub. The
flat check of the final layouts, with the cluster placed this way, is in
the next section.

Clock stage of the revision
---------------------------

Three changes to the clock stage closed the flat clock check. Each was
judged on the flat check over the three levels' layouts, on the flow's
extraction as above.

- SRAM gate feed. Each SRAM's two gates now share a ``BUFx12f`` beside the
  macro (``clkbuf_macro_*``), fed from the highest of the four nets from the
  nearest leaf's feed upward that still clocks the macro no earlier than
  the registers' mean arrival at SS. The feeds tried first failed. Fed from
  the leaf's feed alone, the hub's SRAM clock came 70 ps late at FF, hold
  repair took 730 more buffers and the hub came out at 53.10%, over 53.0%.
  Fed straight from high nets without a buffer (the earlier stage above),
  the gates saw 168 ps of slew and the hub's tree came out 46 ps later.
  Fed from the net nearest the mean, a cluster SRAM became the die's
  earliest register and the flat skew read 91.8 to 93 ps.
- Hub port lead. The hub's gated ack port registers take no lead
  (``ungated_port_lead``). Asked of the tree builder behind the gates, the
  lead put the hub's whole tree about 40 ps later (insertion after the
  clock stage 178 to 236 ps, against 153 to 214 ps in the spare base).
  Lifting those gates up the tree after the clock stage hung long wires on
  the root nets and put the routed hub 44 ps later (mean insertion 227 ps
  against 183 ps). Dropping the ack gates instead (trial ``noack``, RTL
  ``eco/low_power/trials/no_ack_gates.patch``) left the hub's logic at
  5.20 mW, over its ceiling of 5.136 mW.
- Cluster port lead. The cluster's input-port registers lead by 25 ps
  (``input_port_lead``, 30 ps in the grade). With 30 ps they came out as
  the die's earliest registers and the flat skew read 92.7 ps at SS, and
  with 25 ps it reads 73.4 ps.

At the top, a lead of 5 to 15 ps at the hub's tap was tried and removed.
The routed tap spread came out at 20.3 to 20.9 ps, over the 20 ps bar, and
the skew did not improve.

The final layouts are those of commit 72801ce, with the cluster placed by
power. Power is the flow's logic power at the workload, setup at SS and
hold at FF from ``final.figures``.

============================  ========= ========= ======== ======= ========== ==========
Layouts                       Logic mW  Setup ps  Hold ps  Util %  Skew SS ps Skew TT ps
============================  ========= ========= ======== ======= ========== ==========
cluster, spare base           4.6165    25.9      5.2      54.41
cluster, earlier stage        3.6013    13.5      6.4      54.87
cluster, final                3.3392    18.2      7.4      54.65
hub, spare base               5.7594    73.7      5.6      52.29
hub, earlier stage            4.6519    79.9      6.6      52.54
hub, final                    4.7270    64.7      7.0      52.55
top, spare base               3.2421    44.4      7.2      83.71
top, earlier stage            2.2944    39.1      5.1      83.86
top, final                    2.2920    30.2      8.2      83.74
die, spare base                                                    86.5       69.7
die, earlier stage                                                 138.6      117.3
die, final                                                         73.4       61.6
============================  ========= ========= ======== ======= ========== ==========

On the final layouts the flat check also reads 397.1 ps of insertion and
8.2 ps of tap spread at SS, and 47.3 ps of clock slew at TT, at a hub
SRAM's ``wclk``. It counts 20 of 20 SRAM clock pins on the clock network.
Against the earlier stage the hub's logic rose by 1.6%, and every level
stays under its ceiling (4.116, 5.136 and 2.893 mW). These are the flow's
figures. Sign-off's come from the revision's whole sign-off runs.

What failed or went unchecked
-----------------------------

- The flat check failed on the earlier clock stage, at SS on skew and at
  TT on the slew at the hub's SRAM gates, so no lever was judged against
  the bar. The final clock stage passes it on the flow's extraction.
  Sign-off's parasitics of the final layouts were not read here.
- The power report stopped with an error in its table of nets, after
  writing its totals, on two layouts (``tree-lvt`` hub and ``place-power``
  cluster). A cell with one output unconnected (``_29238_/SN`` in the hub)
  has no net there. Their logic figures were taken from the instance
  table, whose sum gives 3.6013 mW on the revision's cluster, as the report
  does. The report now skips such a pin.
- The workload run of the bench passed on every trial netlist that
  reached its power report. Sign-off's setup with OCV, the port-register window, hold
  buffers, IR drop, the bench's other runs, equivalence and sign-off were
  not run on any trial.
- The SRAM-gates top was laid out, but the sign-off power of none of these
  layouts was taken. Every macro figure rests on the typical-only SRAM
  Liberty and is an estimate.
