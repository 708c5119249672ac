#!/usr/bin/env python3
# Latch-up check on regions of a die

import argparse
import concurrent.futures
import hashlib
import json
import multiprocessing
import os
import re
import resource
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# This mirrors ACTIVE.LUP.1 of the flow's ASAP7 deck, which the deck writes
# as two lines: device actives (active touching gate) under one select are
# grown by 30 um and merged, every merged group that touches no tap of the
# other kind is kept, and the kept groups are shrunk back by 30 um as markers.
# The deck's lines are read and compared with these on every run.
RULE = "ACTIVE.LUP.1"
REACH_UM = 30.0
DECK_RULE = [
    "(active.interacting(gate)&nselect).sized(30.um).not_interacting(active&pselect-nwell).size(-30.um)",
    "(active.interacting(gate)&pselect).sized(30.um).not_interacting(active&nselect&nwell).size(-30.um)",
]
LAYERS = {"nwell": (1, 0), "gate": (7, 0), "active": (11, 0), "nselect": (12, 0), "pselect": (13, 0)}
TAP_CELL = "TAPCELL_"

# A group of the deck's rule can span the whole die, so a group with one tap
# passes however far its devices lie from it. Each device active is held
# to the rule's 30 um as well: it must touch the 30 um grown shape of a tap.
REACH_CHECK = f"{RULE} reach"

# Grow in two steps, 0.5 um and then 29.5 um. The first step merges each
# row's actives into a few strips, so the second merges thousands of
# polygons instead of 400,000, which is where the deck spends hours on a
# top. Growing a rectilinear shape is a square dilation, so the two steps
# give exactly the one-step shape; --one-step grows as the deck does.
FIRST_STEP_UM = 0.5


def say(text):
    print(f"latch-up: {text}", flush=True)


def fail(message, status=1):
    say(f"FAIL {message}")
    sys.exit(status)


class RegionError(Exception):
    pass


