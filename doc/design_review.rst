========================
Duiker-TSE design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. A second review of the plan later added five
cases (S1 to S5), and the plans of the mask-hold ECO (E1 to E5), of the
1.0 GHz grade (G1 to G6), of release 1.3's spare base and quiet-time reset
ECO (Q1 to Q5), of release 1.4's low-power revision (P1 to P7) and of
release 1.5's row-slot derivative (D1 to D5) were reviewed in the same way.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Testbench runs are named by their
plusarg. Requirements were not eased for any finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Core 5 posts pages 0x1000, 0x2000 and 0x1000 with ``last``. The merge
       drops the third entry, no upload flit carries ``last``, the stream never
       ends and core 5 never gets a completion. A duplicate 16th entry fails
       the same way.
     - serious
     - The merge never drops the entry that closes a batch.
     - ``+test=duplicates``
   * - R2
     - A ready computed from the offered flit's core field has 51 ps after the
       mesh budgets. A ready registered from the previous flit lets a post
       into a full queue, where it overwrites a closed batch.
     - serious
     - ``ingress_ready`` is a flop of state only, behind a two-entry skid
       buffer. A post for a full queue waits there and stalls the cluster's
       ingress.
     - ``+test=full_queue``
   * - R3
     - An upload request held as a level is seen for about six cycles, so the
       hub also grants the second bank, which then holds an empty reservation.
     - serious
     - One request pulse per closed batch, a request count per port and at
       most one grant ahead per port.
     - ``+test=single_cluster``, assertion that no slot is granted without a
       stream
   * - R4
     - With a grant only after the previous ``last`` reaches the hub, one
       cluster uploads a batch every 21 to 22 cycles instead of 17.
     - serious
     - The hub grants one batch ahead, and the cluster streams its next batch
       in the cycle after ``last``.
     - ``+test=single_cluster`` (at most 17 cycles a batch)
   * - R5
     - Masks written while ``rst_n`` is held are never sent. The shadow leaves
       reset with zero masks, and a domain-scope batch completes with no core
       invalidated.
     - serious
     - Masks reset to all ones in both domains, a full update follows the
       release, and ingress stays not ready until it lands.
     - ``+test=config`` (masks programmed during ``rst_n``)
   * - R6
     - A slow core acks tag 0 150 cycles after its sync, but ``rst_n`` lasts
       about 40 cycles. The first batch after the reset also gets tag 0, and
       the old ack completes it before that core invalidated anything.
     - serious
     - Quiet time after ``rst_n`` (``QUIET_CYCLES``, default 512): the
       clusters drop and count every ack and the hub starts no multicast. The
       message model shows the quiet time must outlast the slowest ack.
     - ``+test=reset_clk`` (acks outstanding across ``rst_n``), message model
   * - R7
     - Equal taps feed a station's 70 ps local tree and a partition's 250 ps
       tree. Stations are clocked about 180 ps early, over the 100 ps skew
       limit, with hold at -131 ps at SS and about 5,400 hold buffers (19% of
       the top's area against 8%).
     - serious
     - The top's local trees are padded to the partitions' internal
       insertion.
     - flat timing (station-to-port hold at both corners), skew and
       hold-buffer share on the routed top
   * - R8
     - A 120 um hub centred in a 240 um band leaves a 58 um plain gap against
       the 12 um channel limit, and the two clusters of a band have no common
       hub-side pin range over the hub.
     - serious
     - A wide, flat hub east of a west section for the APB block and the
       keep-out, gaps beside the hub at most 12 um (station strips of
       11.5 um), and the cluster's hub-side pins in one range that lies over
       the hub at every site.
     - floorplan check in CI (channels, keep-out, pin sides)
   * - R9
     - An ack with a tag of ``BATCHES_IN_FLIGHT`` or above has no table row.
       RTL reads X and drops it, while gates alias it to a lower tag and may
       forward it.
     - minor
     - Such acks are dropped and counted in the cluster and ignored at the
       hub.
     - ``+test=errors``
   * - R10
     - With cluster 2's egress stalled for 500 cycles, its oldest done batch
       blocks every other completion.
     - minor
     - A batch is eligible only while its originator's output holds a credit.
     - ``+test=egress_stall``, retire model
   * - R11
     - The two halves of a mask written 20 ns apart fall in one handshake
       round trip, and the second write is lost.
     - minor
     - A write during an update is held with ``apb_pready`` low until the
       acknowledgement returns.
     - ``+test=config`` (back-to-back mask writes during traffic)
   * - R12
     - The credit loop is 8 cycles, not about 6, and had no check or return
       point. An 8-deep FIFO could not send one flit a cycle.
     - minor
     - Credit checked when the hub output register is loaded and returned when
       the mesh takes the flit from the egress port register, the FIFO's
       head. The FIFO is 10 deep, 2 flits over the loop.
     - ``+test=workload`` (``FIGURE batch_cycles``)
   * - R13
     - The one-cycle retire path (ack port, decode, clear, 64-bit zero test,
       eligibility, 24-way pick) sums to about 1,380 ps in RVT and 932 ps in
       LVT, against 1,176 ps.
     - minor
     - The retire cone may use LVT and SLVT within the SLVT share. The zero
       test moves one cycle later only with a written reason.
     - placed timing of the hub at the trial netlist, flat timing
   * - R14
     - The hub's west-edge configuration pins sat behind its west SRAM.
     - minor
     - The hub's SRAMs stand upright, back to back in the middle of the hub,
       so the west edge is free (the plan's R90 turn is withdrawn, see S4).
     - floorplan check in CI
   * - S1
     - With 590 ps output delay and 500 ps planned insertion (525 ps with
       OCV), egress data would have 26 ps left from the clock port. The
       cluster's own sign-off would hide it.
     - serious as raised, not a fault
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, not from the clock pin, and the top's local trees are
       padded to the partitions' internal insertion, so insertion does not
       come out of the 590 ps.
     - flat timing, the top's sign-off (port budgets and skew at port
       registers)
   * - S2
     - ``presetn`` during an all-ones mask update loses it, and the shadow
       keeps a mask of cores 0 to 3. A second case: ``presetn`` during the
       full update after ``rst_n`` leaves ingress not ready for good.
     - serious
     - After the release of either reset, once both are inactive, the pclk
       half sends one full update, and sends it again if a reset interrupts
       it.
     - ``+test=reset_apb``, ``+test=reset_both``
   * - S3
     - Core 3 has posted entries 1 to 5 of an eight-entry batch when
       ``rst_n`` drops them. Entries 6 to 8 arrive after the release and
       complete as a batch, and core 3 reuses pages 1 to 5 while other TLBs
       still hold them.
     - serious
     - The first post accepted from each core after ``rst_n`` is replaced by
       ``FLUSH_ALL_ENTRY``. The message model also showed that cores must set
       ``last`` on the final entry of every batch.
     - ``+test=reset_clk`` (batch cut by ``rst_n``), message model
   * - S4
     - The hub's SRAMs were turned R90, which a FinFET process cannot build,
       and the hub's height, pin ranges and the middle band were derived from
       the turned macro.
     - serious
     - Fixed. SRAMs are placed only R0, R180, MX or MY, and the hub
       (182.3 x 43.2 um) and the middle band are re-derived with the upright
       8.36 x 33.6 um macro.
     - floorplan check in CI (macro orientation)
   * - S5
     - ``rst_n`` asserted just before a clk edge reaches the synchronous
       resets straight from the synchronizer's asynchronous clear. A port
       flop resolving late can leave ``egress_valid`` and ``cpl_valid`` set
       while ``cpl_core`` changes, sending a false completion to another core.
     - serious
     - Fixed. Each reset synchronizer is followed by two plain flops, and the
       minimum reset length counts them.
     - ``+test=reset_clk``, ``+test=reset_both`` (minimum length, random
       start state), the sign-off crossing check

Mask-hold ECO
=============

The first plan for the change after release 1.0 held new posts while
software rewrote a domain mask (CONTROL[16] as INGRESS_HOLD). The plan was
reviewed in the same way, against the requirements, the released interface
specification and the RTL it touches, and was changed to the mask hold of
release 1.1. The rows below are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Core 3 closes batch B while all 24 tags are busy, so B waits in the
       hub. Software holds ingress and writes DOMAIN0_MASK_LO, whose update
       lands. The HI write waits about 40 clk cycles for the acknowledgement,
       a tag frees in between, and B's entries go to {old HI, new LO}. A core
       moved into the HI half is never invalidated and B still completes.
       An open batch never drains under the hold.
     - serious
     - Posts are never held. MASK_HOLD freezes the shadow masks instead
       (``mask_load = (capture & !mask_hold) | !rst_n``), so the update
       that clears it loads all four masks in one cycle.
     - ``+test=config`` (the case with every tag busy and the whole-mask
       check), which fails on a copy that loads the masks at every update
   * - E2
     - Under an ingress hold ``config_ingress_enable`` falls, and the
       released assertion ``quiet_until_enabled`` fires.
     - minor
     - Gone with E1: ``config_ingress_enable`` no longer changes.
     - every run of the ECO's bench, with every release 1.0 assertion
   * - E3
     - The new pclk register reaches clk with no synchronizer, and the top's
       configuration lists only the quiet time and the masks as qualified
       crossings.
     - minor
     - The ECO's configuration declares ``u_apb.mask_hold_q`` with the
       masks, and the stable-in-flight assertion covers the new bit.
     - the ECO's sign-off (``crossings``), the assertion in every bench run
   * - E4
     - The scan flops have only an inverted output, so chain 23 turns from
       471 flops, inverted, to 472, true. Patterns written for release 1.0
       would miscompare.
     - minor
     - The integration notes and the hand-off give chain 23's new length
       and polarity.
     - scan shift through every chain of the ECO's top, and the chain trace
       of ``make handoff-1.1``
   * - E5
     - On the gated pclk clock of the counter snapshot the new flop would
       load only on an acknowledgement.
     - minor
     - The ECO puts the flop on the ungated leaf that clocks CONTROL.
     - the ECO's sign-off (``equiv``, ``rtl``, ``frozen`` with the one new
       sink on that leaf), ``+test=config`` (CONTROL read-back)

