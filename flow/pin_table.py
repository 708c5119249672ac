# Pin table of a routed level

import csv
import re
import sys

EDGES = ("north", "east", "south", "west")

# Place a shape's corner (x, y) by the pin's orientation, as LEF and DEF define them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as source:
        in_pins = False
        statement = ""
        for line in source:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"\s*PINS \d+", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(statement.strip())
                statement = ""
    if units is None or die is None or not pins:
        raise SystemExit(f"pins: {path} lacks UNITS, DIEAREA or PINS")
    return units, die, pins


def parse_pin(statement):
    name = re.match(r"- (\S+)", statement).group(1)
    use = re.search(r"\+ USE (\w+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    shape = re.search(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not (direction and shape and place):
        raise SystemExit(f"pins: cannot read the pin statement of {name}")
    layer = shape.group(1)
    x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
    origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin_x + x for x, _ in corners]
    ys = [origin_y + y for _, y in corners]
    return {
        "name": name,
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1).lower(),
        "layer": layer,
        "box": (min(xs), min(ys), max(xs), max(ys)),
    }


def edge_of(box, die):
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    touched = []
    if y2 == die_y2:
        touched.append("north")
    if x2 == die_x2:
        touched.append("east")
    if y1 == die_y1:
        touched.append("south")
    if x1 == die_x1:
        touched.append("west")
    return touched


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_table.py ROUTED.def PINS.csv")
    def_path, csv_path = sys.argv[1:]
    units, die, statements = read_def(def_path)

    # Sort the signal pins onto their edges, leaving out the supply pins
    rows = {edge: [] for edge in EDGES}
    supplies = 0
    for statement in statements:
        pin = parse_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        touched = edge_of(pin["box"], die)
        if len(touched) != 1:
            raise SystemExit(f"pins: {pin['name']} touches {len(touched)} edges of the die, not one")
        x1, y1, x2, y2 = pin["box"]
        pin["x"] = (x1 + x2) / 2 / units
        pin["y"] = (y1 + y2) / 2 / units
        rows[touched[0]].append(pin)

    # Order the north and south edges west to east, the others south to north
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        rows[edge].sort(key=lambda pin: (pin[along], pin["name"]))

    with open(csv_path, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for edge in EDGES:
            for pin in rows[edge]:
                writer.writerow([pin["name"], pin["direction"], edge, pin["layer"],
                                 f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    total = sum(len(pins) for pins in rows.values())
    print(f"pins: wrote {total} signal pins to {csv_path} ({counts}), {supplies} supply pins left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
