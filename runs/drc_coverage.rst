DRC window coverage
===================

On ASAP7 the sign-off ``drc`` check cuts each die into tiles of about
10 um and runs the flow's KLayout deck on a draw of them, 36 tiles or a
fifth of the die, whichever is more. The release sign-off therefore judged
36 of the cluster's 72 windows, 36 of the hub's 100 and 90 of the top's 450.
This record covers the further ``drc`` runs with other seeds that were made
to judge the rest, and the tool that merges their window lists.

Windows
-------

The tiles divide the die evenly, with as many columns and rows as 10 um
steps are needed to span it. A window is a tile plus a halo of about
0.6 um.

=================  ===============  =======  ===========  ===============
Level              Die (um)         Grid     Tile (um)    Windows per run
=================  ===============  =======  ===========  ===============
tse_cluster        115.344 x 51.3   12 x 6   9.61 x 8.55  36
tse_hub            194.4 x 43.2     20 x 5   9.72 x 8.64  36
tse_top            241.92 x 172.8   25 x 18  9.68 x 9.6   90
=================  ===============  =======  ===========  ===============

A run's report gives only the count (``note: the deck ran on 36 of the
die's 72 windows; --seed draws others``). Neither the seed nor the tiles
are recorded, and ``drc/windowK.gds`` is numbered in each run's own order,
so the same K names different tiles in different runs. The tile is found
from the window's content instead. Each window GDS holds, flattened, every
shape that touches the tile and its halo, plus the shapes of one tap cell
that can lie far away. ``checks/drc_windows.py`` places a window on the
tile that leaves nothing outside but such a cell-sized group, and places it
only when exactly one tile fits. It also hashes the GDS records with their
time stamps blanked, so equal windows from different runs are known to be
equal. The union is counted by tile and cross-checked by content: one tile
must never show two contents, nor one content two tiles. A window that
cannot be placed counts by its content alone.

Run it from the project root on the run folders, in the order they were
run::

    $PYTHON_EXE checks/drc_windows.py build/drc/cluster-default build/drc/cluster-1 ... \
        --cache build/drc/windows.cache.json --json build/drc/windows.json

It prints each run as it is read, then a table per level and a map of the
tiles judged. It stops with exit code 2 on a run folder it cannot read (no
``report.json``, a drc status other than pass or fail, a window whose deck
log has no ``DECK FINISHED``, a report that cannot be parsed, or a window
count that differs from the report's note). It exits 1 when runs of one
level read different inputs, when the cross-check fails, or when a judged
rule failed, and with ``--complete`` also when a tile is left.

Runs
----

Every run was ``signoff run signoff/tse_LEVEL.toml --only drc --seed N -j 2
--out build/drc/LEVEL-N`` from the project root, with ``LEVEL-default``
for the run without ``--seed``. At most two ran at a time, so the decks
never held more than 4 cores. A top run took about 2 GB (1.2 GB for the
sign-off process and 0.4 GB for each deck), a partition run less, and free
memory stayed above 27 GB while other sign-off work was running as well. Every
run of a level read the same inputs, by the SHA-256 sums in its report
(``build/tse_cluster/final.gds`` 09da12f5..., ``build/tse_hub/final.gds``
0d4f6037..., ``build/tse_top/final.gds`` bc8fc9c5...). The time stamps of
the levels' ``final.gds`` and ``final.def`` changed at 21:12 (the top's
GDS again at 21:21) while the first runs were going, but their sums did
not, and the files still had those sums after the last run.

The draw is far from even. Tiles at the die's edges and over the SRAM
macros come up rarely, and a second seed at the top repeated half of the
first draw. Running seeds one after another would have spent most runs on
tiles already judged, so the seeds were screened. A run was started, its
window GDS files (all written before the deck starts) were hashed against
the windows already judged, and the run was stopped and its folder removed
when it drew too few new ones. Such a run judged nothing and is not
counted. A seed draws the same windows every time it is run. Seeds 21 and
31 of the cluster, and 3, 6, 8, 9, 10, 14, 18, 20, 27, 36 and 47 of the
hub, were screened first and run in full later, and each drew exactly the
windows its screening had shown. Screened seeds that had drawn a missing
window were therefore run again in full.

