# Duiker-TSE

Duiker-TSE is the TLB shootdown engine of a 64-core compute die. Cores post
page invalidations over the mesh, four queue-cluster partitions (`tse_cluster`)
collect them into batches of up to 16 entries, and a batch hub partition
(`tse_hub`) multicasts each batch to the cores it targets, gathers their
acknowledgements and returns one completion per batch, in order per posting
core. The top (`tse_top`) holds the APB registers, the pipeline stations
between hub and clusters and a scripted clock H-tree. It is built in ASAP7
in two speed grades, 850 MHz and 1.0 GHz, with 10 SRAM macros, two in each
partition, and the 1.0 GHz low-power revision is also laid out for a row
slot of the compute die, with every cluster's mesh links on its north edge.
Releases 1.1.2 and 1.5.2, the current releases at 850 MHz and in the row
slot, carry a hub with a mended multicast and upload arbiter and time
`scan_en` in shift mode.
It was planned at about 115,000 cells. Synthesis gives about 73,000, and no
logic was added to reach the plan.

![Release 1.5.2's top, routed (release 1.5's top layout): the four clusters in a row along the north edge, the station strip, the hub with the west section and the thermal keep-out below it](runs/tse_top_row_route.png)

## Targets and results

| Target | Requirement | 850 MHz (release 1.1.2) | 1.0 GHz low-power (release 1.4) | Row-slot derivative (release 1.5.2) |
|---|---|---|---|---|
| `clk` period, func | 1.176 ns, or 1.000 ns in the 1.0 GHz grade | 1.176 ns | 1.000 ns | 1.000 ns |
| Clock uncertainty, setup / hold | 35 / 10 ps | 35 / 10 ps | 35 / 10 ps | 35 / 10 ps |
| Mesh input budget outside, ingress and `egress_ready` / acks | 500 / 470 ps | 500 / 470 ps | 500 / 470 ps | 500 / 470 ps |
| Mesh output budget outside | 590 ps | 590 ps | 590 ps | 590 ps |
| Hub-cluster link budget outside | 60% of the period | 705.6 ps | 600 ps | 600 ps |
| APB budget, each way | 4.5 ns | 4.5 ns | 4.5 ns | 4.5 ns |
| `scan_en` budget outside, partitions / top, timed in shift mode | 60% / 20% of the period | 6 / 2 ns | not timed | 6 / 2 ns |
| Setup slack at SS, 5% OCV, cluster / hub / top | >= 0 | +68.9 / +120.2 / +60.4 ps | +20.9 / +75.5 / +31.3 ps | +12.0 / +79.2 / +27.4 ps |
| Setup slack, flat, SS | >= 0 | +61.0 ps | +17.3 ps | +26.5 ps |
| Hold slack at FF, cluster / hub / top | >= 0 | +1.1 / +4.5 / +8.0 ps | +7.3 / +5.1 / +6.0 ps | +6.6 / +7.7 / +9.0 ps |
| Hold slack, flat, FF | >= 0 | +6.2 ps | +6.8 ps | +4.3 ps |
| Port register skew, cluster / hub / top | 5% of the period | 28.3 / 46.3 / 21.0 ps | 24.6 / 37.6 / 18.8 ps | 30.2 / 40.6 / 26.4 ps |
| Utilization, routed, cluster / hub | 54% / 52%, within one point | 54.11% / 51.03% | 54.65% / 52.55% | 54.45% / 52.80% |
| Plain channels, between clusters / beside the hub | <= 12 um | 7.25 / 11.50 um | 7.25 / 11.50 um | 8.04 / 11.54 um |
| H-tree tap spread, flat, SS | 20 ps | 6.7 ps | 7.5 ps | 15.8 ps |
| Insertion, flat, SS | 590 ps | 381.5 ps | 399.0 ps | 415.9 ps |
| Skew between any two registers, flat, SS | 100 ps, held to 87.7 ps in release 1.4 | 75.4 ps | 74.3 ps | 73.7 ps |
| Clock slew, flat, TT | 60 ps | 42.2 ps | 47.4 ps | 48.4 ps |
| Hold buffers, share of cell area, cluster / hub / top | < 8% | 2.54 / 3.35 / 5.71% | 2.63 / 4.74 / 3.71% | 2.71 / 4.36 / 6.69% |
| SLVT cells, cluster / hub / top | <= 32% | 0.06 / 1.88 / 0.01% | 0.00 / 1.50 / 0.00% | 0.00 / 1.38 / 0.00% |
| Static IR drop per level, cluster / hub / top (estimate) | 1.5% | 0.51 / 0.40 / 0.83% | 0.24 / 0.31 / 0.68% | 0.32 / 0.31 / 0.68% |
| Ack to completion, every final netlist | <= 11 cycles | 9 | 9 | 9 |
| Batch rate, sustained, every final netlist | <= 17 cycles | 17.00 | 17.00 | 17.00 |
| Power at the workload, cluster / hub / die (estimate) | 15.78 / 19.53 / 85.54 mW in release 1.4 | 21.3 / 22.2 / 110.2 mW | 14.01 / 18.42 / 76.73 mW | 14.02 / 18.28 / 76.65 mW |
| Logic power, cluster / hub / top's own cells | 4.116 / 5.136 / 2.893 mW in release 1.4 | no goal | 3.313 / 4.688 / 2.276 mW | 3.324 / 4.551 / 2.310 mW |
| Die outline | 241.920 x 172.800 um, or a slot of 295.920 x 147.960 um in release 1.5 | 241.920 x 172.800 um | 241.920 x 172.800 um | 295.920 x 147.960 um |

