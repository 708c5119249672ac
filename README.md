# Duiker-TSE

Duiker-TSE is the TLB shootdown engine of a 64-core compute die. Cores post
page invalidations over the mesh, four queue clusters collect them into
batches of up to 16 entries, and a batch hub multicasts each batch to all
cores, gathers their acknowledgements and returns one completion per batch,
in order per posting core. It is built in ASAP7 in two speed grades, 850
MHz (1.176 ns) and 1.0 GHz (1.000 ns), each as a top level (`tse_top`) with
four copies of the cluster partition (`tse_cluster`), one hub partition
(`tse_hub`), the APB registers and the pipeline stations between hub and
clusters.

![The released top, routed: four clusters, the hub, the station strips, the edge rows of the port buffers and the thermal keep-out](runs/tse_top_route.png)

This is **release 1.4**, and it is **signed off**. Release 1.4 is the 1.0
GHz grade's low-power revision: the spare base built again from an RTL with a
clock gate on every SRAM port and on the register banks that are clocked in
every cycle and loaded seldom, at the same clock, budgets, outlines, pins and
spare cells. The die draws 76.7 mW at the sustained workload, against 129.5
mW for release 1.3's spare base. `QUIET_CYCLES` resets to 602 in its RTL, so
it needs no metal ECO. One run on a clean checkout of commit 5cde444,
with an empty `build/` and the locked limits beside the checkout from its
start, ran

    make signoff-1ghz-lp SIGNOFF_FLAGS=--release
    make handoff-1.4
    make check-releases

and ended with SIGNOFF PASS under the release bars for the revision's three
levels (`tse_cluster_1ghz_lp`, `tse_hub_1ghz_lp`, `tse_top_1ghz_lp`), the lock
check passing in each of the three whole runs and every power goal met. Flat
timing passed in both modes at SS and FF, every own check passed, the
hand-off set was written and read back with pin tables identical to the
grade's, and releases 1.0 to 1.3 rebuilt to the SHA-256 of their released
layouts and passed their own checks again (`runs/release_1.4.rst`). Every
figure of release 1.4 below comes from that run. Figures that rest on the
SRAM's typical-only view (power, IR drop) are estimates.

## Release 1.4: low-power revision

