#!/usr/bin/env python3
# Spoiled scan chain of a routed netlist

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_chains import Netlist, SCAN_FLOP, build_loads, instance_pins, next_stage


# Follow one chain from its scan input, flop by flop, within this netlist
def chain_order(netlist, chain):
    loads = build_loads(netlist)
    pins_of = instance_pins(netlist)
    scan_outs = {f"scan_out[{chain}]"}
    order = []
    net = f"scan_in[{chain}]"
    while True:
        reached = next_stage(net, loads, pins_of, scan_outs)
        if len(reached) != 1 or reached[0][0] == "port":
            break
        order.append(reached[0][1])
        net = pins_of[reached[0][1]][1]["QN"]
    return order, pins_of


# Write the netlist again with the victim's SI pin cut or fed from another flop
def mutate(netlist, kind, chain, position, path):
    order, pins_of = chain_order(netlist, chain)
    if position >= len(order):
        print(f"mutant: FAIL chain {chain} has only {len(order)} flops of its own")
        return 1
    victim = order[position]
    if kind == "cut":
        source = None
        print(f"mutant: chain {chain} cut at the scan input of {victim} (flop {position})")
    else:
        source = pins_of[order[position - 3]][1]["QN"]
        print(f"mutant: chain {chain} flop {position} ({victim}) takes its scan input from flop {position - 3}")

    pattern = re.compile(r"(\.SI\()([^)]*)(\))")
    inside = False
    with open(path, "w") as out:
        for line in netlist.lines:
            fields = line.split()
            if len(fields) >= 2 and fields[1] == victim and SCAN_FLOP.match(fields[0]):
                inside = True
            if inside and ".SI(" in line:
                line = pattern.sub(lambda match: match.group(1) + (source or "") + match.group(3), line)
                inside = False
            out.write(line)
    print(f"mutant: wrote {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("kind", choices=["cut", "skip"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"mutant: reading {args.netlist}")
    return mutate(Netlist(args.netlist), args.kind, args.chain, args.position, args.out)


if __name__ == "__main__":
    sys.exit(main())
