#!/usr/bin/env python3
# DRC stand-in for the windows sign-off did not draw

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import resource
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

# A tile cut out on its own keeps the layout around it, so that the deck
# sees the taps within the latch-up rule's 30 um and no wire cut short
CONTEXT_UM = 31.0

# Every rule of the deck but latch-up looks no further than 1 um (M8.W.5
# and M9.W.5), so a window of the whole-die mode takes each shape that
# touches its tile grown by 2 um. Its latch-up markers are left out, since
# such a window lacks the taps around it, and the latch-up check on regions
# of the die (checks/latchup.py) judges that rule instead.
HALO_UM = 2.0
LATCH_UP_RULE = "ACTIVE.LUP.1"
DIE_LAYER = 235
M4 = (40, 0)

# The flow's deck asks for 8 threads and deep mode. This module, loaded
# before the deck, lowers the threads to the -rd threads_cap value and runs
# the deck flat. Deep mode spent 25 of its 100 min on the cluster's die in
# the latch-up rule, and on the top's die held 7.5 GB after 36 min there.
DECK_SETUP = """\
module DRC
  class DRCEngine
    alias_method :deck_threads, :threads
    def threads(count = nil)
      cap = $threads_cap.to_i
      count = [count, cap].min if count && cap > 0
      count ? deck_threads(count) : deck_threads
    end

    def deep
      flat
    end
  end
end
"""
DECK_LINE = re.compile(r'" in: [^:\s]+:(\d+)')
DECK_MEMORY = re.compile(r"Memory: ([\d.]+)M")


def say(text):
    print(f"drc stand-in: {text}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def rule_name(name):
    return name.strip().strip("'").strip()


# The deck names one rule with blanks only (M1.S.2), so it is shown by its description
LABELS = {}


def label(rule):
    return LABELS.get(rule) or rule or "(blank)"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Rules that sign-off's judged windows of the level broke, which it does not judge
def stock_rules(run_folders):
    rules = collections.Counter()
    reports = 0
    for folder in run_folders:
        for report in glob.glob(os.path.join(folder, "drc", "window*.lyrdb")):
            database = rdb.ReportDatabase("")
            database.load(report)
            reports += 1
            for category in database.each_category():
                if category.num_items() > 0:
                    rules[rule_name(category.name())] += category.num_items()
    if reports == 0:
        fail(f"no window report in {' '.join(run_folders)}")
    say(f"{reports} judged windows of sign-off break {len(rules)} rules")
    return rules


# Die and tile grid as sign-off cuts them: the largest boundary, in 10 um steps
def die_grid(layout):
    top = layout.top_cell()
    die = top.bbox()
    outlines = [shape.bbox() for shape in top.shapes(layout.layer(DIE_LAYER, 0)).each()]
    if outlines:
        die = max(outlines, key=lambda box: box.area())
    columns = math.ceil(die.width() * layout.dbu / drc_windows.WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() * layout.dbu / drc_windows.WINDOW_UM - 1e-9)
    xs = [die.left + die.width() * column // columns for column in range(columns + 1)]
    ys = [die.bottom + die.height() * row // rows for row in range(rows + 1)]
    return die, (columns, rows), xs, ys


def tile_box(layout, xs, ys, tile):
    column, row = tile
    return db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]).to_dtype(layout.dbu)


# Bounding box of a marker, whatever its kind
def marker_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


# Read every marker of a deck report as (rule, boxes in the top cell)
def read_markers(report, top_name, name):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"{name}: the report cannot be read ({error})")
    with open(report, "rb") as handle:
        items_in_file = handle.read().count(b"<item>")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}

    markers = []
    read = 0
    for category in database.each_category():
        rule = rule_name(category.name())
        if not rule and category.description:
            LABELS[rule] = f"'' ({category.description.split(' :')[0].strip()})"
        for item in database.each_item_per_category(category.rdb_id()):
            read += 1
            boxes = [marker_box(value) for value in item.each_value()]
            if not boxes or any(box is None for box in boxes):
                fail(f"{name}: a marker of {rule} has no shape that can be read")
            # A deep-mode report files a marker once under a child cell for
            # all its instances, which cannot be placed on the grid
            if cells.get(item.cell_id()) != top_name:
                fail(f"{name}: a marker of {rule} lies in cell {cells.get(item.cell_id())}, not in {top_name}")
            markers.append((rule, boxes))
    if read != items_in_file or read != database.num_items():
        fail(f"{name}: the report holds {items_in_file} items, {read} were read")
    return markers