Coverage
--------

Every run's ``drc`` check passed. The share counts each tile once, however
many runs judged it.

=================  =======  ============  ============  ===========================
Level              Windows  Release draw  These runs    Seeds run in full
=================  =======  ============  ============  ===========================
tse_cluster        72       36 (50.0%)    71 (98.6%)    default, 1, 17, 21, 24, 25,
                                                        31, 46, 47, 48
tse_hub            100      36 (36.0%)    95 (95.0%)    default, 1, 2, 3, 4, 6, 8,
                                                        9, 10, 14, 16, 18, 20, 27,
                                                        36, 47
tse_top            450      90 (20.0%)    197 (43.8%)   default, 1, 2, 3
tse_top_mask_hold  450      90 (20.0%)    197 (43.8%)   default, 1, 2, 3
=================  =======  ============  ============  ===========================

The merge tool's tables, in the order the runs were made (``new`` is the
number of tiles a run added to the union, ``deck s`` the check's own time
at 2 cores)::

    tse_cluster: 71 of 72 windows judged (98.6%), grid 12 x 6
      seed       judged  new  union  deck s  finished (UTC)    folder
      default        36   36     36     529  2026-12-25 21:17  build/drc/cluster-default
      1              36   15     51     536  2026-12-25 21:17  build/drc/cluster-1
      17             36    7     58     469  2026-12-25 21:46  build/drc/cluster-17
      24             36    4     62     493  2026-12-25 21:50  build/drc/cluster-24
      25             36    2     64     460  2026-12-25 21:54  build/drc/cluster-25
      46             36    2     66     452  2026-12-25 22:13  build/drc/cluster-46
      21             36    2     68     447  2026-12-25 22:21  build/drc/cluster-21
      31             36    1     69     468  2026-12-25 22:29  build/drc/cluster-31
      47             36    1     70     488  2026-12-25 22:37  build/drc/cluster-47
      48             36    1     71     463  2026-12-25 22:45  build/drc/cluster-48

    tse_hub: 95 of 100 windows judged (95.0%), grid 20 x 5
      seed       judged  new  union  deck s  finished (UTC)    folder
      default        36   36     36     576  2026-12-25 21:27  build/drc/hub-default
      1              36   19     55     510  2026-12-25 21:59  build/drc/hub-1
      2              36   12     67     542  2026-12-25 22:08  build/drc/hub-2
      4              36    7     74     521  2026-12-25 22:19  build/drc/hub-4
      16             36    5     79     508  2026-12-25 22:37  build/drc/hub-16
      9              36    3     82     506  2026-12-25 22:45  build/drc/hub-9
      6              36    2     84     543  2026-12-25 22:55  build/drc/hub-6
      8              36    2     86     602  2026-12-25 23:05  build/drc/hub-8
      14             36    2     88     571  2026-12-25 23:15  build/drc/hub-14
      3              36    1     89     611  2026-12-25 23:25  build/drc/hub-3
      10             36    1     90     595  2026-12-25 23:35  build/drc/hub-10
      18             36    1     91     569  2026-12-26 00:33  build/drc/hub-18
      20             36    1     92     567  2026-12-26 00:34  build/drc/hub-20
      27             36    1     93     580  2026-12-26 00:43  build/drc/hub-27
      36             36    1     94     569  2026-12-26 00:43  build/drc/hub-36
      47             36    1     95     588  2026-12-26 00:53  build/drc/hub-47

    tse_top: 197 of 450 windows judged (43.8%), grid 25 x 18
      seed       judged  new  union  deck s  finished (UTC)    folder
      default        90   90     90    1216  2026-12-25 21:38  build/drc/top-default
      1              90   45    135    1285  2026-12-25 23:23  build/drc/top-1
      2              90   35    170    1281  2026-12-25 23:44  build/drc/top-2
      3              90   27    197    1134  2026-12-26 00:04  build/drc/top-3