# Check that the deck's rule is still the one mirrored here
def check_deck(deck):
    with open(deck) as handle:
        text = handle.read().replace("&amp;", "&")
    for name, (layer, datatype) in LAYERS.items():
        if not re.search(rf"^\s*{name}\s*=\s*input\({layer},\s*{datatype}\)", text, re.MULTILINE):
            fail(f"{deck} does not read {name} from layer {layer}/{datatype}", 2)
    lines = [re.sub(r"\s+", "", line.split(".output(")[0]) for line in text.splitlines()
             if f'.output("{RULE}"' in line]
    if lines != DECK_RULE:
        fail(f"{RULE} in {deck} is no longer the rule this check mirrors: {' | '.join(lines) or 'absent'}", 2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_feol(path):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(LAYERS.values()):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells", 2)
    return layout


def to_box(values):
    return db.Box(*values)


def in_box(point, box, last_column, last_row):
    inside_x = box.left <= point.x < box.right or (last_column and point.x == box.right)
    inside_y = box.bottom <= point.y < box.top or (last_row and point.y == box.top)
    return inside_x and inside_y


# Judge one region: the rule on its cut, counting only what lies in its own box
def judge(task):
    started = time.time()
    layout = read_feol(task["gds"])
    top = layout.top_cell()
    cut = to_box(task["cut"])
    core = to_box(task["core"])
    clip = db.Region(cut)
    reach = round(REACH_UM / layout.dbu)
    first = round(FIRST_STEP_UM / layout.dbu)

    # Flatten the rule's layers within the cut
    shapes = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            shapes[name] = db.Region()
            continue
        shapes[name] = db.Region(db.RecursiveShapeIterator(layout, top, index, cut, False)) & clip
    active = shapes["active"]
    devices = active.interacting(shapes["gate"])
    kinds = [
        ("nmos", devices & shapes["nselect"], active & (shapes["pselect"] - shapes["nwell"])),
        ("pmos", devices & shapes["pselect"], active & shapes["nselect"] & shapes["nwell"]),
    ]

    result = {"name": task["name"], "core": task["core"], "cut": task["cut"], "kinds": {}}
    for kind, device, tap in kinds:
        bent = device.non_rectilinear().count() + tap.non_rectilinear().count()
        if bent and not task["one_step"]:
            raise RegionError(f"{task['name']}: {bent} {kind} actives are not rectilinear, run with --one-step")

        # Groups without a tap, as the deck finds them
        if task["one_step"]:
            grown = device.sized(reach)
        else:
            grown = device.sized(first).sized(reach - first)
        markers = grown.not_interacting(tap).sized(-reach) & db.Region(core)

        # Devices beyond 30 um of every tap
        tap_reach = tap.sized(reach)
        candidates = device.interacting(clip - tap_reach)
        far = [polygon for polygon in candidates.not_interacting(tap_reach).each()
               if in_box(polygon.bbox().center(), core, task["last_column"], task["last_row"])]
        in_core = sum(1 for polygon in device.each()
                      if in_box(polygon.bbox().center(), core, task["last_column"], task["last_row"]))

        result["kinds"][kind] = {
            "devices": in_core,
            "taps": tap.count(),
            "markers": [str(polygon) for polygon in markers.each()],
            "far": [str(polygon) for polygon in far],
        }
    result["seconds"] = time.time() - started
    result["peak_gb"] = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    return result


# Cut the layout's extent into a grid of regions, each with its halo
def regions(layout, grid, halo):
    extent = layout.top_cell().bbox()
    columns, rows = grid
    margin = round(halo / layout.dbu)
    xs = [extent.left + extent.width() * column // columns for column in range(columns + 1)]
    ys = [extent.bottom + extent.height() * row // rows for row in range(rows + 1)]
    found = []
    for row in range(rows):
        for column in range(columns):
            core = db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            cut = core.enlarged(margin, margin) & extent
            found.append({"name": f"region_{column}_{row}", "core": [core.left, core.bottom, core.right, core.top],
                          "cut": [cut.left, cut.bottom, cut.right, cut.top],
                          "last_column": column == columns - 1, "last_row": row == rows - 1})
    return extent, found


def judge_mode(args):
    started = time.time()
    for path in (args.gds, args.deck):
        if not os.path.exists(path):
            fail(f"{path} does not exist", 2)
    check_deck(args.deck)
    if args.halo < REACH_UM + 1:
        fail(f"a halo of {args.halo} um leaves taps within the rule's {REACH_UM} um out of the cut", 2)
    if args.jobs > 4:
        fail("at most 4 regions at a time", 2)
    grid = [int(value) for value in args.grid.split("x")]
    if len(grid) != 2 or min(grid) < 1:
        fail(f"--grid {args.grid} is not columns x rows", 2)
    os.makedirs(args.out, exist_ok=True)

    digest = sha256(args.gds)
    layout = read_feol(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    extent, tasks = regions(layout, grid, args.halo)
    say(f"{args.gds}, sha256 {digest[:16]}, top cell {top.name}, extent {extent.to_dtype(dbu)}, {len(tasks)} regions "
        f"({grid[0]} x {grid[1]}) with a {args.halo} um halo, {args.jobs} at a time"
        + (", grown in one step" if args.one_step else ""))
    for task in tasks:
        task.update(gds=os.path.abspath(args.gds), one_step=args.one_step)
        say(f"{task['name']}: box {to_box(task['core']).to_dtype(dbu)}, cut {to_box(task['cut']).to_dtype(dbu)}")

    # Run the regions side by side, one fresh process each
    results = []
    with concurrent.futures.ProcessPoolExecutor(args.jobs, multiprocessing.get_context("spawn"),
                                                max_tasks_per_child=1) as pool:
        futures = [pool.submit(judge, task) for task in tasks]
        for future in concurrent.futures.as_completed(futures):
            try:
                result = future.result()
            except (RegionError, concurrent.futures.process.BrokenProcessPool) as error:
                for other in futures:
                    other.cancel()
                fail(f"a region could not be judged: {error}", 2)
            results.append(result)
            counts = ", ".join(f"{kind} {len(entry['markers'])} markers {len(entry['far'])} far"
                               for kind, entry in result["kinds"].items())
            say(f"{result['name']}: {counts}, {result['seconds']:.0f} s, peak {result['peak_gb']:.1f} GB "
                f"[{len(results)} of {len(tasks)}]")
    if len(results) != len(tasks):
        fail(f"{len(tasks) - len(results)} regions gave no result", 2)
    results.sort(key=lambda result: result["name"])
    elapsed = time.time() - started
    if sha256(args.gds) != digest:
        fail(f"{args.gds} changed while it was judged", 2)

    # Markers report, in um
    database = rdb.ReportDatabase("latch-up")
    database.original_file = args.gds
    database.top_cell_name = top.name
    cell = database.create_cell(top.name)
    categories = {RULE: database.create_category(RULE), REACH_CHECK: database.create_category(REACH_CHECK)}
    categories[RULE].description = f"{RULE} as the deck states it: a merged group of device actives grown by " \
                                   f"{REACH_UM} um touches no tap"
    categories[REACH_CHECK].description = f"device active farther than {REACH_UM} um from every tap of its well"
    for result in results:
        for entry in result["kinds"].values():
            for key, category in (("markers", RULE), ("far", REACH_CHECK)):
                for text in entry[key]:
                    item = database.create_item(cell.rdb_id(), categories[category].rdb_id())
                    item.add_value(db.Polygon.from_s(text).to_dtype(dbu))
    database.save(os.path.join(args.out, "markers.lyrdb"))

    # Summary
    def total(key, kind=None):
        return sum(len(entry[key]) if isinstance(entry[key], list) else entry[key]
                   for result in results for name, entry in result["kinds"].items() if kind in (None, name))

    markers, far = total("markers"), total("far")
    lines = [
        f"{args.gds} (sha256 {digest[:16]}): {RULE} on {len(tasks)} regions ({grid[0]} x {grid[1]}), "
        f"halo {args.halo} um, {args.jobs} at a time, {elapsed:.0f} s wall",
        f"  {'region':<12} {'box (um)':<34} {'nmos':>7} {'ptaps':>6} {'pmos':>7} {'ntaps':>6} "
        f"{'markers':>8} {'far':>5} {'s':>5} {'GB':>5}",
    ]
    for result in results:
        kinds = result["kinds"]
        box = to_box(result["core"]).to_dtype(dbu)
        lines.append(f"  {result['name']:<12} {str(box):<34} {kinds['nmos']['devices']:>7} {kinds['nmos']['taps']:>6} "
                     f"{kinds['pmos']['devices']:>7} {kinds['pmos']['taps']:>6} "
                     f"{len(kinds['nmos']['markers']) + len(kinds['pmos']['markers']):>8} "
                     f"{len(kinds['nmos']['far']) + len(kinds['pmos']['far']):>5} "
                     f"{result['seconds']:>5.0f} {result['peak_gb']:>5.1f}")
    lines.append(f"  devices judged: {total('devices', 'nmos')} nmos, {total('devices', 'pmos')} pmos")
    lines.append(f"  {RULE} markers: {markers} ({total('markers', 'nmos')} nmos, {total('markers', 'pmos')} pmos)")
    lines.append(f"  devices beyond {REACH_UM} um of every tap: {far} "
                 f"({total('far', 'nmos')} nmos, {total('far', 'pmos')} pmos)")
    for result in results:
        for kind, entry in result["kinds"].items():
            for key, what in (("markers", "marker"), ("far", "far device")):
                for text in entry[key][:5]:
                    lines.append(f"    {result['name']} {kind} {what} at {db.Polygon.from_s(text).bbox().to_dtype(dbu)}")
    for line in lines:
        print(line, flush=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"gds": args.gds, "sha256": digest, "grid": grid, "halo_um": args.halo, "jobs": args.jobs,
                   "seconds": elapsed, "one_step": args.one_step, "markers": markers, "far": far,
                   "regions": results}, handle, indent=1)
    say(f"wrote {args.out}/summary.txt, summary.json and markers.lyrdb")

    if total("devices") == 0:
        fail("no device active found", 2)
    if any(entry["devices"] and not entry["taps"] for result in results for entry in result["kinds"].values()):
        say("note: a region holds devices of a kind but no tap of the other kind")
    if markers or far:
        fail(f"{markers} markers of {RULE} and {far} devices beyond {REACH_UM} um of every tap")
    say(f"PASS, no marker of {RULE} and no device beyond {REACH_UM} um of a tap, "
        f"{total('devices')} devices in {len(tasks)} regions, {elapsed:.0f} s")


# Write a copy of the layout without some tap cell instances
def spoil_mode(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    taps = [index for index in range(layout.cells()) if layout.cell(index).name.startswith(TAP_CELL)]
    if not taps:
        fail(f"{args.gds} has no {TAP_CELL}* cell", 2)
    if args.every_tap:
        removed = sum(1 for index in taps for _ in layout.cell(index).each_parent_inst())
        for index in taps:
            layout.delete_cell(index)
        where = ""
    else:
        x, y = (float(value) for value in args.tap.split(","))
        area = db.DBox(x, y, x, y).enlarged(args.within, args.within)
        hits = [instance for instance in top.each_inst()
                if instance.cell_index in taps and instance.dbbox().touches(area)]
        if not args.within and len(hits) != 1:
            fail(f"{len(hits)} tap cell instances of {top.name} lie at {x},{y}", 2)
        removed = len(hits)
        where = f" of {top.name} within {args.within} um of {x},{y}"
        for instance in hits:
            instance.delete()
    if not removed:
        fail("no tap cell instance removed", 2)
    layout.write(args.spoiled)
    say(f"removed {removed} tap cell instances{where}; wrote {args.spoiled}")


def main():
    parser = argparse.ArgumentParser(description=f"Judge {RULE} of the ASAP7 deck on regions of a die.")
    parser.add_argument("gds")
    parser.add_argument("--deck", help="the flow's ASAP7 deck, whose rule is checked to be the one mirrored")
    parser.add_argument("--out", help="folder for summary.txt, summary.json and markers.lyrdb")
    parser.add_argument("--grid", default="2x2", help="columns x rows of regions")
    parser.add_argument("--halo", type=float, default=31.0, help="um of layout around each region")
    parser.add_argument("--jobs", type=int, default=4, help="regions at a time")
    parser.add_argument("--one-step", action="store_true", help="grow by 30 um in one step, as the deck does")
    parser.add_argument("--spoiled", help="write a copy without tap cells here instead of judging")
    parser.add_argument("--tap", help="x,y in um: with --spoiled, remove the top cell's tap cell instance there")
    parser.add_argument("--within", type=float, default=0.0,
                        help="with --tap, remove every tap cell instance of the top cell within this many um")
    parser.add_argument("--every-tap", action="store_true", help="with --spoiled, remove every tap cell instance")
    args = parser.parse_args()

    if args.spoiled:
        if bool(args.tap) == args.every_tap:
            fail("give either --tap or --every-tap with --spoiled", 2)
        spoil_mode(args)
    else:
        if not args.deck or not args.out:
            fail("give --deck and --out", 2)
        judge_mode(args)


if __name__ == "__main__":
    main()