def deck_length(deck):
    # Count the deck's lines as its log does, from the script text of a .lydrc
    with open(deck) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if "<text>" in line]
    ends = [index for index, line in enumerate(lines) if "</text>" in line]
    return ends[0] - starts[0] if starts and ends else len(lines)


def deck_position(log):
    line, memory = 0, 0.0
    with open(log, errors="replace") as handle:
        for text in handle:
            match = DECK_LINE.search(text)
            if match:
                line = int(match.group(1))
            match = DECK_MEMORY.search(text)
            if match:
                memory = float(match.group(1))
    return line, memory


class Deck:
    def __init__(self, args, gds, name, threads):
        self.name = name
        self.gds = os.path.abspath(gds)
        self.report = os.path.abspath(os.path.join(os.path.dirname(gds), f"{name}.lyrdb"))
        self.log = os.path.join(os.path.dirname(gds), f"{name}.log")
        setup = os.path.join(args.out, "deck_setup.rb")
        if not os.path.exists(setup):
            with open(setup, "w") as handle:
                handle.write(DECK_SETUP)
        if os.path.exists(self.report):
            os.remove(self.report)
        self.command = ["klayout", "-b", "-rd", f"threads_cap={threads}", "-rm", setup, "-r", args.deck,
                        "-rd", f"in_gds={self.gds}", "-rd", f"report_file={self.report}"]
        self.output = open(self.log, "w")
        self.process = subprocess.Popen(self.command, stdout=self.output, stderr=subprocess.STDOUT)
        self.start = time.time()
        self.seconds = None

    def minutes(self):
        return (time.time() - self.start) / 60

    def kill(self):
        self.process.kill()
        self.process.wait()
        self.output.close()

    # Check that the deck ran to the end and wrote its report
    def finish(self):
        status = self.process.wait()
        self.output.close()
        self.seconds = time.time() - self.start
        with open(self.log, errors="replace") as handle:
            text = handle.read()
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        if status != 0 or errors:
            return f"{self.name}: the deck stopped with status {status}, {errors[0] if errors else 'see ' + self.log}"
        if not os.path.exists(self.report):
            return f"{self.name}: the deck wrote no report {self.report}"
        if not text.strip() or "Total elapsed" not in text.splitlines()[-1]:
            return f"{self.name}: the deck log {self.log} does not end with its total time"
        return None


# Run decks with at most `jobs` at a time, calling done(task, deck) for each
def run_decks(args, tasks, threads, done):
    waiting = list(tasks)
    running = []
    total = len(waiting)
    finished = 0
    last_note = time.time()
    length = deck_length(args.deck)
    while waiting or running:
        while waiting and len(running) < args.jobs:
            task = waiting.pop(0)
            gds = task["make"]()
            running.append((task, Deck(args, gds, task["name"], threads)))
            if task.get("note"):
                say(f"{task['name']}: started, {' '.join(running[-1][1].command)}")
        time.sleep(1)
        for entry in list(running):
            task, deck = entry
            if deck.process.poll() is not None:
                running.remove(entry)
                problem = deck.finish()
                if problem:
                    for _, other in running:
                        other.kill()
                    fail(problem)
                finished += 1
                done(task, deck, f"{finished} of {total}")
            elif deck.minutes() > args.timeout:
                # The deck ignores SIGTERM while it computes, so it is killed
                for _, other in running:
                    other.kill()
                fail(f"{deck.name}: the deck ran longer than {args.timeout} min and was stopped, see {deck.log}")
        if time.time() - last_note > args.progress:
            last_note = time.time()
            for _, deck in running:
                line, memory = deck_position(deck.log)
                say(f"{deck.name}: deck at line {line} of {length}, {memory / 1024:.1f} GB, {deck.minutes():.0f} min")
            say(f"{finished} of {total} deck runs done, {len(waiting)} waiting")


