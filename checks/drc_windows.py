#!/usr/bin/env python3
# DRC windows judged across sign-off runs

import argparse
import glob
import hashlib
import json
import math
import os
import re
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

WINDOW_UM = 10.0
DIE_LAYER = 235
HALO_UM = 0.625
STRAY_SHAPES = 60
STRAY_UM = 2.5
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05


class RunError(Exception):
    pass


def say(text):
    print(text, flush=True)


def seed_of(folder):
    name = os.path.basename(os.path.normpath(folder))
    return name.rsplit("-", 1)[-1] if "-" in name else name


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


# Hash the GDS records with the library and cell dates blanked, since each
# run writes its own time stamps into otherwise equal files.
def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            break
        chunk = data[offset:offset + length]
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
    if offset == 0:
        raise RunError(f"{path}: not a GDS file")
    return digest.hexdigest()[:16]


# Place a window on the die's grid. Each window holds whole shapes that
# touch its tile plus a halo, and also one tap cell that can lie far from
# the tile. A tile fits when nothing but one cell-sized group of shapes lies
# outside it, and a window is placed only when exactly one tile fits.
def locate(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RunError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RunError(f"{path}: {len(tops)} top cells")
    top = tops[0]

    # Take the die as the largest boundary, since a top's boundary layer
    # also holds each partition's outline
    die = top.bbox()
    outlines = []
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if info.layer == DIE_LAYER:
                outlines.append(shape.bbox())
            else:
                boxes.append(shape.bbox())
    if outlines:
        die = max(outlines, key=lambda box: box.area())

    # Count shapes outside each tile
    halo = round(HALO_UM / layout.dbu)
    columns = math.ceil(die.width() * layout.dbu / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() * layout.dbu / WINDOW_UM - 1e-9)
    tiles = {}
    for column in range(columns):
        left = die.left + die.width() * column // columns - halo
        right = die.left + die.width() * (column + 1) // columns + halo
        inside_x = [box for box in boxes if box.right >= left and box.left <= right]
        for row in range(rows):
            bottom = die.bottom + die.height() * row // rows - halo
            top_edge = die.bottom + die.height() * (row + 1) // rows + halo
            inside = sum(1 for box in inside_x if box.top >= bottom and box.bottom <= top_edge)
            tiles[(column, row)] = (len(boxes) - inside, kdb.Box(left, bottom, right, top_edge))

    # Find the tiles that fit
    fitting = []
    for tile, (outside, frame) in tiles.items():
        if outside == 0:
            fitting.append(tile)
        elif outside <= STRAY_SHAPES:
            stray = kdb.Box()
            for box in boxes:
                if not box.touches(frame):
                    stray += box
            if max(stray.width(), stray.height()) * layout.dbu <= STRAY_UM:
                fitting.append(tile)

    ranked = sorted(tiles, key=lambda tile: (tiles[tile][0], tile))
    if len(fitting) == 1:
        tile = fitting[0]
        placed = True
    else:
        tile = ranked[0]
        placed = not fitting and tiles[ranked[1]][0] > 2 * tiles[tile][0] + 100
    return {
        "top": top.name,
        "grid": [columns, rows],
        "tile": list(tile),
        "shapes": len(boxes),
        "outside": tiles[tile][0],
        "fitting": len(fitting),
        "placed": placed,
    }


def lyrdb_counts(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise RunError(f"{path}: {error}")
    counts = Counter()
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        counts[category] += 1
    return counts


def read_run(folder, cache):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"{report_path}: {error}")

    check = report.get("checks", {}).get("drc")
    if not check:
        raise RunError(f"{report_path}: no drc check")
    if check.get("status") not in ("pass", "fail"):
        raise RunError(f"{report_path}: drc status {check.get('status')}")
    sample = None
    for note in check.get("notes", []):
        match = SAMPLE_NOTE.search(note)
        if match:
            sample = (int(match.group(1)), int(match.group(2)))
    inputs = report.get("inputs", {})
    if not any(path.endswith(".gds") for path in inputs):
        raise RunError(f"{report_path}: no GDS among the inputs")

    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
    if not paths:
        raise RunError(f"{folder}: no window GDS files")
    if sample and sample[0] != len(paths):
        raise RunError(f"{folder}: report says {sample[0]} windows, folder holds {len(paths)}")

    # Check every window was judged
    windows = []
    for count, path in enumerate(paths, 1):
        if count % 30 == 0:
            say(f"  {count} of {len(paths)} windows read")
        stem = path[:-len(".gds")]
        try:
            with open(stem + ".log") as handle:
                log = handle.read()
        except OSError as error:
            raise RunError(f"{stem}.log: {error}")
        if "DECK FINISHED" not in log:
            raise RunError(f"{stem}.log: the deck did not finish")
        status = os.stat(path)
        key = f"{os.path.realpath(path)} {status.st_size} {status.st_mtime_ns}"
        if key not in cache:
            window = locate(path)
            window["hash"] = content_hash(path)
            cache[key] = window
        window = dict(cache[key])
        window["file"] = os.path.basename(path)
        window["markers"] = dict(lyrdb_counts(stem + ".lyrdb"))
        windows.append(window)

    # Collect judged markers and their places
    failed_rules = [item["name"].split("/", 1)[1] for item in check.get("items", [])
                    if item.get("status") != "pass" and item.get("name", "").startswith("rule/")]
    other_failures = [item["name"] for item in check.get("items", [])
                      if item.get("status") != "pass" and not item.get("name", "").startswith("rule/")]
    places = []
    if failed_rules:
        violations = os.path.join(folder, "drc", "violations.txt")
        try:
            with open(violations) as handle:
                for line in handle:
                    fields = line.split()
                    if fields and fields[0] in failed_rules:
                        places.append(fields)
        except OSError as error:
            raise RunError(f"{violations}: {error}")

    return {
        "folder": os.path.normpath(folder),
        "seed": seed_of(folder),
        "level": report.get("name"),
        "status": check.get("status"),
        "seconds": check.get("seconds"),
        "inputs": inputs,
        "sample": sample,
        "stock_markers": report.get("figures", {}).get("drc_stock_markers"),
        "violations": report.get("figures", {}).get("drc_violations"),
        "failed_rules": failed_rules,
        "other_failures": other_failures,
        "places": places,
        "windows": windows,
        "date": os.path.getmtime(report_path),
    }


def merge(runs):
    levels = {}
    for run in runs:
        levels.setdefault(run["level"], []).append(run)

    summary = {}
    for level, level_runs in levels.items():
        problems = []
        layouts = {json.dumps(run["inputs"], sort_keys=True) for run in level_runs}
        if len(layouts) > 1:
            problems.append(f"runs read {len(layouts)} different sets of inputs")
        grids = {tuple(window["grid"]) for run in level_runs for window in run["windows"]}
        if len(grids) > 1:
            problems.append(f"windows lie on {len(grids)} different grids")
        columns, rows = sorted(grids)[0]
        total = columns * rows
        if any(run["sample"] and run["sample"][1] != total for run in level_runs):
            problems.append(f"report window count differs from the {columns} x {rows} grid")

        # Union by tile, cross-checked with content. A window that could
        # not be placed counts by its content alone, so two empty tiles with
        # equal content count once.
        by_tile = {}
        by_hash = {}
        unplaced = {}
        per_run = []
        for run in level_runs:
            before = len(by_tile) + len(set(unplaced) - set(by_hash))
            for window in run["windows"]:
                content = window["hash"]
                where = f"{run['folder']}/drc/{window['file']}"
                if not window["placed"]:
                    unplaced.setdefault(content, where)
                    continue
                tile = tuple(window["tile"])
                if tile in by_tile and by_tile[tile] != content:
                    problems.append(f"{where} placed at {tile}, which holds other content")
                if content in by_hash and by_hash[content] != tile:
                    problems.append(f"{where} placed at {tile}, its content seen at {by_hash[content]}")
                by_tile.setdefault(tile, content)
                by_hash.setdefault(content, tile)
            covered = len(by_tile) + len(set(unplaced) - set(by_hash))
            finished = time.strftime("%Y-%m-%d %H:%M", time.gmtime(run["date"]))
            per_run.append({"folder": run["folder"], "seed": run["seed"], "judged": len(run["windows"]),
                            "new": covered - before, "covered": covered, "finished": finished,
                            "seconds": run["seconds"]})

        missing = [(column, row) for row in range(rows) for column in range(columns)
                   if (column, row) not in by_tile]
        unplaced_only = {content: where for content, where in unplaced.items() if content not in by_hash}
        summary[level] = {
            "grid": [columns, rows],
            "total": total,
            "covered": len(by_tile) + len(unplaced_only),
            "placed": len(by_tile),
            "runs": per_run,
            "missing": missing,
            "unplaced": sorted(unplaced_only.values()),
            "failed_rules": sorted({rule for run in level_runs for rule in run["failed_rules"]}),
            "other_failures": sorted({name for run in level_runs for name in run["other_failures"]}),
            "places": sorted({tuple(place) for run in level_runs for place in run["places"]}),
            "problems": problems,
        }
    return summary


def print_summary(summary):
    for level, entry in summary.items():
        columns, rows = entry["grid"]
        share = 100.0 * entry["covered"] / entry["total"]
        say("")
        say(f"{level}: {entry['covered']} of {entry['total']} windows judged ({share:.1f}%), "
            f"grid {columns} x {rows}")
        say(f"  {'seed':<10} {'judged':>6} {'new':>4} {'union':>6} {'deck s':>7}  {'finished (UTC)':<17} folder")
        for run in entry["runs"]:
            say(f"  {run['seed']:<10} {run['judged']:>6} {run['new']:>4} {run['covered']:>6} {run['seconds']:>7.0f}  "
                f"{run['finished']:<17} {run['folder']}")
        if entry["missing"]:
            say(f"  tiles with no placed window: {len(entry['missing'])}")
            if len(entry["missing"]) <= 40:
                say("    " + " ".join(f"({column},{row})" for column, row in entry["missing"]))
            say("  map as (column, row), top row first, '#' judged and '.' not:")
            missing = set(entry["missing"])
            for row in reversed(range(rows)):
                marks = "".join("." if (column, row) in missing else "#" for column in range(columns))
                say(f"    {row:>3} {marks}")
        for where in entry["unplaced"]:
            say(f"  judged but not placed (one of the tiles above): {where}")
        if entry["failed_rules"] or entry["other_failures"]:
            say("  failed: " + " ".join(entry["failed_rules"] + entry["other_failures"]))
            for place in entry["places"]:
                say("    " + " ".join(place))
        else:
            say("  judged markers: none")
        for problem in entry["problems"]:
            say("  PROBLEM: " + problem)


def main():
    parser = argparse.ArgumentParser(description="Merge the DRC windows judged by sign-off runs.")
    parser.add_argument("runs", nargs="+", help="run folders (build/drc/LEVEL-SEED)")
    parser.add_argument("--json", help="write the merged lists to this file")
    parser.add_argument("--cache", help="keep each window's place and hash in this file between calls")
    parser.add_argument("--complete", action="store_true", help="fail unless every window of every level was judged")
    args = parser.parse_args()

    cache = {}
    if args.cache and os.path.exists(args.cache):
        with open(args.cache) as handle:
            cache = json.load(handle)

    runs = []
    for folder in args.runs:
        say(f"reading {folder}")
        try:
            run = read_run(folder, cache)
        except RunError as error:
            say(f"ERROR: {error}")
            return 2
        if args.cache:
            with open(args.cache, "w") as handle:
                json.dump(cache, handle)
        tiles = Counter(tuple(window["tile"]) for window in run["windows"] if window["placed"])
        unplaced = sum(1 for window in run["windows"] if not window["placed"])
        say(f"  {run['level']} seed {run['seed']}: {len(run['windows'])} windows, drc {run['status']}, "
            f"{run['violations']} judged markers, {run['stock_markers']} stock markers, {unplaced} not placed")
        if tiles and max(tiles.values()) > 1:
            say(f"ERROR: {folder} holds two windows on one tile")
            return 2
        runs.append(run)

    summary = merge(runs)
    print_summary(summary)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"runs": runs, "levels": summary}, handle, indent=1)
        say(f"wrote {args.json}")

    if any(entry["problems"] for entry in summary.values()):
        return 1
    if any(entry["failed_rules"] or entry["other_failures"] for entry in summary.values()):
        return 1
    if args.complete and any(entry["covered"] < entry["total"] for entry in summary.values()):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