Each SRAM port is clocked by its own `ICGx5` behind the wrapper, `rclk` on
the read enable and `wclk` on the write enable, with SE on `scan_en`; each
SRAM's two gates share a buffer fed from the partition's tree. Nine kinds of
register bank take an `ICGx1` on their own load (the cluster's ack table,
batch-end flags and queue state, the hub's upload write stage, slot records
and ack payloads, the stations' payloads). The cluster's placement prices
the workload's power, the hub's gated ack port registers take no clock lead,
and the cluster's port registers lead by 25 ps. The RTL change is
`eco/low_power/rtl.patch`, applied to a copy after the mask-hold and
quiet-reset patches, and the settings are `flow/tse_LEVEL/lp_1ghz.tcl`. The
breakdown that chose the changes is `runs/power_breakdown_spare.rst`, the
levers tried and their before-and-after rows are `runs/lp_levers.rst`, and
the specification's Power section gives the gates, the ceilings and the
figures.

![The revision's top, routed](runs/tse_top_1ghz_lp_route.png)

| Figure | Limit or goal | 1.3 spare base: cluster | hub | top | 1.4 revision: cluster | hub | top |
|---|---|---|---|---|---|---|---|
| Power at the workload (estimate) | 15.78 / 19.53 / 85.54 mW | 25.02 mW | 26.16 mW | 129.46 mW, die | 14.01 mW | 18.42 mW | 76.73 mW, die |
| Logic power (power less macros) | 4.116 / 5.136 / 2.893 mW | 4.574 mW | 5.707 mW | 3.215 mW | 3.313 mW | 4.688 mW | 2.276 mW |
| Idle logic power, flow's report | | 3.90 mW | 3.22 mW | 2.85 mW | 2.12 mW | 1.96 mW | 1.16 mW |
| Setup slack at SS, 5% OCV | >= 0 | +28.4 ps | +83.2 ps | +44.7 ps | +20.9 ps | +75.5 ps | +31.3 ps |
| Setup slack, flat, SS | >= 0 | | | +37.1 ps | | | +17.3 ps |
| Hold slack at FF | >= 0 | +6.3 ps | +5.5 ps | +4.7 ps | +7.3 ps | +5.1 ps | +6.0 ps |
| Hold slack, flat, FF | >= 0 | | | +5.5 ps | | | +6.8 ps |
| Port register skew | 50.0 ps | 30.7 ps | 42.7 ps | 26.9 ps | 24.6 ps | 37.6 ps | 18.8 ps |
| Skew between any two registers, flat, SS | 87.7 ps | | | 87.7 ps | | | 74.3 ps |
| Insertion, flat, SS | 590 ps | | | 380.6 ps | | | 399.0 ps |
| Tap spread, flat, SS | 20 ps | | | 7.7 ps | | | 7.5 ps |
| Clock slew, flat, TT, every pin of every tree | 60 ps | | | 47.9 ps | | | 47.4 ps |
| Utilization, routed | 54% / 52%, one point | 54.41% | 52.29% | | 54.65% | 52.55% | |
| Hold cells, share of cell area | < 8% | 2.56% | 3.99% | 2.84% | 2.63% | 4.74% | 3.71% |
| SLVT cells | <= 32% | 0.00% | 1.57% | 0.00% | 0.00% | 1.50% | 0.00% |
| Spare cells | | 120 | 90 | 96 | 120 | 90 | 96 |
| Static IR drop (estimate) | 1.5% per level | 0.56% | 0.47% | 0.97% | 0.24% | 0.31% | 0.68% |
| Batch rate, ack to completion, every final netlist | <= 17, <= 11 cycles | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 |

The SRAM gates alone cut each partition's macro power and left its logic
power where it was; the bank gates and the cluster's placement gave the
logic cut. Of the levers tried in the plan's order, smaller or flatter
trees, power recovery after closure and the hub's power-priced placement
each gained under 1% or broke a bar, and were left out.

## Release 1.3: spare base and quiet-time reset

The spare base is the grade built again with a spare stage after
placement: groups of 12 RVT cells (2 INVx2, BUFx2, 2 NAND2x1, 2 NOR2x1,
AOI22x1, OAI22x1, AND2x2, DFFHQNx1 and a TIELOx1 that ties every input),
10 in each cluster, 8 in the hub (a flop in 2 of them, off the retire cone)
and 8 at the top (3 beside the APB block). They sit on free sites of the
densest logic, so that placement is otherwise the grade's, cell for cell.
Spare gates are dont_touch, and every stage counts the spares
(`flow/spare_stage.tcl`, `flow/tse_LEVEL/spare_1ghz.tcl`,
`runs/spare_base_1ghz.rst`). The ECO rewires 8 spares beside the APB block
and routes its 16 nets on M2 to M4 with every other wire held
(`flow/tse_top/quiet_reset.tcl`, `runs/quiet_reset_eco.rst`). Its RTL and
bench changes are patches in `eco/quiet_reset/`, applied after the mask
hold's to a copy, and a copy still at 512 fails the bench
(`runs/quiet_reset_bench.rst`).

![The spare top, routed](runs/tse_top_1ghz_spare_route.png)

| Figure | Limit | 1.2 grade: cluster | hub | top | 1.3 spare base: cluster | hub | top |
|---|---|---|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +19.7 ps | +50.0 ps | +38.3 ps | +28.4 ps | +83.2 ps | +44.7 ps |
| Setup slack, flat, SS | >= 0 | | | +33.0 ps | | | +37.1 ps |
| Hold slack at FF | >= 0 | +6.8 ps | +3.9 ps | +7.5 ps | +6.3 ps | +5.5 ps | +4.7 ps |
| Hold slack, flat, FF | >= 0 | | | +4.9 ps | | | +5.5 ps |
| Port register skew | 50.0 ps | 28.8 ps | 40.0 ps | 24.1 ps | 30.7 ps | 42.7 ps | 26.9 ps |
| Skew between any two registers, flat, SS | 100 ps | | | 71.1 ps | | | 87.7 ps |
| Insertion, flat, SS | 590 ps | | | 381.1 ps | | | 380.6 ps |
| Clock slew, flat, TT | 60 ps | | | 40.8 ps | | | 47.9 ps |
| Utilization, routed | 54% / 52%, one point | 54.45% | 52.70% | | 54.41% | 52.29% | |
| Hold cells, share of cell area | < 8% | 3.06% | 3.56% | 4.34% | 2.56% | 3.99% | 2.84% |
| SLVT cells | <= 32% | 0.00% | 1.49% | 0.00% | 0.00% | 1.57% | 0.00% |
| Spare cells | | | | | 120 | 90 | 96 |
| Power at the workload (estimate) | | 25.1 mW | 26.2 mW | 129.7 mW, die | 25.0 mW | 26.2 mW | 129.5 mW, die |
| Static IR drop (estimate) | 1.5% per level | 0.74% | 0.46% | 0.98% | 0.56% | 0.47% | 0.97% |
| Batch rate, ack to completion, every final netlist | <= 17, <= 11 cycles | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 |

The worst paths are the grade's, or their shifts have a found cause
(`runs/spare_base_1ghz.rst`). The hub's repair after the tree leaves setup
from `scan_en` out, which sign-off never times at 1.000 ns, because setup
repair on the SE pins took the first spare hubs over 53.0%. The hub then
gained 33 ps of setup, and the top follows the hub's new view.

| ECO's top, against the spare top | Goal or limit | Value |
|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | the 16 touched | 16, on M2 to M4 |
| Changed masks | V1 to M4 only | V1, M2, V2, M3, V3, M4 (M1 unchanged) |
| Spares used | | 8 of the top's 96 |
| Setup, hold at SS, FF | >= 0 | +44.7 ps, +4.7 ps; flat +37.1, +5.5 ps |
| `QUIET_CYCLES` at reset | 602 | 602 (0x025A), read back after every `presetn` in the bench |

## The 1.0 GHz grade

Release 1.2, the grade, was signed off by one clean run of commit 3131c41
together with releases 1.0 and 1.1 (`runs/release_1.2.rst`), and its
figures below come from that run. Release 1.3's clean run rebuilt the
layouts of all three releases to the same bytes.

The grade keeps every budget that is a time (the mesh stop's 500, 470 and
590 ps, the APB's 4.5 ns, uncertainty, the clock-tree limits) and takes the
new period only where a budget is a share of it. Its settings stand by
stage in `flow/tse_LEVEL/grade_1ghz.tcl`: synthesis maps to RVT and LVT,
every repair works with SLVT barred and would free it only where setup
still failed (no stage needed it), the hub's input-port flops lead by 40 ps
in place of 50 ps to stay inside the 50.0 ps port-register window, and the
input ports are repaired to a hold margin of their own. How each setting was
decided is in `runs/grade_1ghz.rst`.

![The grade's top, routed](runs/tse_top_1ghz_route.png)

| Figure | Limit | 850 MHz (1.1): cluster | hub | top | 1.0 GHz: cluster | hub | top |
|---|---|---|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +68.9 ps | +93.9 ps | +60.4 ps | +19.7 ps | +50.0 ps | +38.3 ps |
| Setup slack, flat, SS | >= 0 | | | +61.0 ps (`egress*_ready` +76.0) | | | +33.0 ps (`egress2_ready`) |
| Hold slack at FF | >= 0 | +1.1 ps | +3.0 ps | +8.0 ps | +6.8 ps | +3.9 ps | +7.5 ps |
| Hold slack, flat, FF | >= 0 | | | +6.9 ps | | | +4.9 ps |
| Port register skew (sign-off `clocks`) | 5% of the period | 28.3 ps | 44.5 ps | 21.0 ps | 28.8 ps | 40.0 ps | 24.1 ps |
| Skew between any two registers, flat, SS | 100 ps | | | 78.6 ps | | | 71.1 ps |
| Insertion, flat, SS | 590 ps | | | 384.8 ps | | | 381.1 ps |
| H-tree tap spread, flat, SS / FF | 20 ps | | | 6.7 / 4.1 ps | | | 6.7 / 3.2 ps |
| Clock slew, flat, TT | 60 ps | | | 38.2 ps | | | 40.8 ps |
| Utilization, routed | 54% / 52%, one point | 54.11% | 51.14% | | 54.45% | 52.70% | |
| Hold buffers, share of cell area | < 8% | 2.54% | 2.98% | 5.71% | 3.06% | 3.56% | 4.34% |
| SLVT cells | <= 32% | 0.06% | 2.20% | 0.01% | 0.00% | 1.49% (clock tree) | 0.00% |
| LVT cells | | 1.97% | 1.89% | 2.28% | 5.20% | 12.21% | 2.35% |
| Cell area (sign-off) | | 2,433.6 um2 | 3,455.3 um2 | 1,342.9 um2 | 2,452.6 um2 | 3,577.9 um2 | 1,393.7 um2 |
| Leakage at TT (estimate) | | 0.261 mW | 0.279 mW | 0.002 mW | 0.262 mW | 0.280 mW | 0.002 mW |
| Power at the workload (estimate) | | 21.3 mW | 22.3 mW | 110.2 mW, die | 25.1 mW | 26.2 mW | 129.7 mW, die |
| Static IR drop (estimate) | 1.5% per level | 0.51% | 0.40% | 0.83% | 0.74% | 0.46% | 0.98% |
| Batch rate, ack to completion, every final netlist | <= 17, <= 11 cycles | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 | 17.00, 9 |

Leakage is each level's own cells at TT, the cluster and hub with their
SRAM views. Power is at the sustained workload, the top's for the whole die,
with each SRAM at 4 mW in release 1.1 and 4.71 mW in the grade. The bench
ran every test at 1.000 ns on the synthesized and the final netlist of each
level, from four start states, and every final netlist gave the RTL's cycle
figures.

Software must program `QUIET_CYCLES` from the grade's clock: the reset value
of 512 cycles is 602 ns at 850 MHz and 512 ns in release 1.2's grade, and
release 1.3's ECO top resets it to 602 (Duiker-TSE interface specification,
section Quiet time and ack delay).

## Release 1.1 and 1.0

Release 1.1 adds CONTROL[16], MASK_HOLD, which freezes the clk-domain
domain masks so that software can change them as whole values, as a
functional ECO on release 1.0's top. Its partitions are release 1.0's, file
for file. The clean run of release 1.2 rebuilt both releases from their
frozen RTL and scripts and gave exactly the figures of their own records
(`runs/release_1.0.rst`, `runs/release_1.1.rst`). The ECO added seven cells
to release 1.0's top, moved, removed and resized none, and rerouted 24 nets
(`runs/mask_hold_eco.rst`). Its RTL and bench changes are patches in
`eco/mask_hold/`, which make applies to a copy, so `rtl/` and `tb/` stay as
released.

![The ECO's seven cells (red) among the APB block's M2 and M3 wires, x 5 to 40 um, y 85 to 108 um](runs/tse_top_mask_hold_cells.png)

The RTL is frozen (`runs/rtl_freeze.rst`), with two changes after freeze,
each for a finding of a check: the cluster queue's batch-end flags gained a
reset, and an APB read in the first cycle after `presetn` returns the reset
value. The outline frozen with the RTL is held by the limits: die 241.920 x
172.800 um (aspect 1.400), cluster 115.344 x 51.300 um, hub 194.400 x 43.200
um (`runs/floorplan_outline.rst`). What changed after freeze, and why, is in
`runs/closure.rst`.

| Target | Limit | Cluster | Hub | Top |
|---|---|---|---|---|
| Setup slack at SS with 5% OCV | >= 0 | +68.9 ps | +93.9 ps | +60.0 ps; flat +61.1 ps |
| Hold slack at FF | >= 0 | +1.1 ps | +3.0 ps | +8.0 ps; flat +6.9 ps |
| Utilization, routed | 54% / 52% | 54.11% | 51.14% | n/a |
| Hold buffers, share of cell area | < 8% | 2.54% | 2.98% | 5.72% |
| SLVT cells | <= 32% | 0.06% | 2.20% | 0.01% |
| Static IR drop per rail (each SRAM 4 mW) | 1.5% per level | 0.51% (estimate) | 0.40% (estimate) | 0.83% (estimate) |
| H-tree tap spread, flat | 20 ps | | | 6.7 ps SS, 4.1 ps FF |
| Insertion, clk port to any register, flat | 590 ps | | | 384.8 ps SS, 248.4 ps FF |
| Skew between any two registers, flat | 100 ps | | | 78.6 ps SS, 59.2 ps FF |
| Clock slew, flat, at TT | 60 ps | | | 38.2 ps |
| Plain channels | <= 12 um | | | 7.25 um between clusters, 11.5 um strips |
| Die area, held at freeze | goal | 5,917.1 um2 | 8,398.1 um2 | 41,803.8 um2 |
| Batch rate, sustained (bench) | <= 17 cycles | | | 17.00, also on every final netlist |
| Ack to completion (bench) | <= 11 cycles | | | 9, also on every final netlist |

The table gives release 1.0's levels, which release 1.1 keeps for the
partitions. The ECO's top, against release 1.0's top in the same run:

| Target | Limit | Release 1.0 top | Release 1.1 top (ECO) |
|---|---|---|---|
| Setup slack at SS with 5% OCV | >= 0 | +60.0 ps; flat +61.1 ps | +60.4 ps; flat +61.0 ps |
| Hold slack at FF | >= 0 | +8.0 ps; flat +6.9 ps | +8.0 ps; flat +6.9 ps |
| Skew and insertion, flat at SS | 100 ps, 590 ps | 78.6 ps, 384.8 ps | 78.6 ps, 384.8 ps |
| Static IR drop | 1.5% | 0.83% (estimate) | 0.83% (estimate) |
| Hold buffers, share of cell area | < 8% | 5.72% | 5.71% |
| Cells added, moved (ECO goals) | <= 20, 0 | | 7, 0 (none removed or resized) |
| Scan chain 23 | | 471 flops, inverted | 472 flops, true |
| Batch rate, ack to completion (bench) | <= 17, <= 11 cycles | 17.00, 9 | 17.00, 9 |

The thinnest margins are hold at the partitions alone. The cluster's worst
hold path runs from its `scan_in[3]` port to the first flop of the chain
(+1.1 ps) and the hub's from its `rst_n` port to its reset register (+3.0
ps), both on the port budget's minimum of 0. In the die, where those ports
are driven through the top's buffers and reset synchronizers, flat hold is
+6.9 ps at the worst, inside the clusters.

Synthesized cell counts are 12,079 per cluster, 18,841 for the hub and
5,755 for the top's own logic, 72,876 in all. `BATCHES_IN_FLIGHT` is 24,
the value that comes nearest the planned 115,000 cells. The design holds no
logic added to reach a size, so it stays below that plan.

## Using it

You need the ASAP7 platform of the installed flow (`FLOW_HOME`), the
tools listed in `tools/README.rst` and the `signoff` command, which is the
project's sign-off. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on lock, design and testbench at every level and on the
ECO's patched sources, runs the protocol models, takes the
cluster through placement with its floorplan and scan check, proves the
placed netlist equal to the RTL, and runs the early sign-off on every level.
For the 1.0 GHz grade it runs lock and design of its three configurations
and takes its cluster through placement with the floorplan check and the
early sign-off run, and for release 1.3 it runs lock and design of the
spare base's three configurations and the ECO's. For release 1.4 it runs
lock, design and bench of the revision's three configurations side by side
and the mutants of its cluster, and takes the revision's cluster through
placement with the floorplan check, which counts the spare groups, the early
sign-off run and the equivalence of the placed netlist with the patched
copy. The revision's cluster placement stands in for the spare cluster's,
which CI no longer runs, so that CI stays near 20 minutes: it took 21
minutes on a clean clone of commit 8de6252, and 22.5 minutes on one of
62e907e on a machine busy with a whole sign-off run.
Other targets:

| Target | What it does |
|---|---|
| `make synth-cluster` (`hub`, `top`) | synthesis into `build/tse_LEVEL/synth.v` |
| `make place-cluster` (`hub`, `top`) | floorplan, power grid, scan and placement |
| `make route-cluster` (`hub`, `top`) | clock tree (the top's H-tree), routing, fill, ECO, GDS |
| `make eco-cluster` (`hub`, `top`) | ECO on the routed layout into `build/tse_LEVEL/final.*`, which every later step reads; fails while a violation remains |
| `make route-views-cluster` (`hub`) | LEF and Liberty of a final partition, one corner a session |
| `make handoff` (`handoff-cluster`, `hub`, `top`) | GDS, LEF, Liberty, netlist, SPEF, SDC per mode and pin table of each routed level in `build/handoff/`, read back |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, layers |
| `make equiv-cluster` (`hub`, `top`) | equivalence of a netlist with the RTL |
| `make early-cluster` (`hub`, `top`) | sign-off of constraints and taps before routing |
| `make check` | sign-off on lock, design and bench at every level |
| `make flat-timing` | flat timing across the levels in both modes at SS and FF |
| `make own-checks` | scan shift through every chain at every level, four-state reset, layout shares, channels and keep-out, flat clock-tree figures |
| `make signoff` | every level to GDS, each level's whole sign-off in turn, flat timing and the own checks (release 1.0) |
| `make mask-hold` | the mask-hold ECO: patches applied to `build/mask_hold/src`, the patched top synthesized, the ECO stage on release 1.0's final top into `build/mask_hold/final.*` |
| `make signoff-mask-hold` | after `make signoff`: the ECO's whole sign-off, flat timing with the released partitions and the own checks on the ECO's layout |
| `make handoff-1.1` | after `make handoff`: release 1.1's hand-off set in `build/handoff-1.1`, the partitions compared with release 1.0's by SHA-256 |
| `make check-mask-hold`, `check-mask-hold-bad` | lock, design, bench and mutants of the ECO's configuration (in CI); its bench on seven spoiled copies, each of which must fail |
| `make mask-hold-repair-test` | the ECO stage on a reachable and an unmet hold bound of the new register |
| `make synth-cluster-1ghz` (`place-`, `route-`, `hub`, `top`) | the 1.0 GHz grade's stages into `build/tse_LEVEL_1ghz/`, with the grade's settings in `flow/tse_LEVEL/grade_1ghz.tcl` |
| `make signoff-1ghz` | every level of the grade to GDS, each level's whole sign-off in turn, flat timing and the own checks on the grade's layouts |
| `make handoff-1ghz` | after `make handoff-1.1`: the grade's hand-off set in `build/handoff-1ghz`, its scan chains traced, its pin tables compared with release 1.1's |
| `make place-cluster-1ghz-spare` (`route-`, `hub`, `top`) | the spare base's stages into `build/tse_LEVEL_1ghz_spare/`, the grade's settings with `flow/tse_LEVEL/spare_1ghz.tcl` |
| `make signoff-1ghz-spare` | every level of the spare base to GDS, each level's whole sign-off in turn, flat timing in both modes at SS and FF, and the own checks |
| `make quiet-reset-bench`, `quiet-reset-bad` | the bench with both quiet-reset patches on the patched copy, and on a copy still at 512, which must fail |
| `make quiet-reset-layout` | the quiet-reset ECO on the spare top's final layout into `build/quiet_reset/final.*` |
| `make signoff-quiet-reset` | after `make signoff-1ghz-spare`: the ECO's whole sign-off, flat timing with the spare partitions, the own checks and the list of changed masks |
| `make handoff-1.3` | the spare base's and the ECO's hand-off sets in `build/handoff-1.3/`, with spare tables and the ECO's changed masks, read back; the ECO's partitions compared with the spare base's |
| `make synth-cluster-1ghz-lp` (`place-`, `route-`, `hub`, `top`), `lp-layouts` | the low-power revision's stages into `build/tse_LEVEL_1ghz_lp/`, from the patched copy, with `flow/tse_LEVEL/lp_1ghz.tcl` over the spare base's settings |
| `make low-power-sources`, `low-power-bench` | the revision's patched copy in `build/low_power/src`, and the twelve bench runs on it |
| `make signoff-1ghz-lp` | every level of the revision to GDS, each level's whole sign-off in turn, flat timing in both modes at SS and FF, and the own checks (flat skew held to 87.7 ps, 20 gated SRAM clock pins) |
| `make check-macro-clocks-cluster-1ghz-lp` (`hub`), `check-macro-clocks-bad` | every SRAM clock pin on its own gate in a stage's database; the spare base's clock stage on the revision's placed cluster, which must fail it |
| `make handoff-1.4` | the revision's hand-off set in `build/handoff-1.4/low_power`, with spare tables, read back; its pin tables compared with the grade's |
| `make power-report`, `power-breakdown`, `power-breakdown-bad` | the flow's power report of a level's stage at the workload's activity (or the idle window), its breakdown by class and unit, and the breakdown on spoiled tables |
| `make lp-trial LP_TRIAL=NAME` | one lever trial of the revision, a settings file `flow/tse_LEVEL/lp_trial_NAME.tcl`, into `build/lp-trials/` |
| `make check-releases` | releases 1.0 to 1.3 rebuilt, every final GDS and DEF compared with `runs/release_hashes.csv` (1.0 to 1.2) and `runs/release_hashes_1.3.csv`, and the own checks on them |
| `make compare-masks-bad`, `check-releases-bad`, `quiet-reset-splice-bad` | the mask list, the hash comparison and the ECO's splice check on spoiled inputs, each of which must fail |
| `make drc-latchup LEVEL=top` (`top_1ghz`, `top_1ghz_spare`), `drc-latchup-bad` | the latch-up rule on regions of a die, and on dies with taps removed, which must fail |
| `make model` | the two protocol models (run in CI with `make model-bad`) |
| `make own-checks-bad`, `make model-bad` | the own checks and the models on the spoiled inputs of `tests/cases/`, each of which must fail |

Run a whole sign-off with `signoff run signoff/tse_cluster.toml`, one level at
a time, since a run needs much memory. Make `build/` a link to a folder
outside the checkout if you want builds kept apart from it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, with wrappers for the SRAM, clock gates and synchronizers |
| `sim/` | simulation models of the register-file macro and of the clock-gate cell for the project's own runs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the message and retire-pipeline protocol models |
| `checks/` | the project's own layout, scan and reset checks with their benches |
| `tests/cases/` | the spoiled inputs that the own checks and the models must fail on, and the RTL edits of the surviving mutants |
| `constraints/` | the SDC of each level, by clock and interface, for the `func` and `shift` modes |
| `flow/` | the floorplan, grid, scan, placement, clock and routing scripts of each level, each level's settings of the 1.0 GHz grade (`grade_1ghz.tcl`), of its spare base (`spare_1ghz.tcl`) and of the low-power revision (`lp_1ghz.tcl`, with the lever trials' `lp_trial_*.tcl`), the spare stage, the ECO stages and the flow's power report |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both grades (`*_1ghz` for 1.0 GHz); `signoff/pending` lists what is open |
| `eco/mask_hold/`, `eco/quiet_reset/`, `eco/low_power/` | the RTL and bench patches of the mask-hold and quiet-reset ECOs and the low-power revision's RTL patch (with the two variants its trials used), applied by make to a copy |
| `doc/` | the specification, the interface specification, the design review and the integration notes |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items

`signoff/pending` is empty. These are known limits rather than failures:

- Release 1.4's bench leaves three mutants on the new gates alive: the
  cluster's mutant 91 (`!rst_n` stuck at 0 in the enable of the ack
  table's gate, so a reset no longer clears the table) and the cluster's
  and hub's mutant 6 (SE inverted on an SRAM write gate, which opens the
  gate in every cycle and changes power alone). A bench patch that bound
  checks into the SRAM and clock-gate cells caught them, but sign-off's
  design check refuses a bench that reaches inside the design, and checks
  at the ports alone, which are all that a bench patch of the revision may
  add, cannot see them. The mutant bars pass without them at every level
  (86.7%, 90.0% and 90.0% of the draw). The top's mutant 16, a stuck bit of
  a gated station payload, also survives.
- Release 1.4's flat setup slack is +17.3 ps at SS, against +37.1 ps for
  the spare base. The worst flat path is again the die's `egress2_ready`
  input into cluster 2's egress registers, the grade's worst flat path
  (+33.0 ps there). Its cause in the revision was not traced. Each level
  alone keeps +20.9, +75.5 and +31.3 ps.
- Release 1.4's idle power is the flow's report over the last 266 cycles
  of the workload run; sign-off reports power for the whole workload only.
- The revision's cluster placement prices the power of the RTL workload
  run's port activity, so its layout follows the bench's workload; a
  change of the bench's stimulus re-places the cluster.

- DRC judged every window of the grade's cluster (72) and hub (100), by
  sign-off's draw and the project's stand-in of the flow's deck, with no
  marker beyond the rules that sign-off's own judged windows break. At both
  tops of release 1.0 and of the grade, every one of the 450 windows went
  through the deck with the same result. Latch-up, which a window cannot
  judge, now has a finished verdict on every top that is handed off:
  `checks/latchup.py` runs the deck's ACTIVE.LUP.1 on overlapping regions
  with a 31 um halo, and also holds every device within 30 um of a tap. The
  tops of releases 1.0, 1.1 and 1.2 and the spare top pass in under a
  minute each, and a top with the taps near one edge removed fails. The
  deck's own latch-up pass on a whole top never ended, and the check's copy
  of the rule was compared with the deck only on a cluster without taps,
  where both gave the same markers. Every window of the spare base's three
  levels (72, 100 and 450) was judged by sign-off's draw or the stand-in,
  with no marker beyond the judged rules, and so were the six tiles of the
  ECO's rerouted nets; the ECO's other windows keep the spare top's base
  and upper layers. Release 1.1's top had 197 of 450 windows judged by
  seeded runs alone (`runs/drc_coverage.rst`).
- The spare base's flat skew is 87.7 ps at SS, inside the 100 ps limit but
  16.6 ps over the grade's 71.1 ps and over the trees' 60 ps aim. Its ends
  are again a cluster's early input-port registers and the hub's retire
  registers; the spare cluster's tree has 13.6 ps less insertion than the
  grade's (`runs/spare_base_1ghz.rst`).
- The spare hub and top leave setup from `scan_en` out of the flow's repair.
  Sign-off times those paths only in shift mode at 10 ns, where they pass by
  nanoseconds, so this is a choice of the flow, not an exception of the
  constraints.
- The quiet-reset ECO's `[frozen]` table names its 16 touched nets under
  except, because their new VIA12 cuts count under M1. The names are those
  of this netlist, and the ECO's make rule fails if they no longer match the
  stage's touched nets. M1 itself is judged by the mask list, geometrically.
- The cluster's sign-off `rtl` check rests three compare points
  (`u_acks.event_stray_acks[3:1]`) on random cycles. The project's own
  equivalence run proved the cluster's final netlist equal to the RTL at
  every output and SRAM pin from reset, which covers those bits through
  their port (`runs/release_1.1.rst`).
- The grade's flat skew is 71.1 ps at SS, inside the 100 ps limit but over
  the 60 ps that its trees were aimed at. Its ends are a cluster's
  input-port flops, which lead by 30 ps and are the die's earliest, and the
  hub's retire registers, its latest. Lowering the cluster's lead would move
  its port hold onto delay cells, with half a point of utilization left
  (`runs/grade_1ghz.rst`).
- The grade's hub holds +3.9 ps alone at FF, on its `scan_in[1]` port into
  the first flop of a chain, against 0 ps of minimum input delay. Flat, the
  worst hold is +4.9 ps, inside cluster 1 (`u_merge.hub_upload_data`).
- Two checks of the ECO's bench can still fail only in limited ways
  (`runs/mask_hold_bench.rst`): the guard that batch B is not multicast
  before the low halves land fails only with the guard before it, and the
  all-ones probe of `reset_both` only on mask words that lose their
  `presetn` reset, which the boot reads catch first.

- The ECO's bench catches 28 of 30 mutants in the whole draw; its
  survivors are release 1.0's (13, 28 and 95 at the top), and the one
  mutant drawn in the mask-hold logic was caught.
- Mutants survive the testbench: 3 of 30 at the cluster, 2 of 30 at the
  hub and 2 of 30 at the top, with a few more in the control draws. Each
  was worked through by hand (`runs/mutants.rst`). Cluster mutant 1 loses
  a cycle that the hub never lets arise, so only a bench at the cluster's
  own ports could show it. No survivor was proven equivalent: the
  equivalence runs at one level's free ports found differences that the
  neighbouring level never drives, or ran out of time.
- The reference model does not model the hub's bank hand-over. The bench
  checks the hand-over order against an order worked out by hand from the
  rule in the specification.
- The hub's scan chains hold up to 1,286 flops, against about 1,200 planned,
  and set the shift time (12.87 us a pattern). Only a fifth hub scan port,
  an RTL change, would shorten them.
- The flat skew reached 78.6 ps at SS, within the aim of 85 ps. Its ends
  are a cluster register and the hub's gated multicast registers, whose
  tree is built inside the hub.
- The reset of the clk half of the APB update handshake by `presetn` is not
  seen by any test, because the clk half then copies the reset values and
  the ports behave as with the reset in place (`runs/reset_tests.rst`).