def tile_mode(args, layout, xs, ys):
    known = stock_rules(args.runs)
    top = layout.top_cell()
    failures = 0
    for text in args.tile:
        tile = [int(value) for value in text.split(",")]
        inside = tile_box(layout, xs, ys, tile)
        box = inside.enlarged(CONTEXT_UM, CONTEXT_UM) & top.dbbox()
        name = f"tile_{tile[0]}_{tile[1]}"

        # Cut the tile with its context out of the flattened layout
        def make():
            clip_index = layout.clip(top.cell_index(), box)
            clip = layout.cell(clip_index)
            clip.flatten(True)
            clip.name = top.name
            if args.spoil:
                centre = inside.center()
                clip.shapes(layout.layer(*M4)).insert(db.DBox(centre.x - 0.5, centre.y, centre.x + 0.5, centre.y + 0.01))
            clip_gds = os.path.join(args.out, f"{name}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clip_index)
            layout.write(clip_gds, options)
            shapes = sum(clip.shapes(layer).size() for layer in layout.layer_indexes())
            say(f"{name} at {inside}, cut with its context {box}, {shapes} shapes")
            layout.delete_cell(clip_index)
            return clip_gds

        # Count the markers that touch the tile
        reports = []
        run_decks(args, [{"name": name, "make": make, "note": True}], args.threads,
                  lambda task, deck, count: reports.append(deck))
        markers = read_markers(reports[0].report, top.name, name)
        found = collections.Counter()
        outside = 0
        for rule, boxes in markers:
            if any(marker.overlaps(inside) or inside.contains(marker.center()) for marker in boxes):
                found[rule] += 1
            else:
                outside += 1
        say(f"{name}: deck finished in {reports[0].seconds:.0f} s")
        say(f"{name}: {outside} markers lie outside the tile and are left out")
        say(f"{name}: {sum(found.values())} markers in {len(found)} rules")
        for rule in sorted(rule for rule in found if rule not in known):
            say(f"FAIL {name}: {found[rule]} markers of {label(rule)}, a rule that no judged window breaks")
            failures += 1

    if failures:
        fail(f"{failures} rules broken beyond those of the judged windows")
    say(f"PASS, {len(args.tile)} tiles break only rules that sign-off's judged windows break too")


def read_runs(args):
    cache = {}
    if args.cache and os.path.exists(args.cache):
        with open(args.cache) as handle:
            cache = json.load(handle)
    runs = []
    for folder in args.runs:
        say(f"reading sign-off run {folder}")
        try:
            runs.append(drc_windows.read_run(folder, cache))
        except drc_windows.RunError as error:
            fail(f"sign-off run {folder}: {error}")
    runs.sort(key=lambda run: run["date"])
    if args.cache:
        temporary = f"{args.cache}.{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(cache, handle)
        os.replace(temporary, args.cache)
    return runs


# Flattened window of one tile: every shape that touches the tile grown by the halo
def cut_window(layout, box, path):
    top = layout.top_cell()
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)
    shapes = 0
    for index in layout.layer_indexes():
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
        shapes += region.count()
        cell.shapes(window.layer(layout.get_info(index))).insert(region)
    window.write(path)
    return shapes