The whole output, with the maps of every level, is in
``build/drc/windows.txt`` and the merged lists in ``build/drc/windows.json``.
The seeds that were screened and stopped are, for the cluster, 2 to 16, 18
to 20, 22, 23, 26 to 30, 32 to 45 and 49 to 73, and for the hub 5, 7, 11 to
13, 15, 17, 19, 21 to 26, 28 to 35, 37 to 46 and 48 to 50. Each one's draw
size and new windows at the time are listed in ``build/drc/screened.tsv``.

Markers
-------

No run found a marker in a judged rule. ``drc_violations`` is 0 in every
report, and the ``gds/wires`` and ``gds/cells`` items passed in each. The
deck's markers in the rules that stock ASAP7 blocks break too are counted
by sign-off as ``drc_stock_markers`` and not judged. They ran from 10,772
to 11,532 per cluster run, 11,403 to 12,311 per hub run, 24,793 to 28,173
per top run and 26,485 to 28,189 per mask-hold run, with their places in
each run's ``drc/violations.txt``.

Not covered
-----------

Six partition tiles were never drawn, by any seed run or screened:

===========  ======  ==========  ========  ===============================
Level        Tile    x (um)      y (um)    Draws tried
===========  ======  ==========  ========  ===============================
tse_cluster  (0,2)   0 to 9.6    17 to 26  74 (default and seeds 1 to 73)
tse_hub      (1,0)   10 to 19    0 to 9    51 (default and seeds 1 to 50)
tse_hub      (1,4)   10 to 19    35 to 43  51
tse_hub      (18,2)  175 to 185  17 to 26  51
tse_hub      (18,3)  175 to 185  26 to 35  51
tse_hub      (19,3)  185 to 194  26 to 35  51
===========  ======  ==========  ========  ===============================

Tiles are given as (column, row) from the lower left corner. The cluster's
tile lies over its left SRAM macro, and three of the hub's lie over and
between its two SRAM macros (x 168 to 193 um). Since none came up in 74 and
51 draws, each is drawn by fewer than about 4% (cluster) and 6% (hub) of
seeds, and more seeds are no practical way to reach them. These windows
have not been judged by the deck.

At the top, 253 tiles were not judged. One top window (``window76.gds`` of
``top-default``, and its counterpart in ``mh-default``) holds only a tap
cell and one large shape on layer 32, fits several tiles and could not be
placed, so it is counted once by its content among the 197. The
top's draw clusters in the channels and around the hub, and the second seed
repeated half of the first draw, so each further top run added fewer new
windows (45, 35, then 27 of 90).

Stand-in for the tiles never drawn
----------------------------------

Sign-off's draw cannot be steered to a tile, so the six partition tiles
were judged by the project's own stand-in, ``checks/drc_stand_in.py``
(``make drc-stand-in``). It cuts each tile out of the level's final GDS
with 31 um of its surroundings, so that the deck sees the taps within the
latch-up rule's 30 um and no wire cut short near the tile, runs the flow's
ASAP7 deck (``platforms/asap7/drc/asap7.lydrc``) on the cut, and counts the
markers that touch the tile. It fails on any rule that none of sign-off's
judged windows of the level breaks, since those are the rules that
sign-off does not judge. With a 0.6 um halo, as a first try, the cut left
slivers of M4 and V4 at its edge and latch-up markers where the taps lay
outside it, so the context was widened. A 10 nm M4 wire drawn in the
cluster's tile fails it (``make drc-stand-in-bad``: ``1 markers of M4.W.1,
a rule that no judged window breaks``).

===========  ======  ================  ===============================
Level        Tile    Markers in tile   Result
===========  ======  ================  ===============================
tse_cluster  (0,2)   88 in 1 rule      PASS, rules of judged windows
tse_hub      (1,0)   198 in 4 rules    PASS, rules of judged windows
tse_hub      (1,4)   174 in 2 rules    PASS, rules of judged windows
tse_hub      (18,2)  44 in 1 rule      PASS, rules of judged windows
tse_hub      (18,3)  52 in 2 rules     PASS, rules of judged windows
tse_hub      (19,3)  92 in 1 rule      PASS, rules of judged windows
===========  ======  ================  ===============================

