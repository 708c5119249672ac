#!/usr/bin/env python3
# Control flop with its reset cut

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_chains import Netlist, PLAIN_FLOP, SCAN_FLOP
from reset_netlist import FLOP_SUFFIX, plain


# Write the netlist again with one flop's D input tied to an unknown, as if
# its reset logic had been cut
def cut(netlist, register, path):
    victims = [name for master, name, _ in netlist.logic_instances()
               if (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master))
               and FLOP_SUFFIX.sub("", name.lstrip("\\")) == register]
    if len(victims) != 1:
        print(f"spoiled: FAIL {len(victims)} flops named {register} in {netlist.path}")
        return 1

    pattern = re.compile(r"\.D\([^)]*\)")
    inside = False
    done = False
    with open(path, "w") as out:
        for line in netlist.lines:
            fields = line.split()
            if len(fields) >= 2 and fields[1] == victims[0]:
                inside = True
            if inside and ".D(" in line:
                line = pattern.sub(".D(1'bx)", line)
                inside = False
                done = True
            out.write(line)
    if not done:
        print(f"spoiled: FAIL no D pin found on {victims[0]}")
        return 1
    print(f"spoiled: {plain(victims[0])} takes D from 1'bx in {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("flop", help="RTL name and bit of the flop, such as u_egress.count_q[0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"spoiled: reading {args.netlist}")
    return cut(Netlist(args.netlist), args.flop, args.out)


if __name__ == "__main__":
    sys.exit(main())