def whole_mode(args, layout, die, grid, xs, ys):
    columns, rows = grid
    total = columns * rows
    top = layout.top_cell()
    started = time.time()

    # Merge sign-off's judged windows
    runs = read_runs(args)
    levels = {run["level"] for run in runs}
    if len(levels) != 1:
        fail(f"the runs are of {len(levels)} levels: {' '.join(sorted(map(str, levels)))}")
    level = levels.pop()
    merged = drc_windows.merge(runs)[level]
    for problem in merged["problems"]:
        fail(f"{level}: {problem}")
    if tuple(merged["grid"]) != (columns, rows):
        fail(f"sign-off's windows lie on a {merged['grid'][0]} x {merged['grid'][1]} grid, "
             f"the die of {args.gds} on {columns} x {rows}")
    digest = sha256(args.gds)
    for run in runs:
        if digest not in run["inputs"].values():
            fail(f"{run['folder']} judged another layout than {args.gds} (sha256 {digest[:8]}...)")
    known = collections.Counter()
    signoff_tiles = {}
    for run in runs:
        for window in run["windows"]:
            for rule, count in window["markers"].items():
                if count:
                    known[rule_name(rule)] += count
            if window["placed"]:
                signoff_tiles.setdefault(tuple(window["tile"]), []).append(run["seed"])
    seeds = " ".join(run["seed"] for run in runs)
    say(f"{level}: sign-off judged {merged['covered']} of {total} windows with seeds {seeds}, "
        f"and its windows break {len(known)} rules")

    # Tiles for the stand-in's windows
    if args.all:
        chosen = [(column, row) for row in range(rows) for column in range(columns)]
    else:
        chosen = [tuple(tile) for tile in merged["missing"]]
    area = None
    if args.within:
        fields = [int(value) for value in args.within.split(",")]
        if len(fields) != 4:
            fail(f"--within {args.within} is not four numbers")
        area = {(column, row) for column in range(fields[0], fields[2] + 1) for row in range(fields[1], fields[3] + 1)
                if column < columns and row < rows}
        if not area:
            fail(f"--within {args.within} holds no tile of the grid")
        chosen = [tile for tile in chosen if tile in area]
        say(f"only the {len(area)} tiles from ({fields[0]},{fields[1]}) to ({fields[2]},{fields[3]})")
    say(f"{len(chosen)} windows for the stand-in, each its tile and {HALO_UM} um around it")

    # Draw the bad wire in the first of those tiles
    spoiled_tile = None
    if args.spoil:
        spoiled_tile = chosen[0]
        centre = tile_box(layout, xs, ys, spoiled_tile).center()
        top.shapes(layout.layer(*M4)).insert(db.DBox(centre.x - 0.5, centre.y, centre.x + 0.5, centre.y + 0.01))
        say(f"drew a 10 nm M4 wire at {centre} in tile {spoiled_tile}")

    os.makedirs(os.path.join(args.out, "windows"), exist_ok=True)

    def make_window(tile):
        def make():
            box = tile_box(layout, xs, ys, tile).enlarged(HALO_UM, HALO_UM).to_itype(layout.dbu)
            path = os.path.join(args.out, "windows", f"tile_{tile[0]}_{tile[1]}.gds")
            cut_window(layout, box, path)
            return path
        return make

    tasks = [{"name": f"tile_{tile[0]}_{tile[1]}", "tile": tile, "make": make_window(tile)} for tile in chosen]

    # Place each deck's markers on the grid
    by_tile = collections.defaultdict(collections.Counter)
    window_seconds = []

    def done(task, deck, count):
        markers = read_markers(deck.report, top.name, deck.name)
        tile = task["tile"]
        inside = tile_box(layout, xs, ys, tile)
        found = collections.Counter()
        for rule, boxes in markers:
            if rule != LATCH_UP_RULE and any(box.overlaps(inside) or inside.contains(box.center()) for box in boxes):
                found[rule] += 1
        by_tile[tile] = found
        window_seconds.append(deck.seconds)
        new = [rule for rule in found if rule not in known]
        say(f"{deck.name}: {sum(found.values())} markers in {len(found)} rules"
            + (f", {' '.join(map(label, new))} beyond the judged windows" if new else "")
            + f", {deck.seconds:.0f} s [{count}]")
        if not new and tile != spoiled_tile:
            os.remove(deck.gds)

    run_decks(args, tasks, 1, done)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    elapsed = time.time() - started

    # Table of every tile
    tiles = []
    for row in range(rows):
        for column in range(columns):
            tile = (column, row)
            found = by_tile.get(tile, collections.Counter())
            judged_rules = {rule: found[rule] for rule in sorted(found) if rule not in known}
            tiles.append({
                "tile": [column, row],
                "box": str(tile_box(layout, xs, ys, tile)),
                "signoff_seeds": signoff_tiles.get(tile, []),
                "stand_in": tile in chosen,
                "markers": sum(found.values()),
                "judged_rule_markers": judged_rules,
            })
    with open(os.path.join(args.out, "tiles.tsv"), "w") as handle:
        handle.write("column\trow\tbox_um\tsignoff_seeds\tstand_in\tstand_in_markers\tjudged_rule_markers\n")
        for entry in tiles:
            handle.write(f"{entry['tile'][0]}\t{entry['tile'][1]}\t{entry['box']}\t"
                         f"{','.join(entry['signoff_seeds']) or '-'}\t{'yes' if entry['stand_in'] else 'no'}\t"
                         f"{entry['markers'] if entry['stand_in'] else '-'}\t"
                         f"{' '.join(f'{rule}:{number}' for rule, number in entry['judged_rule_markers'].items()) or '-'}\n")

    # Summary
    placed = len(signoff_tiles)
    judged = len(set(signoff_tiles) | set(chosen))
    rules = collections.Counter()
    for found in by_tile.values():
        rules.update(found)
    beyond = sorted({rule for entry in tiles for rule in entry["judged_rule_markers"]})
    bad_tiles = [entry for entry in tiles if entry["judged_rule_markers"]]
    lines = [
        f"{level}: {args.gds}, sha256 {digest[:16]}, die {die.to_dtype(layout.dbu)}, grid {columns} x {rows}, "
        f"{total} windows",
        f"  sign-off's draw: {merged['covered']} of {total} windows ({100.0 * merged['covered'] / total:.1f}%), "
        f"{placed} of them placed on the grid, seeds {seeds}",
        "  sign-off's judged markers: " + (" ".join(merged["failed_rules"] + merged["other_failures"]) or "none"),
        f"  stand-in: {len(chosen)} windows ({100.0 * len(chosen) / total:.1f}%) of {HALO_UM} um halo, "
        f"{sum(window_seconds):.0f} s of deck time; {args.jobs} decks at a time, peak {peak:.1f} GB, "
        f"{elapsed / 60:.0f} min",
        f"  judged by either: {judged} of {total} windows ({100.0 * judged / total:.1f}%)",
        f"  stand-in window markers in rules that judged windows break too: "
        f"{sum(number for rule, number in rules.items() if rule in known)}",
    ]
    for rule, number in sorted(rules.items()):
        if rule in known:
            lines.append(f"    {label(rule):<24} {number:>7}")
    lines.append(f"  {LATCH_UP_RULE}: left out of the windows, judged on regions of the die by checks/latchup.py")
    lines.append("  markers in rules sign-off judges: "
                 + (" ".join(f"{label(rule)} {sum(entry['judged_rule_markers'].get(rule, 0) for entry in tiles)}"
                             for rule in beyond) or "none"))
    for entry in bad_tiles:
        lines.append(f"    tile ({entry['tile'][0]},{entry['tile'][1]}) {entry['box']}: "
                     + " ".join(f"{label(rule)} {number}" for rule, number in entry["judged_rule_markers"].items()))
    lines.append("  map as (column, row), top row first: '#' sign-off's draw, 's' the stand-in, "
                 "'+' both, '.' neither, 'X' a marker in a judged rule")
    for row in reversed(range(rows)):
        marks = ""
        for column in range(columns):
            entry = tiles[row * columns + column]
            if entry["judged_rule_markers"]:
                marks += "X"
            else:
                marks += {(True, True): "+", (True, False): "#", (False, True): "s", (False, False): "."}[
                    (bool(entry["signoff_seeds"]), entry["stand_in"])]
        lines.append(f"    {row:>3} {marks}")
    for line in lines:
        print(line, flush=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"level": level, "gds": args.gds, "sha256": digest, "grid": [columns, rows],
                   "signoff": {key: merged[key] for key in ("covered", "placed", "runs", "missing", "unplaced",
                                                            "failed_rules", "other_failures", "places")},
                   "known_rules": dict(known),
                   "stand_in": {"windows": len(chosen), "halo_um": HALO_UM, "window_seconds": sum(window_seconds),
                                "peak_gb": peak, "minutes": elapsed / 60,
                                "rules": dict(rules), "spoiled_tile": spoiled_tile},
                   "judged": judged, "tiles": tiles}, handle, indent=1)
    say(f"wrote {os.path.join(args.out, 'summary.txt')}, summary.json and tiles.tsv")

    if merged["failed_rules"] or merged["other_failures"]:
        fail(f"sign-off's runs failed {' '.join(merged['failed_rules'] + merged['other_failures'])}")
    if beyond:
        for rule in beyond:
            say(f"FAIL {sum(entry['judged_rule_markers'].get(rule, 0) for entry in tiles)} markers of "
                f"{label(rule)}, a rule that no judged window breaks")
        fail(f"{len(beyond)} rules broken beyond those of the judged windows, in {len(bad_tiles)} tiles")
    if area is not None:
        left = area - set(signoff_tiles) - set(chosen)
        if left:
            fail(f"{len(left)} of the {len(area)} tiles asked for judged by neither sign-off nor the stand-in")
        say(f"PASS, all {len(area)} tiles asked for judged, {len(area & set(signoff_tiles))} by sign-off's draw and "
            f"{len(chosen)} by the stand-in, with markers only in rules that sign-off's judged windows break too; "
            f"the other {total - len(area)} windows were not asked for")
        return
    if judged != total:
        fail(f"{total - judged} windows judged by neither sign-off nor the stand-in")
    say(f"PASS, {judged} of {total} windows judged, {merged['covered']} by sign-off's draw and "
        f"{len(chosen)} by the stand-in, with markers only in rules that sign-off's judged windows break too")