The stand-in is not sign-off's deck, and it judges a tile by rule class
only, as sign-off does for the stock rules. The hub's tiles were run one at
a time (logs ``build/drc-stand-in-hub-*.log``), after a first run of all
five stopped after the second tile without a verdict.

Mask-hold layout
----------------

The ECO's top layout (``build/mask_hold/final.gds``) was run with the
default seed and seeds 1, 2 and 3, two at a time at 2 cores, about 20
minutes each. A seed draws the same tiles at both top layouts, and the four
runs judged the same 197 of 450 windows as at the released top, with no
marker in a judged rule (``build/drc/windows-mh.txt``)::

    tse_top_mask_hold: 197 of 450 windows judged
      seed       judged  new  union  deck s  finished (UTC)    folder
      default        90   90     90    1167  2026-12-26 00:24  build/drc/mh-default
      1              90   45    135    1174  2026-12-26 00:24  build/drc/mh-1
      2              90   35    170    1184  2026-12-26 01:22  build/drc/mh-2
      3              90   27    197    1069  2026-12-26 01:20  build/drc/mh-3

Every window of the tops and of the 1.0 GHz grade
-------------------------------------------------

``make drc-all`` runs the stand-in on every tile that sign-off's runs of a
level left, with 2 um around the tile, and the deck's latch-up rule
(ACTIVE.LUP.1) once on the whole die, where every tap is in reach. It
reads the windows of the level's sign-off runs first, and a tile counts as
judged by either. A tile's markers pass when every rule among them is one
that sign-off's own judged windows of the level also break, and the run
fails on any other. For the grade, the sign-off runs are the drc checks of
the grade's whole sign-off runs (default seed), and the GDS files are
byte-identical to those of the clean run of release 1.2 (SHA-256). The
commands were::

    make drc-all LEVEL=cluster_1ghz GDS=build/tse_cluster_1ghz/final.gds RUNS=build/signoff-tse_cluster_1ghz-full
    make drc-all LEVEL=hub_1ghz GDS=build/tse_hub_1ghz/final.gds RUNS=build/signoff-tse_hub_1ghz-full
    make drc-all LEVEL=top_1ghz GDS=build/tse_top_1ghz/final.gds RUNS=build/signoff-tse_top_1ghz-full DRC_JOBS=4
    make drc-all LEVEL=top RUNS="build/drc/top-1 build/drc/top-2 build/drc/top-3 build/drc/top-default"

=================  =======  ===============  ==========  ===================  =========================
Level              Windows  Sign-off's draw  Stand-in    Markers beyond the   Whole-die latch-up pass
                                                         judged rules
=================  =======  ===============  ==========  ===================  =========================
tse_cluster_1ghz   72       36, default      36          none                 0 markers, 592 s
tse_hub_1ghz       100      36, default      64          none                 0 markers, 820 s
tse_top_1ghz       450      90, default      361         none                 not finished
tse_top            450      197, default,    254         none                 not finished
                            1, 2, 3
=================  =======  ===============  ==========  ===================  =========================

Every window of the grade's partitions was judged, and the stand-in passed
both (``drc stand-in: PASS, 72 of 72 windows judged`` and ``100 of 100``).
At both tops every window was run through the deck, by sign-off's draw or
the stand-in, and no window showed a marker beyond the rules that
sign-off's judged windows break. The whole-die latch-up pass did not end
on either top: on release 1.0's top it had run for more than two hours,
and on the grade's for more than 80 minutes, both at the deck's line 187
of 542, when the runs were written up. On the partitions it took 10 and
14 minutes. Without it the tool writes no
summary, so the top figures above are read from its progress lines, one
per window (``build/drc-all-top_1ghz.log``,
``build/drc-stand-in-top/drc-all.log``). Latch-up is therefore judged on
the tops only inside the windows, by sign-off's draw and the stand-in, and
the tops' verdict of the tool stays open. The next section gives that
verdict by another method. Release 1.1's top
(``build/mask_hold/final.gds``) was not run through the stand-in; its
seeded sign-off runs judged 197 of 450 windows, as above.