The review also worked through the update handshake under each reset and at
each point of the handshake, writes held during an update, a CONTROL write
while the core domain is in reset, the quiet time, scan shift, the new paths
against the APB budget and the 1,176 ps bound between the clocks, one more
sink on a pclk leaf against the 100 ps skew limit, and free sites near the
APB block, and found them sound.

1.0 GHz grade
=============

The plan for the 1.0 GHz grade of release 1.1, which implements the same RTL
and testbench again within the same outlines and pins, was reviewed in the
same way. It was worked against the requirements, the architecture and the
released figures, for faults against the budgets and at limits and mode
changes, and was changed as the rows below give.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The mesh budgets were first cut to the same share of the new period
       (426, 400 and 502 ps). They are the mesh stop's own flop, logic and
       wire times, which the specification gives as times and which do not
       shrink with the engine's clock, so the cut relaxed them.
     - serious
     - The grade keeps 500 ps in on ingress and ``egress_ready``, 470 ps in
       on acks and 590 ps out on egress and both ready lines, in the top's
       locked limits of the grade. The cluster's ``egress_ready`` cone then
       has 410 ps inside, and flat ``egress*_ready`` drops from +76.7 ps to
       about -99 ps, so that cone is the grade's main closure item.
     - sign-off of ``tse_top_1ghz`` (``sdc``, ``slack``), flat timing of
       the grade in ``make signoff-1ghz``
   * - G2
     - The plan left open which limits bind the grade. A configuration
       that included release 1.1's limits would hold it to 1.176 ns and
       4 mW, and a hub closed at 1.05 ns would pass as the 1.0 GHz hub.
     - serious
     - Each level of the grade has locked limits with the func clock at
       1.000 ns and each SRAM at 4.71 mW, and each grade configuration
       includes its own.
     - sign-off of ``tse_cluster_1ghz``, ``tse_hub_1ghz`` and
       ``tse_top_1ghz`` (``lock``)
   * - G3
     - Utilization ceilings of 57% (cluster) and 55% (hub) relaxed the
       specification's 54% and 52%, which the project's own checks hold
       within one point.
     - serious
     - Both targets stay. Speed comes from threshold-voltage swaps, which
       keep the footprint, and from placement. Upsizing stays within the
       headroom of about 50 um2 of cell area in the cluster and 150 um2 in
       the hub.
     - floorplan check in CI, the project's own layout-share check on each
       routed layout of the grade
   * - G4
     - Sign-off holds port registers within 5% of the period of the mean
       clock arrival, 50.0 ps in the grade. At 850 MHz the hub's input-port
       registers lead by about 47 ps, which left 11.4 ps of the window and
       would leave 2.6 ps in the grade. Faster cells also lower port hold
       at FF.
     - serious
     - The leads are planned again below 50 ps with margin (hub 40 ps,
       cluster 30 ps). Port hold is closed with delay cells in port regions
       that leave room for them, and port skew is measured at SS and FF on
       the first routed layout of each partition.
     - sign-off of ``tse_cluster_1ghz`` and ``tse_hub_1ghz``
       (``clocks``)
   * - G5
     - ``QUIET_CYCLES`` and the full-rate ack round trip are counted in
       cycles but stand for time outside the engine, and both shrink by 15%.
       The reset quiet time falls from 602 ns to 512 ns, so a core whose
       slowest ack takes 560 ns is covered at 850 MHz but not in the grade,
       and its old ack can clear a bit of the next batch on its tag. The
       full-rate round trip falls from 454 ns to 386 ns. The testbench draws
       ack delays in cycles and reports 17.00 cycles a batch either way.
     - serious
     - The interface specification and the integration notes give the
       quiet time and the slow-ack tolerance in nanoseconds for each grade,
       and software programs ``QUIET_CYCLES`` from the grade's clock.
     - the interface specification (section Quiet time and ack delay) and
       the integration notes. The testbench, unchanged for the grade, tests
       the quiet time in cycles as before.
   * - G6
     - A level that still misses after three attempts stays on the pending
       list, and ``--release`` allows nothing open, so the release run would
       stop before the grade's hand-off set is written.
     - minor
     - Such a level is run without ``--release``, its hand-off views
       come from its best routed database, and the README states that the
       grade is not signed off at that level.
     - the run record of release 1.2
   * - Q1
     - A spare ``DFFHQNx1`` with its clock and data tied low never sees an
       edge, so its output stays unknown after reset, and the four-state
       reset check fails on every spare flop at the cluster, the hub, the top
       and the ECO's top.
     - serious
     - The reset check, like the scan-chain and unconstrained-endpoint
       checks, lists spare flops by the ``spare_`` prefix with the reason,
       and fails if a spare flop's output drives anything or its clock or
       data is not tied low. Each is seen to fail once on a spoiled netlist.
     - the own checks of ``make signoff-1ghz-spare`` and ``make
       signoff-quiet-reset``; the ``-spares`` cases of ``make
       own-checks-bad``
   * - Q2
     - The released ECO routing runs detailed routing over the whole top and
       reroutes every signal wire on an error (release 1.1's rerouted 24 nets
       for 13 changed wires). Next to the clock wiring on M4 to M7, any move
       on V4 or above breaks the frozen layers and the mask list, and
       dont_touch spares cannot be rewired.
     - serious
     - The stage lifts dont_touch on the chosen spares only, takes the reset
       from a leaf inside the APB block, stops if a touched net has a shape
       on V4 or above, routes the touched nets on M2 to M4 in a scratch
       session with every other net held as special wiring, splices them
       into the DEF and stops rather than reroute anything else. A goal holds
       nets rerouted at the number of touched nets.
     - the frozen check and goals of ``signoff/tse_top_1ghz_quiet.toml``;
       the mask list of ``make signoff-quiet-reset``
   * - Q3
     - Sixteen hub groups take 19.4 um2 of the hub's 7,889.5 um2 core,
       0.245 points, which takes the grade's 52.70% to 52.95% against 53.0%,
       while hold repair has moved the hub by 0.29 points between runs.
     - serious
     - Eight hub groups, flops in two of them, kept off the retire cone, and
       the spare stage stops the hub at placement above 52.85% projected.
       Building it showed repair moving the hub by more than the plan
       allowed (53.06%), so the spare hub and top also leave setup from
       ``scan_en`` out of repair (see Spare cells in the specification).
     - the layout-share check on the spare hub; the record of the spare base
   * - Q4
     - The reset value is defined once in the RTL package, and the bench's
       model and read-back checks import it, so a copy left at 512 passes.
     - minor
     - The bench patch holds 602 as a constant of its own, and the spoiled
       copy is run and recorded as failing.
     - ``make quiet-reset-bad``; the quiet-time reset bench record
   * - Q5
     - A release's whole sign-off run where a rebuilt layout's hash
       differed would let a changed layout pass as rebuilt, while release
       1.3 also edits own checks that were part of the earlier verdicts.
     - minor
     - A hash that differs fails the release run and its cause is fixed, and
       the own checks run again on the rebuilt layouts of releases 1.0, 1.1
       and 1.2.
     - ``make check-releases``; the record of release 1.3
   * - P1
     - The SRAMs' own Liberty power was taken for logic power. Sign-off adds
       the fixed 4.71 mW of each SRAM to what its Liberty gives, and the
       Liberty charges 1.345 pJ on every edge of ``rclk`` and ``wclk``,
       5.38 mW an SRAM at 1 GHz. The spare cluster's ``macro_power_mw`` is
       20.45 of its 25.02 mW, which leaves 4.57 mW of logic, not 15.6 mW, so
       the first plan's cut of 10% asked for about 30% of the logic.
     - serious
     - The ceilings start from sign-off's breakdown of the spare base, and
       the logic ceilings are on ``power_mw - macro_power_mw``. The SRAM
       clocks run in every cycle while a cluster SRAM is enabled in one
       cycle in eleven, so every SRAM port is gated, and the ``power_mw``
       ceilings take 90% of that gating's ideal saving.
     - the ``logic_power_mw`` and ``power_mw`` goals of the revision's whole
       sign-off runs (``make signoff-1ghz-lp``)
   * - P2
     - A shorter cluster tree or a later hub takes the flat skew past its
       limit. The spare base's 87.7 ps runs from a cluster's early
       input-port registers to the hub's retire registers. Release 1.3's
       cluster tree came out 13.6 ps shorter and the flat skew rose by
       16.6 ps. Another 12.3 ps on either end reaches 100 ps, and a lever
       judged on one level's layout does not show it.
     - serious
     - Every tree change is judged on the flat clock check over the die,
       and the cluster's and the hub's insertion change together or not at
       all. The revision holds the flat skew to the spare base's 87.7 ps,
       and its cluster's input-port lead is 25 ps.
     - the flat clock check of ``make own-checks-1ghz-lp`` at 87.7 ps; the
       flat-skew column of every tree trial in the lever record
   * - P3
     - The first plan let utilization fall, which the layout-share check
       does not allow. The check fails a level more than a point from 54%
       or 52%. In the hub a point is 78.9 um2, 2.2% of its cell area, and
       removing 72% of its hold cells would take that alone.
     - serious
     - The floors stay at 53.0% and 51.0%, area levers are held to about
       78 um2 in a cluster and 100 um2 in the hub, no cell is added to make
       up area, and the saving comes from switched capacitance.
     - the layout-share check of ``make own-checks-1ghz-lp`` on the
       revision's routed levels
   * - P4
     - The top's ceiling was below the sum of its parts. The partitions'
       first ceilings added up to 118.32 mW, which left the top's own cells
       2.88 mW against the 3.22 mW that they draw, and no lever was named
       for them.
     - minor
     - The top's own cells have their own logic ceiling (2.893 mW), and the
       die's power ceiling is the sum of the levels' ceilings (85.54 mW).
     - the ``logic_power_mw`` and ``power_mw`` goals of the top's whole
       sign-off run
   * - P5
     - The clock stage would take the SRAM clock pins off their gates. The
       spare base's clock scripts of the cluster and the hub put ``rclk``
       and ``wclk`` on a ``BUFx12f`` of their own, fed from a leaf of the
       tree. Behind the patch that net is the gate's output, so the SRAMs
       would be clocked in every cycle again, the gates would drive nothing
       and the cluster would come out near 25.0 mW against 15.78 mW. CI's
       flow stops at placement and would not see it.
     - serious
     - The clock stage takes the gates, not the pins, off the tree builder
       and feeds the two gates of each SRAM through a shared buffer beside
       it. A check after the clock stage fails where a macro clock pin is
       not driven by its gate.
     - the macro clock check after each clock stage, and ``make
       check-macro-clocks-cluster-1ghz-lp`` and
       ``check-macro-clocks-hub-1ghz-lp`` on the final layouts; ``make
       check-macro-clocks-bad``, in which the spare base's
       clock stage on the revision's placed cluster fails it (4 pins on
       ``BUFx12f``); the four-state reset check with gated SRAM clocks
       expected and its ``own-four_state_reset-cluster-gate-bad`` cases
   * - P6
     - An ``ICGx1`` cannot drive an SRAM clock pin, which takes 25 fF. It
       would give about 224 ps of slew at TT and 364 ps at SS, against the
       60 ps limit at TT and the SRAM's maximum transition of 227 ps.
     - serious
     - The wrapper's gates are ``ICGx5`` cells in the RTL (about 54 ps at TT
       into 27 fF). Repair stays off every clock gate, because freeing
       ``ICGx5`` let repair upsize the bank gates as well.
     - the clock-slew measurement of the flat clock check at TT, which
       counts the 20 SRAM clock pins of the die on the clock network;
       sign-off's slew checks of every level
   * - P7
     - The gate's delay moves the SRAM clocks and their paths. A gate fed
       where the macro buffer was fed puts ``rclk`` and ``wclk`` about
       30 ps later. The hub's read path from ``rdata_out`` into the
       multicast flit falls from +104.7 ps to about +77 ps at SS, and hold
       at FF on ``wdata_in`` from +9.3 ps to about -20 ps. An ``ICGx1``
       there would have put the cluster's ``rclk`` 167 ps from its earliest
       register.
     - serious
     - The ``ICGx5`` gates of P6, behind a buffer fed from the highest tree
       net that still clocks the macro no earlier than the registers' mean
       arrival at SS. Both paths are timed again on the routed layouts.
     - sign-off's timing of the cluster and the hub at SS and FF; the flat
       timing and the flat clock check of ``make signoff-1ghz-lp``
   * - D1
     - With the keep-out at y 8 to 38 um, the gap between its top and
       cluster 3 (y 56.9 um) is 18.9 um, a plain channel over the 12 um
       limit.
     - serious
     - The keep-out lies at y 15.36 to 45.36 um, level with the hub's north
       edge, which leaves 11.54 um under cluster 3, 1.5 um to the hub and
       9.924 um to the east edge.
     - ``make check-floorplan-top-row`` and ``own-channels-top-row`` in the
       release 1.5 clean run; ``make check-floorplan-row-bad`` and
       ``own-channels-top-row-bad``, with the keep-out moved to y 8 um
       (18.90 um found)
   * - D2
     - The plan mis-sized the hub's pins and its re-shape. All 1,068 link
       pins (4 x 267) on the hub's 194.4 um north edge come to one per
       0.18 um, which is looser than release 1.4's 267 pins in a 32 um
       range, so the edge takes them as it is. A re-shape down to the SRAM's
       bare height would leave no M2 or M4 track past the SRAMs.
     - serious
     - The hub stays 43.2 um tall with release 1.4's outline and its SRAMs
       at the east end, and takes every link on its north edge.
     - the hub's global route (overflow cleared, detailed route clean) and
       its sign-off in the release 1.5 clean run
   * - D3
     - Release 1.4's 32 um hub-side range at the east end of the cluster's
       66.96 um south edge runs from 32.96 to 64.96 um and covers the clock
       pin at the middle (33.48 um).
     - serious
     - A 30 um range from 34.96 to 64.96 um, with ``clk`` at 33.48 um and
       the control ports from 9.48 to 31.48 um.
     - the cluster's pin table; ``make check-floorplan-cluster-row`` and
       ``check-floorplan-top-row`` (each clock at least 0.5 um clear of its
       range)
   * - D4
     - A cluster's M5 pins lie at 0.012 um plus whole 0.048 um pitches from
       its origin. Mirrored with its origin on the 0.048 um grid, the
       cluster puts every pin between the top's M5 tracks.
     - serious
     - The MY origins of clusters 2 and 3 lie 0.024 um off the grid
       (x 151.992 and 226.968 um), and the top sets them exactly.
     - the track rule of the floorplan check in ``make
       check-floorplan-top-row``; ``make check-floorplan-row-bad``, in which
       cluster 2 moved onto the grid has 567 of its 567 pins off the tracks
   * - D5
     - The plan's clock section did not give the row's layers and lengths.
       The trunk runs on M6 along the strip, the tree is about 266 um from
       the port to the farthest tap, the branch points lie midway between
       the clock pins of each pair of clusters, and the flat skew must stay
       within release 1.4's 87.7 ps.
     - minor
     - The tree is built that way, with the trunk on M6 along the station
       strip, branch buffers at x 72.97 and 222.97 um and the hub's tap,
       beside its clock pin on its west edge, on the west branch. The flat
       clock check holds the skew to 87.7 ps.
     - the flat clock check (tap spread, insertion and skew) in the release
       1.5 clean run

The review also worked through the configuration and snapshot crossings with
``pclk`` at 100 MHz under the unchanged 1,176 ps bound between the clocks,
the minimum reset length of 8 ``pclk`` cycles, scan shift at 10 ns, the SRAM
read side (about 725 ps after the access) and the top's IR drop (about 0.98%
against 1.5% with the SRAMs at 4.71 mW), and found them sound.

For the low-power revision it also worked through the setup of the gate
enables (+234 ps on the cluster's write enable and +287 ps on the hub's read
enable at SS, before about 70 ps for the gate and the earlier clock pin),
enables from registers with a reset, so that no gated clock is unknown after
reset, scan shift with every gate opened by ``scan_en``, the gate's latch,
which opens on the falling edge after every enable has settled, mutants and
equivalence with each enable and its ``ren_in`` or ``wen_in`` on one net,
and the arithmetic of the ceilings, and found them sound.
