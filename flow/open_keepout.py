# Keep-out opened in a level's abstract

import re
import sys


def keepouts(def_path):
    """Areas that the routed DEF blocks on a routing layer, in um."""
    units = None
    areas = set()
    with open(def_path) as source:
        in_blockages = False
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*BLOCKAGES \d+", line):
                in_blockages = True
                continue
            if in_blockages and re.match(r"\s*END BLOCKAGES", line):
                break
            match = re.match(r"\s*- LAYER \S+ .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if in_blockages and match:
                areas.add(tuple(int(value) / units for value in match.groups()))
    return sorted(areas)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: open_keepout.py ROUTED.def ABSTRACT.lef")
    def_path, lef_path = sys.argv[1:]
    areas = keepouts(def_path)
    if not areas:
        print(f"keepout: {def_path} blocks no area, {lef_path} left as written")
        return 0
    if len(areas) != 1:
        raise SystemExit(f"keepout: FAIL {len(areas)} blocked areas, expected one")
    x1, y1, x2, y2 = areas[0]

    with open(lef_path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # Replace each obstruction that covers the whole block by four around
    # the keep-out. The router wrote nothing there, and the area is the
    # chip's to use.
    whole = re.compile(r"^(\s*)RECT\s+0 0 (\S+) (\S+) ;$", re.M)
    opened = 0

    def split(match):
        nonlocal opened
        if abs(float(match.group(2)) - width) > 5e-4 or abs(float(match.group(3)) - height) > 5e-4:
            return match.group(0)
        opened += 1
        indent = match.group(1)
        pieces = [(0, 0, width, y1), (0, y2, width, height), (0, y1, x1, y2), (x2, y1, width, y2)]
        return "\n".join(f"{indent}RECT  {a:g} {b:g} {c:g} {d:g} ;" for a, b, c, d in pieces)

    obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$", text, re.M | re.S)
    if obstruction is None:
        raise SystemExit(f"keepout: FAIL {lef_path} has no obstruction")
    body = whole.sub(split, obstruction.group(0))
    if opened == 0:
        raise SystemExit(f"keepout: FAIL no obstruction of {lef_path} covers the whole block")
    text = text[:obstruction.start()] + body + text[obstruction.end():]
    with open(lef_path, "w") as target:
        target.write(text)
    print(f"keepout: opened x {x1:g} to {x2:g}, y {y1:g} to {y2:g} um on {opened} layers of {lef_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
