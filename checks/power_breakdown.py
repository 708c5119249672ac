#!/usr/bin/env python3
"""Power by class and by unit"""

import argparse
import collections
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_FIXED_MW = 4.71
TOLERANCE = 1e-3

CLASSES = [
    "SRAMs",
    "partitions",
    "clock-tree buffers",
    "clock gates",
    "register clock pins",
    "other register power",
    "logic",
    "port buffers",
    "hold cells",
    "spares",
]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Failure(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: unreadable row {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable number in {line.rstrip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: parts do not add up to total_w in {line.rstrip()!r}")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_clock_parts(path):
    parts = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "clock_internal_w"]:
            raise Failure(f"{path}: header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                parts[fields[0]] = float(fields[3])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unreadable row {line.rstrip()!r}")
    return parts


def expected_total(args, srams, partitions):
    """Table sum in mW that the figures given demand. Sign-off's table
    leaves out the fixed part of each SRAM, and at the top the partitions,
    whose power is its macro power."""
    if args.signoff_report:
        figures = json.load(open(args.signoff_report))["figures"]
        if partitions:
            return figures["power_mw"] - figures["macro_power_mw"], figures
        return figures["power_mw"] - SRAM_FIXED_MW * srams, figures
    text = open(args.flow_summary).read()
    found = re.search(r"^power: total ([0-9.eE+-]+) mW, macro ([0-9.eE+-]+) mW, logic ([0-9.eE+-]+) mW", text, re.M)
    if not found:
        raise Failure(f"{args.flow_summary}: no power line")
    total, macro, logic = (float(value) for value in found.groups())
    return total, {"power_mw": total, "macro_power_mw": macro}


def classify(name, cell, clock_part):
    """Class of one cell, and the part of its power that is register clock pins"""
    base = name.rsplit(".", 1)[-1]
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if cell.startswith("tse_"):
        return "partitions"
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(clkbuf|clkload|htree_)", base):
        return "clock-tree buffers"
    if re.match(r"^(port_buffer|input\d|output\d|scan_mode_buffer)", name):
        return "port buffers"
    if name.startswith("hold"):
        return "hold cells"
    if REGISTER.match(cell):
        return "registers" if clock_part is not None else "registers (unsplit)"
    return "logic"


def unit_of(name):
    """First hierarchy level of a cell's name, or None where it has none"""
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith(("u_", "g_bank")) and "[" in name:
        return name.split("[", 1)[0]
    return None


def read_netlist(path):
    """Instances of a flat netlist with the nets on their pins"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = pins
    return instances


def attribute_units(names, netlist):
    """Units of the cells without one, from the named cells they drive,
    then from those that drive them"""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, pins in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: unit_of(name) for name in names}

    def search(start, step):
        seen = {start}
        frontier = [start]
        for _ in range(12):
            found = collections.Counter()
            following = []
            for name in frontier:
                for other in step(name):
                    if other in seen:
                        continue
                    seen.add(other)
                    if units.get(other) or unit_of(other):
                        found[units.get(other) or unit_of(other)] += 1
                    else:
                        following.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
            if not frontier:
                break
        return None

    def forward(name):
        for pin, net in netlist.get(name, {}).items():
            if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                yield from loads.get(net, [])

    def backward(name):
        for pin, net in netlist.get(name, {}).items():
            if not (pin in OUTPUT_PINS or pin.startswith("rdata_out")) and net in drivers:
                yield drivers[net]

    attributed = {}
    for name in names:
        if units[name] is None and name in netlist:
            attributed[name] = search(name, forward) or search(name, backward)
    return attributed


def main():
    parser = argparse.ArgumentParser(description="Power by class and by unit")
    parser.add_argument("table", help="instance table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-report", help="sign-off's report.json of the same run")
    source.add_argument("--flow-summary", help="summary.txt of the flow's report")
    parser.add_argument("--registers", help="flow's registers.tsv, for each register's clock pin part")
    parser.add_argument("--netlist", help="the level's netlist, to give unnamed cells a unit")
    parser.add_argument("--nets", help="flow's nets.tsv, for the nets of highest switching power")
    parser.add_argument("--sram-pins", help="flow's sram_pins.tsv, for the SRAM enables' duty")
    parser.add_argument("--json", help="write the sums here")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        srams = sum(1 for row in rows if row[1].startswith("fakeregfile"))
        partitions = sum(1 for row in rows if row[1].startswith("tse_"))
        expected, figures = expected_total(args, srams, partitions)
        table_sum = sum(row[5] for row in rows) * 1e3
        print(f"breakdown: {len(rows)} rows of {args.table}, sum {table_sum:.4f} mW")
        if abs(table_sum - expected) > TOLERANCE * max(1.0, abs(expected)):
            raise Failure(f"the table sums to {table_sum:.4f} mW, the total given is {expected:.4f} mW")
        clock_parts = read_clock_parts(args.registers) if args.registers else None
        fixed = SRAM_FIXED_MW if args.signoff_report else 0.0

        # Sum by class
        classes = collections.defaultdict(float)
        counts = collections.Counter()
        missing_parts = 0
        for name, cell, internal, switching, leakage, total in rows:
            if total == 0.0 and cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            part = clock_parts.get(name) if clock_parts is not None else None
            kind = classify(name, cell, clock_parts)
            if kind == "registers":
                if part is None:
                    missing_parts += 1
                    part = 0.0
                part = min(part, internal)
                classes["register clock pins"] += part * 1e3
                classes["other register power"] += (total - part) * 1e3
                counts["register clock pins"] += 1
                counts["other register power"] += 1
            else:
                classes[kind] += total * 1e3
                counts[kind] += 1
        if missing_parts:
            raise Failure(f"{missing_parts} registers have no clock part in {args.registers}")
        classes["SRAMs"] += fixed * srams
        level_total = table_sum + fixed * srams
        if args.signoff_report and partitions:
            classes["partitions"] += figures["macro_power_mw"]
            level_total += figures["macro_power_mw"]

        print(f"breakdown: total {level_total:.4f} mW"
              + (f" ({srams} SRAMs at {fixed} mW fixed each added)" if fixed and srams else ""))
        print(f"{'class':<24}{'cells':>8}{'mW':>11}{'share':>8}")
        for kind in CLASSES + ["registers (unsplit)"]:
            if kind in classes or kind in CLASSES[:1]:
                print(f"{kind:<24}{counts[kind]:>8}{classes[kind]:>11.4f}{100 * classes[kind] / level_total:>7.1f}%")
        logic = level_total - classes["SRAMs"] - classes["partitions"]
        print(f"{'logic power (no macros)':<24}{'':>8}{logic:>11.4f}")

        # Sum by unit
        attributed = {}
        if args.netlist:
            attributed = attribute_units([row[0] for row in rows], read_netlist(args.netlist))
        units = collections.defaultdict(lambda: [0.0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            unit = unit_of(name)
            if unit:
                units[unit][0] += total * 1e3
            else:
                units[attributed.get(name) or "(none)"][1] += total * 1e3
        for name, cell, *_ in rows:
            if cell.startswith("fakeregfile"):
                units[unit_of(name) or "(none)"][0] += fixed
        print(f"{'unit':<20}{'named mW':>11}{'traced mW':>11}{'total mW':>11}")
        for unit, (named, traced) in sorted(units.items(), key=lambda item: -sum(item[1])):
            print(f"{unit:<20}{named:>11.4f}{traced:>11.4f}{named + traced:>11.4f}")

        # Nets of highest switching power
        top_nets = []
        if args.nets:
            with open(args.nets) as table:
                table.readline()
                for number, line in enumerate(table, start=2):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        top_nets.append((float(fields[2]), fields[0], fields[1], float(fields[4])))
                    except (IndexError, ValueError):
                        raise Failure(f"{args.nets}:{number}: unreadable row {line.rstrip()!r}")
            top_nets.sort(reverse=True)
            print(f"{'net':<56}{'driver':<40}{'uW':>9}{'toggles/ns':>12}")
            for power, net, driver, density in top_nets[:20]:
                print(f"{net:<56}{driver:<40}{power * 1e6:>9.2f}{density * 1e-9:>12.4f}")

        # SRAM enables
        duties = []
        if args.sram_pins:
            with open(args.sram_pins) as table:
                table.readline()
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    pin = fields[0].rsplit("/", 1)[-1]
                    if pin in ("ren_in", "wen_in"):
                        duties.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
            if not duties:
                raise Failure(f"{args.sram_pins}: no ren_in or wen_in pin")
            print(f"{'SRAM enable':<56}{'duty':>8}{'toggles/ns':>12}  origin")
            for pin, density, duty, origin in duties:
                print(f"{pin:<56}{duty:>8.4f}{density * 1e-9:>12.4f}  {origin}")

        if args.json:
            json.dump({"table": args.table, "total_mw": level_total, "table_sum_mw": table_sum,
                       "classes_mw": dict(classes), "units_mw": {unit: sum(parts) for unit, parts in units.items()},
                       "top_nets": [[net, driver, power] for power, net, driver, _ in top_nets[:20]],
                       "sram_enables": [[pin, duty, density] for pin, density, duty, _ in duties],
                       "figures": figures}, open(args.json, "w"), indent=1)
        print("breakdown: PASS")
    except (Failure, OSError, KeyError) as error:
        print(f"breakdown: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
