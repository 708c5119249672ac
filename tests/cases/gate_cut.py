#!/usr/bin/env python3
# Clock gate with its enable or output cut

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_chains import Netlist, CLOCK_GATE
from reset_netlist import plain

UNDRIVEN = "spoiled_gate_enable"


# Write the netlist again with one clock gate's ENA on a new net that nothing
# drives, or with its GCLK left open
def cut(netlist, gate, fault, path):
    victims = [name for master, name, _ in netlist.logic_instances()
               if CLOCK_GATE.match(master) and plain(name) == gate]
    if len(victims) != 1:
        print(f"spoiled: FAIL {len(victims)} clock gates named {gate} in {netlist.path}")
        return 1

    pin = "ENA" if fault == "enable" else "GCLK"
    replacement = f".ENA({UNDRIVEN})" if fault == "enable" else ".GCLK()"
    pattern = re.compile(rf"\.{pin}\([^)]*\)")
    inside = False
    done = False
    with open(path, "w") as out:
        for line in netlist.lines:
            fields = line.split()
            if len(fields) >= 2 and fields[1] == victims[0]:
                inside = True
                if fault == "enable":
                    out.write(f" wire {UNDRIVEN};\n")
            if inside and f".{pin}(" in line:
                line = pattern.sub(replacement, line)
                inside = False
                done = True
            out.write(line)
    if not done:
        print(f"spoiled: FAIL no {pin} pin found on {victims[0]}")
        return 1
    what = f"takes ENA from the undriven net {UNDRIVEN}" if fault == "enable" else "has its GCLK open"
    print(f"spoiled: {gate} {what} in {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("gate", help="instance name of the clock gate, such as u_queue.g_bank[0].u_sram.u_read_gate")
    parser.add_argument("fault", choices=("enable", "output"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"spoiled: reading {args.netlist}")
    return cut(Netlist(args.netlist), args.gate, args.fault, args.out)


if __name__ == "__main__":
    sys.exit(main())