Latch-up by regions
-------------------

The deck's latch-up rule (ACTIVE.LUP.1) is written as two lines, one for
each kind of device. Device actives (ACTIVE that touches GATE) under
NSELECT are grown by 30 um and merged, every merged group that touches no
substrate tap (ACTIVE in PSELECT outside NWELL) is kept, and the kept
groups are shrunk back by 30 um as markers. The second line does the same
for device actives under PSELECT and well taps (ACTIVE in NSELECT inside
NWELL). A group takes in every device that a chain of 60 um steps reaches,
and on release 1.0's top one group of each kind covers the whole die and
holds all 5,293 taps. The rule as the deck states it would therefore pass
that top with a single tap left. The check adds a second test, which asks
of every device active what the rule's description says: a tap of the
other kind must lie within 30 um of it (the tap grown by 30 um must touch
it). A layout passes only when both tests pass.

The deck has no variable that selects one rule, so ``checks/latchup.py``
mirrors this rule with KLayout's region operations on the five layers it
reads (1/0, 7/0, 11/0, 12/0 and 13/0). On every run it reads the two lines
from the flow's deck and stops when they differ from the ones it mirrors.
The 30 um growth is made in two steps, 0.5 um and then 29.5 um. The first
step merges each row's actives into a few strips, so the second merges a
few thousand polygons instead of 400,000, and this is where the deck spent
hours. KLayout grows a rectilinear shape as a square dilation, so the two
steps give exactly the one-step shape. The check stops on a non-rectilinear
active unless ``--one-step`` is given.

The extent of the die's active layers is cut into a grid of regions. Each
region is judged on a flattened cut with 31 um of layout around it, so
every tap within 30 um of a device in the region is in the cut. Only what
lies in the region's own box is counted: a marker is clipped to the box,
and a device beyond reach counts in the region that holds its centre. A
group cut short by the halo can only lose taps, so a region finds every
marker that the whole die has in its box. It can also find markers that
the whole die does not have, at the edge of the cut, but none were found.
Every region runs in a fresh process, four at a time. The commands are::

    make drc-latchup LEVEL=top
    make drc-latchup LEVEL=top_1ghz
    make drc-latchup LEVEL=top_1ghz_spare
    make drc-latchup LEVEL=top GRID=1x1

``LEVEL`` picks ``build/tse_LEVEL/final.gds`` unless ``GDS`` is given, and
``GRID`` defaults to 2x2. The results are written to
``build/drc-latchup/LEVEL`` (with ``-GRID`` added when it is given) as
``summary.txt``, ``summary.json`` and ``markers.lyrdb``, which holds both
kinds of finding. The check exits 1 on a marker or a device beyond reach,
and 2 when it cannot judge the layout: a missing file, a changed rule in
the deck, a halo under 31 um, a region without a result, no device found,
or a GDS whose SHA-256 changed during the run. ``make drc-all`` now runs
it after the stand-in's windows, in place of the deck's whole-die pass,
and the stand-in's windows still leave latch-up markers out.

Verdicts
~~~~~~~~

Release 1.0's top, release 1.2's top and the spare base's top pass. Each
was run on 2 x 2 regions and, as a cross-check, on the whole die as one
region, where the result is exactly the deck's rule. Release 1.1's top
(``make drc-latchup LEVEL=mh``) passes on 2 x 2 regions as well. Wall time
covers reading the GDS, the regions and the report, while other work ran
on the machine. The region peak is the resident memory of one region's
process.

======================  ========  =======  =====  =====  ======  =======  ==============  ======
Layout                  SHA-256   Regions  Halo   Wall   Region  Markers  Devices beyond  Result
                                                         peak             30 um