Releases 1.0 to 1.5 are signed off, each by one run on a clean checkout,
releases 1.1.1 and 1.5.1 by one run together, and releases 1.1.2 and 1.5.2
by one run together. Releases 1.1.2 and 1.5.2 mend three defects of the
earlier releases (release notes, Known defects). Their hubs are laid out
again, and their clusters and tops are the layouts of releases 1.0, 1.1 and
1.5, with the new hub in the top's GDS. The 850 MHz and row-slot columns
are the clean run of commit 4254a57, but the clusters' shares are the own
checks of releases 1.0 and 1.5 on the same layouts, and the row-slot
column's channels release 1.5's. The 1.0 GHz low-power column is release 1.4's clean
run (commit 5cde444), with its channel widths from the own check on the
same layouts. Power, IR drop and timing through an SRAM rest on its
typical-only view and are estimates. The Duiker-TSE release notes describe
every release.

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
copy. For release 1.5 it runs lock and design of the derivative's three
configurations and takes its cluster through placement with the floorplan
check, the early sign-off run and the equivalence of the placed netlist.
For releases 1.1.2 and 1.5.2 it runs lock and design of the four mended
configurations, every bench run on both patched copies, and the bench on
both copies without the bank-wait RTL patch, which must fail on the waiting
cluster, and on the flit-mask copies without theirs, which must fail on the
held entry. The
derivative's cluster placement stands in for the revision's, and the
revision's for the spare cluster's, which CI no longer runs, so that CI
stays near its 20-minute aim. It took 19.7 minutes on a clean clone of
commit 4254a57, run at low priority beside that commit's release run.

Each release is built and signed off, and its hand-off set written, by the
targets below. A release run must start with an empty `build/` and with the
locked limits beside the checkout, or the lock check has nothing to compare.

| Release | Sign-off | Hand-off set |
|---|---|---|
| 1.0 | `make signoff SIGNOFF_FLAGS=--release` | `make handoff` |
| 1.1 | `make signoff-mask-hold SIGNOFF_FLAGS=--release`, after `make signoff` | `make handoff-1.1`, after `make handoff` |
| 1.2 | `make signoff-1ghz SIGNOFF_FLAGS=--release` | `make handoff-1ghz`, after `make handoff-1.1` |
| 1.3 | `make signoff-1ghz-spare SIGNOFF_FLAGS=--release`, then `make signoff-quiet-reset SIGNOFF_FLAGS=--release` | `make handoff-1.3` |
| 1.4 | `make signoff-1ghz-lp SIGNOFF_FLAGS=--release` | `make handoff-1.4` |
| 1.5 | `make signoff-row SIGNOFF_FLAGS=--release` | `make handoff-1.5` |
| 1.5.1 | `make signoff-row-flit-mask SIGNOFF_FLAGS=--release` | `make handoff-1.5.1` |
| 1.1.1 | `make signoff-flit-mask SIGNOFF_FLAGS=--release` | `make handoff-1.1.1` |
| 1.5.2 | `make signoff-row-bank-wait SIGNOFF_FLAGS=--release` | `make handoff-1.5.2` |
| 1.1.2 | `make signoff-bank-wait SIGNOFF_FLAGS=--release` | `make handoff-1.1.2` |

