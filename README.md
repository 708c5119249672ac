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

The design is **not signed off**. Every level is routed to GDS and has a
whole sign-off run on record. The cluster and the hub give SIGNOFF PASS
(`runs/tse_cluster_signoff.rst`, `runs/tse_hub_signoff.rst`), and flat
timing across the levels passes in both modes at both corners. The top's whole run
passed every check and failed only on two rows of the open-item list that it
read at its start and that were removed during the run, so it has to be
repeated (`runs/tse_top_signoff.rst`).
The project's own layout check still fails on utilization, because the
clock trees, hold repair and port buffers raised both partitions about three
points above their targets after placement met them, so the outline has to be
re-derived before it is frozen. Partition figures come from the whole runs on
the layouts of commit 0639357, top figures from the whole run on the layout
of commit d016724 (`runs/tse_top_route.rst`), flat timing from commit
24b491e (`runs/flat_timing.rst`) and bench figures from the testbench on the
RTL. Figures that depend on the SRAM's typical-only view (IR drop, power)
are estimates.

| Target | Limit | Cluster | Hub | Top |
|---|---|---|---|---|
| Setup slack at SS with 5% OCV | >= 0 | +82.3 ps | +87.2 ps | +46.0 ps; flat +40.3 ps |
| Hold slack at FF | >= 0 | +5.2 ps | +6.1 ps | +8.1 ps; flat +6.2 ps |
| Utilization | 54% / 52% | 54.3% placed, 57.4% routed (open) | 52.1% placed, 55.6% routed (open) | n/a |
| Hold buffers, share of cell area | < 8% | 3.2% | 4.3% | 3.2% |
| SLVT cells | <= 32% | 0.1% | 2.4% | 0.1% |
| Static IR drop per rail (each SRAM 4 mW) | 1.5% per level | 0.40% (estimate) | 0.46% (estimate) | 1.44% (estimate) |
| H-tree tap spread | 20 ps | | | 7.5 ps SS, 4.1 ps FF |
| Insertion across both levels | 590 ps | 167 ps inside | 211 ps inside | 383 ps at SS |
| Clock skew | 100 ps | 58.7 ps | 65.1 ps | 49.4 ps (top's registers) |
| Plain channels | <= 12 um | | | 8.1 um between clusters, 11.5 um strips |
| Batch rate, sustained (bench) | <= 17 cycles | | | 17.00 |
| Ack to completion (bench) | <= 11 cycles | | | 9 |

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
| `make route-cluster` (`hub`, `top`) | clock tree (the top's H-tree), routing, fill, GDS |
| `make route-views-cluster` (`hub`) | LEF and Liberty of a routed partition, one corner a session |
| `make handoff` (`handoff-cluster`, `hub`, `top`) | GDS, LEF, Liberty, netlist, SPEF, SDC per mode and pin table of each routed level in `build/handoff/`, read back |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, layers |
| `make equiv-cluster` (`hub`, `top`) | equivalence of a netlist with the RTL |
| `make early-cluster` (`hub`, `top`) | sign-off of constraints and taps before routing |
| `make check` | sign-off on lock, design and bench at every level |
| `make flat-timing` | flat timing across the levels in both modes at SS and FF |
| `make own-checks` | scan shift through every chain, four-state reset, layout shares, channels |
| `make signoff` | every level to GDS, each level's whole sign-off in turn, flat timing and the own checks |
| `make model` | the two protocol models (outside CI) |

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
| `constraints/` | the SDC of each level, by clock and interface, for the `func` and `shift` modes |
| `flow/` | the floorplan, grid, scan, placement, clock and routing scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items

Every failing check and target stands in `signoff/pending` with its figure
and cause. In short: the partitions' routed utilization (57.4% and 55.6%
against 54% and 52%), which needs a re-derived outline, and RTL freeze, which
is not declared yet because the outline is to be frozen with it. The top's
port buffers sit 20 to 70 um from their pins, because no rows lie between
the clusters' mesh edges and the die edge; timing closes, but a wider die
margin would shorten those nets.