======================  ========  =======  =====  =====  ======  =======  ==============  ======
tse_top (release 1.0)   bc8fc9c5  2 x 2    31 um  25 s   0.9 GB  0        0               PASS
tse_top (release 1.0)   bc8fc9c5  1 x 1    none   53 s   1.8 GB  0        0               PASS
tse_top_1ghz (1.2)      afa754aa  2 x 2    31 um  28 s   0.9 GB  0        0               PASS
tse_top_1ghz (1.2)      afa754aa  1 x 1    none   57 s   1.8 GB  0        0               PASS
tse_top_1ghz_spare      0dff80d8  2 x 2    31 um  24 s   0.9 GB  0        0               PASS
tse_top_1ghz_spare      0dff80d8  1 x 1    none   52 s   1.8 GB  0        0               PASS
mask_hold (1.1)         449dedae  2 x 2    31 um  28 s   0.9 GB  0        0               PASS
======================  ========  =======  =====  =====  ======  =======  ==============  ======

The summary of release 1.0's run (``build/drc-latchup/top/summary.txt``)::

    build/tse_top/final.gds (sha256 bc8fc9c5132d480c): ACTIVE.LUP.1 on 4 regions (2 x 2), halo 31.0 um, 4 at a time, 25 s wall
      region       box (um)                              nmos  ptaps    pmos  ntaps  markers   far     s    GB
      region_0_0   (1.08,1.075;120.96,86.4)             44755   2570   50279   2570        0     0    22   0.9
      region_0_1   (1.08,86.4;120.96,171.725)           50289   2570   56463   2570        0     0    23   0.9
      region_1_0   (120.96,1.075;240.84,86.4)           45398   2093   50722   2093        0     0    22   0.9
      region_1_1   (120.96,86.4;240.84,171.725)         45172   2093   50500   2093        0     0    21   0.9
      devices judged: 185614 nmos, 207964 pmos
      ACTIVE.LUP.1 markers: 0 (0 nmos, 0 pmos)
      devices beyond 30.0 um of every tap: 0 (0 nmos, 0 pmos)

The device columns count the devices whose centre lies in the region's
box, and the tap columns the taps in its cut. Release 1.2's top holds
187,648 NMOS and 210,001 PMOS devices, and the spare base's 186,678 and
209,061, each with 5,293 taps of each kind.

The spare base's top was judged as ``build/tse_top_1ghz_spare/final.gds``
of 12:37 UTC (``make drc-latchup LEVEL=top_1ghz_spare``), which had not
changed for more than 30 minutes when the run began. Its verdict holds for
that SHA-256 only, and the same command must be run again on any later
build of it.

Checks of the check
~~~~~~~~~~~~~~~~~~~

The deck and the check were run on the same spoiled layout, release 1.0's
cluster with all 668 tap cells removed and only the rule's layers kept
(logs and reports in ``build/h3b``). The deck ran flat at 2 threads, as
the stand-in runs it, in 653 s and wrote 2 markers of
ACTIVE.LUP.1, 4,600.046 um2 in all. The check found the same 2 markers in
11 s on one region, in 8.5 min with ``--one-step``, and as 8 clipped
pieces in 20 s on 2 x 2 regions. In each case the XOR of its markers with
the deck's is empty.

No single tap cell can spoil a top. Every point of the extent of release
1.0's, release 1.2's and the spare base's tops lies within 30 um of at least two taps of each kind (the area
reached by fewer than two is 0 um2), and so does every point of the
cluster and the hub. ``make drc-latchup-bad`` therefore takes release
1.0's top without the 401 tap cells of the top cell that lie within 31 um
of a point on the die's left edge (x 0.5 um, y 86.4 um, in the channel
left of the hub), and the cluster without any tap cell. Both must fail, and both did in 43 s::

    latch-up: removed 401 tap cell instances of tse_top within 31.0 um of 0.5,86.4; wrote build/drc-latchup-bad/top_left_edge.gds
    latch-up: FAIL 0 markers of ACTIVE.LUP.1 and 51 devices beyond 30.0 um of every tap
    latch-up: removed 668 tap cell instances; wrote build/drc-latchup-bad/cluster_no_taps.gds
    latch-up: FAIL 8 markers of ACTIVE.LUP.1 and 65491 devices beyond 30.0 um of every tap
    bad: both spoiled dies failed the latch-up check

