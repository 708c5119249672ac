#!/usr/bin/env python3
# Scan chains of a routed netlist

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(),;.=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = ""
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.lines = []
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        self.lines = text.splitlines(keepends=True)
        body = re.sub(r"//[^\n]*", "", text)
        statements = body.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                self.module = tokens[1]
            elif head in ("input", "output"):
                width = 1
                names = tokens[1:]
                if names and names[0].startswith("["):
                    high, low = map(int, names[0][1:-1].split(":"))
                    width = abs(high - low) + 1
                    names = names[1:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (head, width)
            elif head == "assign":
                self.aliases[tokens[1]] = tokens[3]
            elif head in ("wire", "endmodule"):
                continue
            elif len(tokens) >= 3 and tokens[2] == "(":
                pins = {}
                index = 3
                while index < len(tokens):
                    if tokens[index] == "." and index + 3 < len(tokens):
                        pin = tokens[index + 1]
                        net = tokens[index + 3] if tokens[index + 3] != ")" else None
                        pins[pin] = net
                        index += 4
                    else:
                        index += 1
                self.instances.append((head, tokens[1], pins))

    def logic_instances(self):
        return [inst for inst in self.instances if not PHYSICAL_ONLY.match(inst[0])]


def output_pin(master):
    if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
        return "QN"
    return "Y"


def build_loads(netlist):
    loads = {}
    for master, name, pins in netlist.logic_instances():
        out = output_pin(master)
        for pin, net in pins.items():
            if net is not None and pin != out:
                loads.setdefault(net, []).append((master, name, pin))
    for port, net in netlist.aliases.items():
        loads.setdefault(net, []).append(("port", port, ""))
    return loads


def instance_pins(netlist):
    return {name: (master, pins) for master, name, pins in netlist.logic_instances()}


# Walk forward through buffers and inverters to the next scan input or port
def next_stage(net, loads, pins_of, ports_wanted):
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports_wanted:
            reached.append(("port", current, inverted))
        for master, name, pin in loads.get(current, []):
            if master == "port":
                if name in ports_wanted:
                    reached.append(("port", name, inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inverted))
            elif PASS_THROUGH.match(master) and pin == "A":
                step = 1 if master.startswith(("INV", "CKINV")) else 0
                frontier.append((pins_of[name][1]["Y"], inverted ^ step))
    return reached


def trace(netlist):
    loads = build_loads(netlist)
    pins_of = instance_pins(netlist)
    chains = netlist.ports.get("scan_in", ("input", 0))[1]
    scan_outs = {f"scan_out[{index}]" for index in range(chains)}
    scan_flops = {name for master, name, pins in netlist.logic_instances() if SCAN_FLOP.match(master)}
    on_chain = {}
    results = []
    errors = []

    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        while True:
            reached = next_stage(net, loads, pins_of, scan_outs)
            if len(reached) != 1:
                where = f"after {length} flops" if length else "at its scan input"
                names = ", ".join(item[1] for item in reached[:4]) or "nothing"
                errors.append(f"chain {chain}: {len(reached)} scan inputs reached {where} ({names})")
                break
            kind, name, inverted = reached[0]
            inversion ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends on {name}")
                results.append((chain, length, inversion))
                break
            if name in on_chain:
                errors.append(f"chain {chain}: flop {name} already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            length += 1
            inversion ^= 1
            net = pins_of[name][1].get("QN")

    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain and not errors:
        errors.append(f"{len(off_chain)} scan flops on no chain ({', '.join(off_chain[:4])})")
    return results, errors, len(scan_flops)


# Write the copy for simulation, without physical-only cells and with every
# cell on its RVT twin, the only threshold the kit has models for
def write_simulation_netlist(netlist, path):
    vt = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
    with open(path, "w") as out:
        for line in netlist.lines:
            if PHYSICAL_ONLY.match(line.strip()):
                continue
            out.write(vt.sub(r"\1_ASAP7_75t_R", line))


# Write the harness include, with the expected chains and the instance, every
# other input tied low
def write_harness(netlist, results, path):
    lengths = ", ".join(str(length) for _, length, _ in results)
    inversions = ", ".join(f"1'b{inversion}" for _, _, inversion in results)
    scan_ports = {"clk", "scan_en", "scan_mode", "scan_in", "scan_out"}
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in scan_ports:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(results)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n\n")
        out.write(f"`define SCAN_DUT \\\n  {netlist.module} dut ( \\\n")
        out.write(", \\\n".join(connections))
        out.write(" \\\n  );\n")


# Write a spoiled netlist, with one chain cut or shortened
def mutate(netlist, kind, chain, position, path):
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
            stripped = line.split()
            if len(stripped) >= 2 and stripped[1] == victim and SCAN_FLOP.match(stripped[0]):
                inside = True
            if inside and ".SI(" in line:
                line = pattern.sub(lambda match: match.group(1) + (source or "") + match.group(3), line)
                inside = False
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--simulation-netlist")
    parser.add_argument("--harness")
    parser.add_argument("--expect", help="take the expected chains from this harness include, not the netlist")
    parser.add_argument("--mutate", choices=["cut", "skip"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--mutant")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}")
    netlist = Netlist(args.netlist)

    if args.mutate:
        mutate(netlist, args.mutate, args.chain, args.position, args.mutant)
        return 0

    results, errors, flops = trace(netlist)
    for chain, length, inversion in results:
        polarity = "inverted" if inversion else "true"
        print(f"scan: chain {chain}: {length} flops, output {polarity}")
    print(f"scan: {flops} scan flops, {sum(length for _, length, _ in results)} on chains")
    plain = sum(1 for master, _, _ in netlist.logic_instances() if PLAIN_FLOP.match(master))
    if plain:
        print(f"scan: {plain} flops without scan")
    if args.simulation_netlist:
        write_simulation_netlist(netlist, args.simulation_netlist)
    if errors:
        for error in errors:
            print(f"scan: FAIL {error}")
        if not args.expect:
            return 1
        print(f"scan: tracing failed, expected chains taken from {args.expect}")
    if args.harness:
        if args.expect:
            with open(args.expect) as source, open(args.harness, "w") as out:
                out.write(source.read())
        else:
            write_harness(netlist, results, args.harness)
    return 0


if __name__ == "__main__":
    sys.exit(main())