def main():
    parser = argparse.ArgumentParser(description="Run the flow's DRC deck where sign-off's windows did not reach.")
    parser.add_argument("gds")
    parser.add_argument("--grid", help="columns x rows, as 12x6; must match the die's own grid")
    parser.add_argument("--tile", action="append", help="column,row, cut out with its context")
    parser.add_argument("--whole", action="store_true", help="judge every window sign-off's draw left")
    parser.add_argument("--all", action="store_true", help="with --whole, run a window on every tile")
    parser.add_argument("--within", help="with --whole, only the tiles from column,row to column,row, as 2,9,4,10")
    parser.add_argument("--runs", nargs="*", default=[], help="sign-off drc run folders of the level")
    parser.add_argument("--cache", help="window places of drc_windows.py, kept between calls")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2, help="threads of a --tile deck run")
    parser.add_argument("--jobs", type=int, default=2, help="deck runs at a time with --whole, 1 thread each")
    parser.add_argument("--timeout", type=float, default=240, help="minutes per deck run")
    parser.add_argument("--progress", type=float, default=300, help="seconds between progress lines")
    parser.add_argument("--spoil", action="store_true", help="draw a 10 nm M4 wire, which must fail")
    args = parser.parse_args()

    if bool(args.tile) == args.whole:
        fail("give either --tile or --whole")
    if not args.runs:
        fail("no sign-off drc run of the level given")
    for path in [args.gds, args.deck] + args.runs:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells")
    die, grid, xs, ys = die_grid(layout)
    say(f"{args.gds}, top cell {layout.top_cell().name}, die {die.to_dtype(layout.dbu)}, grid {grid[0]} x {grid[1]}")
    if args.grid and [int(value) for value in args.grid.split("x")] != list(grid):
        fail(f"--grid {args.grid} differs from the die's grid")

    if args.whole:
        whole_mode(args, layout, die, grid, xs, ys)
    else:
        tile_mode(args, layout, xs, ys)


if __name__ == "__main__":
    main()
