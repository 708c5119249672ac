# Read-back check of a level's GDS

import re
import sys

import klayout.db as db


def read_outline(def_path):
    """The die and the areas blocked on routing layers, in um."""
    units = None
    die = None
    blocked = set()
    in_blockages = False
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                die = [int(value) / units for value in match.groups()]
            if re.match(r"\s*BLOCKAGES \d+", line):
                in_blockages = True
            elif in_blockages and re.match(r"\s*END BLOCKAGES", line):
                break
            match = re.match(r"\s*- LAYER \S+ .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if in_blockages and match:
                blocked.add(tuple(int(value) / units for value in match.groups()))
    if die is None:
        raise SystemExit(f"gds: no DIEAREA in {def_path}")
    return die, sorted(blocked)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_gds.py DESIGN LEVEL.gds ROUTED.def")
    design, gds_path, def_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_path)
    findings = []

    # Expect exactly one top cell, named after the level
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        findings.append(f"top cells are {tops}, not [{design}]")
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"gds: FAIL {gds_path} holds no cell {design}")

    # Hold its extent to the routed die
    box = top.dbbox()
    die, blocked = read_outline(def_path)
    extent = [box.left, box.bottom, box.right, box.top]
    print(f"gds: {design} spans {extent[0]:.3f} {extent[1]:.3f} to {extent[2]:.3f} {extent[3]:.3f} um, "
          f"{layout.cells()} cells, dbu {layout.dbu} um")
    if any(abs(have - want) > 0.001 for have, want in zip(extent, die)):
        findings.append(f"extent {extent} differs from the routed die {die}")

    # Expect no shape on any layer inside a blocked area. Shapes that are
    # exactly the die or the blocked area are outline markers of the DEF
    # (die area, placement blockage), not layout, and are passed by.
    outline = db.DBox(*die)
    for x1, y1, x2, y2 in blocked:
        area = db.DBox(x1, y1, x2, y2)
        shapes = 0
        markers = 0
        for layer in layout.layer_indexes():
            found = top.begin_shapes_rec_overlapping(layer, area)
            while not found.at_end():
                extent = found.shape().dbbox().transformed(found.dtrans())
                if extent == area or extent == outline:
                    markers += 1
                else:
                    shapes += 1
                found.next()
        print(f"gds: {shapes} shapes in the keep-out x {x1:g} to {x2:g}, y {y1:g} to {y2:g} um "
              f"({markers} outline markers passed by)")
        if shapes:
            findings.append(f"{shapes} shapes lie in the keep-out")

    # Name the cells that have no layout of their own
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty())
    for name in empty:
        print(f"gds: {name} has no layout")

    for finding in findings:
        print(f"gds: FAIL {finding}")
    if findings:
        return 1
    print(f"gds: PASS {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