`make check-releases` rebuilds releases 1.0 to 1.4, compares every final
GDS and DEF with `runs/release_hashes.csv` (1.0 to 1.2),
`runs/release_hashes_1.3.csv` and `runs/release_hashes_1.4.csv`, and runs
the own checks on them. The stage,
check and spoiled-input targets are listed with their releases in the
release notes. Run a whole sign-off with `signoff run
signoff/tse_cluster.toml`, one level at a time, since a run needs much
memory. Make `build/` a link to a folder outside the checkout if you want
builds kept apart from it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL, one module per file, with wrappers for the SRAM, clock gates and synchronizers, and simulation models of the register-file macro and the clock-gate cell |
| `tb/`, `model/` | the top-level testbench with its reference model, and the message and retire-pipeline protocol models |
| `checks/`, `tests/cases/` | the project's own layout, scan and reset checks with their benches, the formal check of the upload arbiter's wait bound, and the spoiled inputs and mutant edits they and the models are run on |
| `constraints/`, `flow/` | the SDC of each level by clock and interface for `func` and `shift`, and the layout scripts and settings of each level, grade and revision |
| `designs/`, `signoff/` | design descriptions and sign-off configurations (`*_1ghz` for 1.0 GHz), and `signoff/pending`, which lists what is open |
| `eco/` | the RTL and bench patches of the mask-hold and quiet-reset ECOs, the low-power revision and the flit-mask and bank-wait mends, applied by make to a copy |
| `doc/` | the specification, the interface specification, the design review, the integration notes and the release notes |
| `runs/` | the run table, run records, sign-off figures, release hashes and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

## Open items

`signoff/pending` is empty. These are known limits rather than failures:

- Releases 1.0, 1.2, 1.3 and 1.4 keep the three defects that releases 1.1.2
  and 1.5.2 mend: an entry held for an egress credit going out under the
  masks from before an update, `scan_en` timed in no sign-off mode, and a
  cluster's unbounded wait for an upload bank (release notes, Known
  defects). They have no mended release. Releases 1.1, 1.5, 1.1.1 and 1.5.1
  are mended by releases 1.1.2 and 1.5.2.
- Release 1.5.2's row hub stands at 52.80% against the 53.0% limit, and
  release 1.1.2's hub meets hold from `scan_in[1]` into chain 1's first flop
  only through the delay cell that its ECO stage adds there, after sign-off
  read that path 6.5 ps below the router (run record Releases 1.1.2 and
  1.5.2).
- The bench's bank-wait plays fail if an owner's count starts again on a
  re-take, but pass if the round-robin moves during a hand-over; only the
  formal check (`make bank-wait-proof`) sees that part of the mend. The
  bound of 15 grants is the arbiter's largest with streams and slot frees
  timed freely, and whether the die's clusters and multicast can reach it
  was not shown.
- Releases 1.1.1 and 1.5.1 were signed off at commit e12855d by the
  flit-mask targets, which stay in the tree but are no longer run by CI or
  by the current releases' runs, and their layouts are held to no hash.
- The held-entry test plays the nine-entry stall twice. The 14-entry variant,
  in which the eleventh entry is the one held, is not played, and the
  reference model accepts any mask in force between a batch's close and its
  sync, so only the test's own checks hold the rule.

