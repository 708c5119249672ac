"""DEF net splice and comparison."""

import re
import sys

USAGE = """usage: splice_def.py splice BASE ROUTED NETS OUT
       splice_def.py compare START FINAL NETS"""


def read_def(path):
    """Split a DEF into the text ahead of NETS, the net entries and the rest."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        sys.exit(f"splice_def: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in entries:
                sys.exit(f"splice_def: {path} lists net {current} twice")
            entries[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"splice_def: {path} has text ahead of its first net: {line}")
        else:
            entries[current].append(line)
    for name, text in entries.items():
        if not text[-1].rstrip().endswith(";"):
            sys.exit(f"splice_def: {path} entry of {name} does not end with ';'")
    return lines[:start], entries, order, lines[end:]


def connections(entry):
    """Pins and attributes of a net entry, without its wiring."""
    text = " ".join(entry)
    for keyword in (" + ROUTED ", " + FIXED ", " + COVER ", " + NOSHIELD "):
        text = text.split(keyword)[0]
    return " ".join(text.rstrip(" ;").split())


def is_routed(entry):
    return any(keyword in " ".join(entry) for keyword in (" + ROUTED ", " + FIXED "))


def read_names(path):
    with open(path) as handle:
        names = sorted(set(handle.read().split()))
    if not names:
        sys.exit(f"splice_def: {path} names no net")
    return names


def splice(base_path, routed_path, names_path, out_path):
    head, entries, order, tail = read_def(base_path)
    _, routed, _, _ = read_def(routed_path)
    names = read_names(names_path)
    for name in names:
        if name not in entries:
            sys.exit(f"splice_def: {base_path} has no net {name}")
        if name not in routed:
            sys.exit(f"splice_def: {routed_path} has no net {name}")
        if connections(entries[name]) != connections(routed[name]):
            sys.exit(f"splice_def: net {name} has other pins in {routed_path}:\n"
                     f"  {connections(entries[name])}\n  {connections(routed[name])}")
        if not is_routed(routed[name]):
            sys.exit(f"splice_def: net {name} is not routed in {routed_path}")
        entries[name] = routed[name]
    with open(out_path, "w") as out:
        out.write("\n".join(head))
        out.write(f"\nNETS {len(order)} ;\n")
        for name in order:
            out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(tail))
    print(f"splice_def: {len(names)} nets of {routed_path} spliced into {out_path}")


def compare(start_path, final_path, names_path):
    start_head, start_entries, _, start_tail = read_def(start_path)
    final_head, final_entries, _, final_tail = read_def(final_path)
    names = set(read_names(names_path))
    faults = []

    # Compare everything outside the nets, line by line
    for part, before, after in (("head", start_head, final_head), ("tail", start_tail, final_tail)):
        if before != after:
            differing = [i for i, (a, b) in enumerate(zip(before, after)) if a != b]
            where = differing[0] if differing else min(len(before), len(after))
            line = after[where] if where < len(after) else "(end)"
            faults.append(f"the {part} differs from line {where + 1} on: {line.strip()[:120]}")

    # Compare every net outside the list
    changed = []
    kept = 0
    for name, entry in start_entries.items():
        if name not in final_entries:
            faults.append(f"net {name} is gone")
        elif final_entries[name] == entry:
            kept += 1
        else:
            if name in names:
                changed.append(name)
            else:
                faults.append(f"net {name} changed but is not listed")
    added = [name for name in final_entries if name not in start_entries]
    for name in added:
        if name not in names:
            faults.append(f"net {name} is new but is not listed")
    for name in sorted(names):
        if name not in final_entries:
            faults.append(f"listed net {name} is missing")
        elif not is_routed(final_entries[name]):
            faults.append(f"listed net {name} is not routed")

    print(f"splice_def: {len(start_entries)} nets in {start_path}, {len(final_entries)} in {final_path}")
    print(f"splice_def: {len(changed)} listed nets changed, {len(added)} added, {kept} kept exactly")
    for fault in faults[:20]:
        print(f"splice_def: {fault}")
    if faults:
        sys.exit(f"splice_def: FAIL, {len(faults)} differences outside the listed nets")
    print("splice_def: PASS, only the listed nets differ")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit(USAGE)
