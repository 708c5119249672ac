"""DRC of the tiles that sign-off's draw never reached."""

import argparse
import collections
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# Each tile is cut out with the layout around it, so that the deck sees the
# taps within the latch-up rule's 30 um and no wire cut short near the tile
CONTEXT_UM = 31.0


def fail(message):
    print(f"drc stand-in: FAIL {message}")
    sys.exit(1)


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
                    rules[category.name()] += category.num_items()
    if reports == 0:
        fail(f"no window report in {' '.join(run_folders)}")
    print(f"drc stand-in: {reports} judged windows of sign-off break {len(rules)} rules")
    return rules


def tile_box(layout, grid, tile):
    box = layout.top_cell().dbbox()
    columns, rows = grid
    column, row = tile
    width = box.width() / columns
    height = box.height() / rows
    x0 = box.left + column * width
    y0 = box.bottom + row * height
    return db.DBox(x0, y0, x0 + width, y0 + height)


# Bounding box of a marker, whatever its kind
def marker_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--grid", required=True, help="columns x rows, as 12x6")
    parser.add_argument("--tile", action="append", required=True, help="column,row")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off drc run folders of the level")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spoil", action="store_true", help="draw a 10 nm M4 wire in each tile, which must fail")
    args = parser.parse_args()

    grid = [int(value) for value in args.grid.split("x")]
    known = stock_rules(args.runs)
    os.makedirs(args.out, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"drc stand-in: {args.gds}, top cell {top.name}, die {top.dbbox()}")

    failures = 0
    for text in args.tile:
        tile = [int(value) for value in text.split(",")]
        inside = tile_box(layout, grid, tile)
        box = inside.enlarged(CONTEXT_UM, CONTEXT_UM) & layout.top_cell().dbbox()
        name = f"tile_{tile[0]}_{tile[1]}"

        # Cut the tile with its halo out of the flattened layout
        clip_index = layout.clip(top.cell_index(), box)
        clip = layout.cell(clip_index)
        clip.flatten(True)
        clip.name = top.name
        if args.spoil:
            centre = inside.center()
            clip.shapes(layout.layer(40, 0)).insert(db.DBox(centre.x - 0.5, centre.y, centre.x + 0.5, centre.y + 0.01))
        clip_gds = os.path.abspath(os.path.join(args.out, f"{name}.gds"))
        options = db.SaveLayoutOptions()
        options.select_cell(clip_index)
        layout.write(clip_gds, options)
        shapes = sum(clip.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"drc stand-in: {name} at {inside}, cut with its context {box}, {shapes} shapes")
        layout.delete_cell(clip_index)

        # Run the deck and read its report
        report = os.path.abspath(os.path.join(args.out, f"{name}.lyrdb"))
        log = os.path.join(args.out, f"{name}.log")
        with open(log, "w") as output:
            status = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clip_gds}",
                                     "-rd", f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(report):
            fail(f"{name}: the deck stopped with status {status}, see {log}")
        database = rdb.ReportDatabase("")
        database.load(report)
        # Markers wholly outside the tile belong to the neighbouring tiles,
        # and the cut itself leaves slivers at the edge of the context
        found = collections.Counter()
        outside = 0
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                boxes = [marker_box(value) for value in item.each_value()]
                if any(marker is None for marker in boxes) or not boxes:
                    fail(f"{name}: a marker of {category.name()} has no shape that can be read")
                if any(marker.overlaps(inside) or inside.contains(marker.center()) for marker in boxes):
                    found[category.name()] += 1
                else:
                    outside += 1
        print(f"drc stand-in: {name}: {outside} markers lie outside the tile and are left out")
        new = sorted(rule for rule in found if rule not in known)
        print(f"drc stand-in: {name}: {sum(found.values())} markers in {len(found)} rules")
        for rule in new:
            print(f"drc stand-in: FAIL {name}: {found[rule]} markers of {rule.strip() or repr(rule)}, "
                  "a rule that no judged window breaks")
            failures += 1

    if failures:
        fail(f"{failures} rules broken beyond those of the judged windows")
    print(f"drc stand-in: PASS, {len(args.tile)} tiles break only rules that sign-off's judged windows break too")


if __name__ == "__main__":
    main()
