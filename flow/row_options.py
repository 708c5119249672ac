#!/usr/bin/env python3
# Station wire estimate of the row slot's two cluster arrangements

import re
import sys

CLUSTER_WIDTH = 66.960
CLUSTER_Y = 56.900
HUB_X = 60.096
HUB_TOP = 45.360
SITES = (2.016, 76.992, 151.992, 226.968)

# An unturned cluster with its range at the west end of its south edge
# instead, from 2 um, moves every hub-side pin this far west
RANGE_SHIFT = 32.960


def edge_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text[text.index("\nPINS"):], re.S):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: row_options.py CLUSTER.def HUB.def")
    cluster = edge_pins(sys.argv[1])
    hub = edge_pins(sys.argv[2])
    links = sorted(name for name in cluster if name.startswith("hub_"))
    print(f"options: {len(links)} links a cluster, {len(hub)} hub pins read")
    if len(links) != 267:
        raise SystemExit(f"options: FAIL expected 267 hub-side pins, found {len(links)}")

    # Hub pins of each cluster, west to east, as the hub places them for the
    # mirrored arrangement; the unturned one takes the same slots in list order
    print("option                cluster  sum um   worst um  mean um")
    for option in ("all R0, east range", "all R0, west range", "2 and 3 MY"):
        total = 0.0
        for index, site in enumerate(SITES):
            mirrored = option == "2 and 3 MY" and index >= 2
            shift = -RANGE_SHIFT if option == "all R0, west range" else 0.0
            names = [f"cluster{index}_" + name[len("hub_"):] for name in links]
            missing = [name for name in names if name not in hub]
            if missing:
                raise SystemExit(f"options: FAIL hub pins missing, e.g. {missing[0]}")
            slots = sorted(hub[name][0] for name in names)
            order = sorted(links, key=lambda name: cluster[name][0], reverse=mirrored)
            lengths = []
            for name, slot in zip(order, slots):
                local = cluster[name][0]
                x = site + (CLUSTER_WIDTH - local if mirrored else local + shift)
                lengths.append(abs(x - (HUB_X + slot)) + CLUSTER_Y - HUB_TOP)
            total += sum(lengths)
            print(f"{option:20s}  {index:7d}  {sum(lengths):7.0f}  {max(lengths):8.1f}  {sum(lengths) / len(lengths):7.1f}")
        print(f"{option:20s}  all      {total:7.0f}")


if __name__ == "__main__":
    main()