The 51 devices lie at x 1.2 to 2.7 um, y 86.2 to 90.6 um
(``build/drc-latchup-bad/top_left_edge/markers.lyrdb``).

On the spoiled top the rule as the deck states it still passes, because
the one group keeps its other taps, and only the 30 um test fails.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The check was compared with the deck only on the cluster, whose one group
of each kind has no tap at all. The deck's whole-die pass never finished
on a top, so the two-step growth was not compared with the deck there, and
no layout was at hand in which some groups have taps and others do not.
The 30 um test is the project's reading of the rule's description and has
no counterpart in the deck.

Release 1.3
-----------

The spare base's partitions were run through ``make drc-all`` with the
windows of their recorded sign-off runs, on GDS files byte-identical to
those of release 1.3's clean run. The ECO's top keeps the spare top's base
layers (its frozen check), so only the tiles that hold its rerouted nets
were asked for, with the stand-in's ``--within``: columns 2 to 4 and rows 9
and 10 of the top's 25 x 18 grid, which take in every shape of the 16
touched nets (x 24.6 to 39.7 um, y 87.6 to 99.4 um).

::

    make drc-all LEVEL=cluster_1ghz_spare GDS=build/tse_cluster_1ghz_spare/final.gds RUNS=build/signoff-tse_cluster_1ghz_spare-full
    make drc-all LEVEL=hub_1ghz_spare GDS=build/tse_hub_1ghz_spare/final.gds RUNS=build/signoff-tse_hub_1ghz_spare-full
    make drc-all LEVEL=top_1ghz_spare GDS=build/tse_top_1ghz_spare/final.gds RUNS=build/signoff-tse_top_1ghz_spare-full DRC_JOBS=3
    python3 checks/drc_stand_in.py build/quiet_reset/final.gds --whole --all --within 2,9,4,10 \
      --runs build/signoff-tse_top_1ghz_quiet-full --deck ... --jobs 2 --out build/drc-stand-in-quiet-all

=======================  =======  ===============  ==========  ===================  ==========
Level                    Windows  Sign-off's draw  Stand-in    Markers beyond the   Latch-up
                                                               judged rules         by regions
=======================  =======  ===============  ==========  ===================  ==========
tse_cluster_1ghz_spare   72       36, default      36          none                 PASS, 6 s
tse_hub_1ghz_spare       100      36, default      64          none                 PASS, 12 s
tse_top_1ghz_spare       450      90, default      361         none                 PASS, 22 s
tse_top_1ghz_quiet       6 asked  6, default       6 (all)     none                 as the
                                                                                    spare top
=======================  =======  ===============  ==========  ===================  ==========

The cluster's run took 11 minutes and the hub's 21, two deck runs at a
time, and the spare top's 82, three at a time. Every window of the three
spare levels was judged (``drc stand-in: PASS, 450 of 450 windows judged``
at the top). All six tiles of the ECO's nets were among the 90 windows of the
ECO's own sign-off draw, and the stand-in ran them again with ``--all``
and found no marker beyond the judged rules. The same six tiles with a
10 nm M4 wire drawn in the first one failed (``FAIL 1 markers of M4.W.1, a
rule that no judged window breaks``).

Not checked
-----------

The tile of each window is inferred from its shapes, because sign-off
reports neither the seed nor the tiles. The inference was cross-checked on
every run (no tile with two contents, no content on two tiles, no run with
two windows on one tile, and each report's window total equal to the grid)
but it is not a statement by sign-off. The run of the merge tool in
``build/drc/windows.txt`` used ``--complete`` and exited 1, because tiles
are left at every level.
