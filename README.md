# Duiker-TSE

Duiker-TSE is the TLB shootdown engine of a 64-core compute die. Cores post
page invalidations over the mesh, four queue clusters collect them into
batches of up to 16 entries, and a batch hub multicasts each batch to all
cores, gathers their acknowledgements and returns one completion per batch,
in order per posting core. It is built in ASAP7 at 850 MHz (1.176 ns) as a
top level (`tse_top`) with four copies of the cluster partition
(`tse_cluster`), one hub partition (`tse_hub`), the APB registers and the
pipeline stations between hub and clusters.

![Top level with its four clusters, hub, station strips and thermal keep-out, as placed](runs/tse_top.png)

The design is **signed off**: the whole sign-off runs of `tse_cluster`,
`tse_hub` and `tse_top` end with SIGNOFF PASS, flat timing across the levels
passes in both modes at SS and FF, and every own check passes.

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline frozen with it is
sized so that the routed partitions meet their utilization targets: die
241.920 x 172.800 um (aspect 1.400), cluster 115.344 x 51.300 um, hub
194.400 x 43.200 um (`runs/floorplan_outline.rst`). Every figure below comes
from the layouts routed at commit 6ad7839 (partitions) and the top routed
over them, through the whole sign-off runs of commit 0a66645
(`runs/tse_*_signoff.rst`), flat timing and the own checks on those runs'
netlists and parasitics (`runs/flat_timing.rst`, `runs/own_checks.rst`), and
the testbench on the RTL. Figures that depend on the SRAM's typical-only
view (IR drop, power) are estimates.

| Target | Limit | Cluster | Hub | Top |
|---|---|---|---|---|
| Setup slack at SS with 5% OCV | >= 0 | +36.8 ps | +78.0 ps | +20.9 ps; flat +4.8 ps |
| Hold slack at FF | >= 0 | +7.8 ps | +6.5 ps | +8.8 ps; flat +6.5 ps |
| Utilization, routed | 54% / 52% | 53.95% | 52.40% | n/a |
| Hold buffers, share of cell area | < 8% | 3.40% | 5.17% | 1.46% |
| SLVT cells | <= 32% | 0.06% | 2.26% | 3.57% |
| Static IR drop per rail (each SRAM 4 mW) | 1.5% per level | 0.45% (estimate) | 0.40% (estimate) | 1.45% (estimate) |
| H-tree tap spread, flat | 20 ps | | | 8.8 ps SS, 4.4 ps FF |
| Insertion, clk port to any register, flat | 590 ps | | | 392.0 ps SS, 249.9 ps FF |
| Skew between any two registers, flat | 100 ps | 50.9 ps alone | 60.9 ps alone | 99.5 ps SS, 73.0 ps FF |
| Clock slew, flat, at TT | 60 ps | | | 47.7 ps |
| Plain channels | <= 12 um | | | 7.25 um between clusters, 11.5 um strips |
| Batch rate, sustained (bench) | <= 17 cycles | | | 17.00 |
| Ack to completion (bench) | <= 11 cycles | | | 9 |

Two margins are thin. Flat setup is +4.8 ps on the path from the top's
`egress*_ready` inputs into the clusters' egress data registers, which the
cluster reads before any port flop. The flat skew of 99.5 ps at SS is taken
between any two registers of the die (the earliest is a counter of the top,
the latest a multicast register of the hub), which is stricter than the
sign-off's skew between related registers.

Synthesized cell counts are 12,040 per cluster, 18,843 for the hub and
5,757 for the top's own logic, about 73,000 in all (`runs/trial_synthesis.rst`).
`BATCHES_IN_FLIGHT` is 24, the value that comes nearest the planned 115,000
cells. The design holds no logic added to reach a size, so it stays below
that plan.

## Using it

You need the ASAP7 platform of the installed flow (`FLOW_HOME`), the
tools listed in `tools/README.rst` and the `signoff` command, which is the
project's sign-off. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on lock, design and testbench at every level, takes the
cluster through placement with its floorplan and scan check, proves the
placed netlist equal to the RTL, and runs the early sign-off on every level.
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
| `make signoff` | every level to GDS, each level's whole sign-off in turn, flat timing and the own checks |
| `make model` | the two protocol models (outside CI) |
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
| `flow/` | the floorplan, grid, scan, placement, clock and routing scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items

`signoff/pending` lists every failing check with its figure and cause, and
is empty. These are known limits rather than failures:

- The top's port buffers sit away from their pins (20 to 70 um on the first
  route), because no rows lie between the clusters' mesh edges and the die
  edge. Timing closes, but a wider die margin would shorten those nets.
- The hub's scan chains hold up to 1,286 flops, against about 1,200 planned.
- Mutants survive the testbench: 3 of 30 at the cluster, 4 of 30 at the
  hub and 1 of 30 at the top, with a few more in the control draws. Each
  was worked through by hand and changes nothing that the top's ports can
  show (`runs/mutants.rst`). That reading is not a proof.
- The four-state reset check runs on RTL, where a register without reset
  can still settle to a known value, so it misses some missing resets
  (`runs/own_checks.rst`).