- In the revision's draw, the cluster's and hub's mutant 6 (SE inverted on
  an SRAM write gate) changes power alone, and only a check at the SRAM's
  clock pin, which sign-off refuses in a bench, could see it. The hub's
  mutant 15 (17 in the mended hubs' draws) survives on a tag that only a
  sweep of every tag and lane would reach, about ten times the latency run.
  The mended tops' control mutant 95 makes bank 0 read at bank 1's reads,
  which only the SRAM's power shows (run record Mutant survivors).
- Release 1.5's top holds its hold buffers at 6.69% of its cell area, inside
  the 8% limit but over release 1.4's 3.71%, because its link registers sit
  farther from the stations across the slot. Its flat hold is +4.3 ps at FF,
  against +6.8 ps in release 1.4, and its taps spread 15.8 ps flat at SS
  against 7.5 ps (run record Closure of the row slot).
- Release 1.5's hub left 694 of global-route overflow after its repair, which
  the router's rerouting cleared, where release 1.4's left 28; its detailed
  route is clean. The hub's north edge carries all 1,068 links.
- Release 1.4's idle power is the flow's report over the last 266 cycles of
  the workload, because sign-off reports power for the whole workload only.
- Release 1.4's cluster placement prices the bench workload's port activity,
  so a change of the bench's stimulus re-places the cluster.
- DRC beyond sign-off's sample was not run on releases 1.4 and 1.5, and 197 of
  release 1.1's 450 top windows were judged, by seeded runs alone. The deck's
  own latch-up pass on a whole top never ended, and the latch-up check's copy
  of the rule was compared with the deck only on a cluster without taps.
- The flat skew at SS is inside the 100 ps limit in every release, but over
  the trees' 60 ps aim in the grade (71.1 ps) and the spare base (87.7 ps),
  between a cluster's early input-port registers and the hub's retire
  registers. Lowering the cluster's lead would move its port hold onto delay
  cells with half a point of utilization left. At 850 MHz it is 75.4 ps in
  release 1.1.2, within its aim of 85 ps.
- The spare hub and top, and the revision's and the derivative's, leave
  setup from `scan_en` out of the flow's repair. Sign-off of releases 1.1.1,
  1.5.1, 1.1.2 and 1.5.2 times those paths in shift mode at 10 ns, where the
  partitions pass by about 3 ns. Releases 1.0 to 1.5 timed them in no mode.
- The quiet-reset ECO's `[frozen]` table names its 16 touched nets under
  except, because their new VIA12 cuts count under M1.
- The grade's hub holds +3.9 ps alone at FF, from `scan_in[1]` into the first
  flop of a chain at 0 ps of minimum input delay. Flat, the worst hold is
  +4.9 ps, inside cluster 1 (`u_merge.hub_upload_data`).
- Two checks of the mask-hold bench can fail only in limited ways (run
  record Mask-hold bench).
- Mutants survive the testbench: 3 of 30 at the cluster and 2 of 30 at the
  hub and the top, with a few more in the control draws, and the mask-hold
  bench's survivors are release 1.0's (13, 28 and 95 at the top). Each was
  worked through by hand (run record Mutant survivors). Cluster mutant 1
  loses a cycle that the hub never lets arise, so only a bench at the
  cluster's own ports could show it. No survivor was proven equivalent,
  because the equivalence runs at one level's free ports found differences
  that the neighbouring level never drives, or ran out of time.
- The reference model does not model the hub's bank hand-over. The bench
  checks its order against one worked out by hand from the specification.
- The hub's scan chains hold up to 1,286 flops, against about 1,200 planned,
  and set the shift time (12.87 us a pattern). Only a fifth hub scan port,
  an RTL change, would shorten them.
- No test sees the reset of the clk half of the APB update handshake by
  `presetn`, because the clk half then copies the reset values (run record
  Reset tests).

Closed since their release: latch-up verdicts on every top handed off,
DRC windows of the grade's and spare base's levels and release 1.0's top,
the cluster's `rtl` compare points (proven by equivalence), release 1.4's
flat setup loss (traced to `egress2_ready`'s port buffer, run record Flat
setup of release 1.4, and mended in release 1.5), and release 1.4's top
mutant 16 and cluster mutant 91, caught by the revision's bench patch. The
release notes give the detail.

Each figure above comes from the clean run of its release (commits under
the targets table), and the run records in `runs/` give the detail.
