#!/usr/bin/env python3
# Scan chains of a routed netlist

import argparse
import re
import sys
from collections import namedtuple

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
SPARE = re.compile(r"^spare_")
TIE_LOW = re.compile(r"^TIELO")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(),;.={}]")

Chain = namedtuple("Chain", "chain length inversion clock passes")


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
                self.instances.append((head, tokens[1], connections(tokens[3:])))

    def logic_instances(self):
        return [inst for inst in self.instances if not PHYSICAL_ONLY.match(inst[0])]


# Map an instance's pins to nets, a concatenation bit by bit from its
# most significant end
def connections(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "." or index + 3 >= len(tokens):
            index += 1
            continue
        pin = tokens[index + 1]
        index += 3
        if tokens[index] == "{":
            bits = []
            index += 1
            while index < len(tokens) and tokens[index] != "}":
                if tokens[index] != ",":
                    bits.append(tokens[index])
                index += 1
            for position, net in enumerate(reversed(bits)):
                pins[f"{pin}[{position}]"] = net
        else:
            pins[pin] = tokens[index] if tokens[index] != ")" else None
        index += 1
    return pins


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


def is_spare_flop(master, name):
    return bool(SPARE.match(name.lstrip("\\")) and (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)))


# Judge the spare flops: clock and D tied low, and nothing on any output.
# Return each spare flop's name with its faults, none for a good one.
def spare_flops(netlist):
    spares = [(master, name, pins) for master, name, pins in netlist.logic_instances() if is_spare_flop(master, name)]
    if not spares:
        return []
    tied = {pins.get("L") for master, _, pins in netlist.logic_instances() if TIE_LOW.match(master)}
    users = {}
    for master, name, pins in netlist.logic_instances():
        for pin, net in pins.items():
            if net is not None:
                users.setdefault(net, []).append(f"{name} {pin}")
    for port, net in netlist.aliases.items():
        users.setdefault(net, []).append(f"port {port}")
    results = []
    for master, name, pins in spares:
        faults = [f"{pin} not tied low" for pin in ("CLK", "D") if pins.get(pin) is None or pins.get(pin) not in tied]
        for pin in ("Q", "QN"):
            net = pins.get(pin)
            if net is None:
                continue
            loads = [user for user in users.get(net, []) if user != f"{name} {pin}"]
            if net in netlist.ports:
                loads.append(f"port {net}")
            if loads:
                faults.append(f"{pin} drives {len(loads)} loads ({', '.join(loads[:4])})")
        results.append((name, faults))
    return results


# Print each spare flop and return the faults as findings
def report_spares(spares, scope=""):
    errors = []
    for name, faults in spares:
        if faults:
            errors.append(f"{scope}spare flop {name} {'; '.join(faults)}")
        else:
            print(f"scan: {scope}spare flop {name} on no chain, its clock and D tied low and its output open")
    return errors


# Map each clock net to the buffer, inverter or clock gate driving it
def clock_drivers(netlist):
    drivers = {}
    for master, name, pins in netlist.logic_instances():
        if PASS_THROUGH.match(master) and pins.get("Y"):
            drivers[pins["Y"]] = (master, pins.get("A"))
        elif CLOCK_GATE.match(master) and pins.get("GCLK"):
            drivers[pins["GCLK"]] = (master, pins.get("CLK"))
    return drivers


# Walk back from a clock pin through buffers, inverters and clock gates to
# the input port that drives it
def clock_root(net, drivers, netlist):
    inverted = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if netlist.ports.get(net, ("",))[0] == "input":
            return f"{net} inverted" if inverted else net
        if net not in drivers:
            return None
        master, net = drivers[net]
        if master.startswith(("INV", "CKINV")):
            inverted ^= 1
    return None


# Walk forward through buffers and inverters to the next scan input or port.
# A scan input of a partition counts as one stage, which the partition's own
# chain then carries to its scan output.
def next_stage(net, loads, pins_of, ports_wanted, blocks=None):
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports_wanted:
            reached.append(("port", current, inverted, None))
        for master, name, pin in loads.get(current, []):
            if master == "port":
                if name in ports_wanted:
                    reached.append(("port", name, inverted, None))
            elif SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inverted, None))
            elif blocks and master in blocks and pin.startswith("scan_in["):
                reached.append(("block", name, inverted, int(pin[8:-1])))
            elif PASS_THROUGH.match(master) and pin == "A":
                step = 1 if master.startswith(("INV", "CKINV")) else 0
                frontier.append((pins_of[name][1]["Y"], inverted ^ step))
    return reached


def trace(netlist, blocks=None):
    blocks = blocks or {}
    loads = build_loads(netlist)
    pins_of = instance_pins(netlist)
    drivers = clock_drivers(netlist)
    chains = netlist.ports.get("scan_in", ("input", 0))[1]
    scan_outs = {f"scan_out[{index}]" for index in range(chains)}
    scan_flops = {name for master, name, pins in netlist.logic_instances()
                  if SCAN_FLOP.match(master) and not is_spare_flop(master, name)}
    spares = {name for master, name, pins in netlist.logic_instances() if is_spare_flop(master, name)}
    block_chains = {f"{name} chain {index}" for master, name, pins in netlist.logic_instances()
                    if master in blocks for index in range(blocks[master]["count"])}
    on_chain = {}
    results = []
    errors = []

    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        clocks = set()
        passes = []
        while True:
            reached = next_stage(net, loads, pins_of, scan_outs, blocks)
            if len(reached) != 1:
                where = f"after {length} flops" if length else "at its scan input"
                names = ", ".join(item[1] for item in reached[:4]) or "nothing"
                errors.append(f"chain {chain}: {len(reached)} scan inputs reached {where} ({names})")
                break
            kind, name, inverted, inner = reached[0]
            inversion ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends on {name}")
                elif len(clocks) != 1 or any(clock is None or clock.endswith(" inverted") for clock in clocks):
                    found = ", ".join(sorted(clock or "no port" for clock in clocks)) or "none"
                    errors.append(f"chain {chain}: flops on clocks {found}, not on one rising edge")
                else:
                    results.append(Chain(chain, length, inversion, clocks.pop(), passes))
                break
            key = name if kind == "flop" else f"{name} chain {inner}"
            if key in spares:
                errors.append(f"chain {chain}: spare flop {key} on the chain")
                break
            if key in on_chain:
                errors.append(f"chain {chain}: {key} already on chain {on_chain[key]}")
                break
            on_chain[key] = chain
            pins = pins_of[name][1]
            if kind == "flop":
                length += 1
                inversion ^= 1
                clocks.add(clock_root(pins.get("CLK"), drivers, netlist))
                net = pins.get("QN")
                continue
            block = blocks[pins_of[name][0]]["chains"].get(inner)
            if block is None:
                errors.append(f"chain {chain}: {key} did not trace")
                break
            length += block.length
            inversion ^= block.inversion
            clocks.add(clock_root(pins.get(block.clock), drivers, netlist))
            passes.append(key)
            net = pins.get(f"scan_out[{inner}]")

    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain and not errors:
        errors.append(f"{len(off_chain)} scan flops on no chain ({', '.join(off_chain[:4])})")
    unused = sorted(block_chains - set(on_chain))
    if unused and not errors:
        errors.append(f"{len(unused)} partition chains on no chain ({', '.join(unused[:4])})")
    own = len(scan_flops & set(on_chain))
    return results, errors, len(scan_flops), own


# Trace a partition's own chains, for the chains of the level above
def trace_block(path):
    print(f"scan: reading partition {path}")
    netlist = Netlist(path)
    results, errors, _, _ = trace(netlist)
    for result in results:
        print(f"scan: {netlist.module} chain {result.chain}: {result.length} flops, "
              f"output {'inverted' if result.inversion else 'true'}, clock {result.clock}")
    errors = [f"{netlist.module} {error}" for error in errors]
    block = {"count": netlist.ports.get("scan_in", ("input", 0))[1],
             "chains": {result.chain: result for result in results},
             "spares": spare_flops(netlist)}
    errors += report_spares(block["spares"], f"{netlist.module} ")
    return netlist, block, errors


def reference(name):
    return f"{name} " if name.startswith("\\") else name


# Write the copy for simulation, without physical-only cells and with every
# cell on its RVT twin, the only threshold the kit has models for
def write_simulation_netlist(netlists, path):
    vt = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
    with open(path, "w") as out:
        for netlist in netlists:
            for line in netlist.lines:
                if PHYSICAL_ONLY.match(line.strip()):
                    continue
                out.write(vt.sub(r"\1_ASAP7_75t_R", line))


# Write the harness include, with the expected chains, their clocks and the
# instance, every other input tied low
def write_harness(netlist, results, path, spares=()):
    clocks = []
    for result in results:
        if result.clock not in clocks:
            clocks.append(result.clock)
    lengths = ", ".join(str(result.length) for result in results)
    inversions = ", ".join(f"1'b{result.inversion}" for result in results)
    clock_of = ", ".join(str(clocks.index(result.clock)) for result in results)
    names = ", ".join(f'"{clock}"' for clock in clocks)
    scan_ports = {"scan_en", "scan_mode", "scan_in", "scan_out"}
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in clocks:
            connections.append(f"    .{port}(clock[{clocks.index(port)}])")
        elif port in scan_ports:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(results)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
        out.write(f"localparam int CLOCKS = {len(clocks)};\n")
        out.write(f"localparam string CLOCK_NAME [CLOCKS] = '{{{names}}};\n")
        out.write(f"localparam int CLOCK [CHAINS] = '{{{clock_of}}};\n\n")
        out.write(f"`define SCAN_DUT \\\n  {netlist.module} dut ( \\\n")
        out.write(", \\\n".join(connections))
        out.write(" \\\n  );\n")
        if spares:
            names = ", ".join(f'"{spare.replace(chr(92), "").replace(" ", "")}"' for spare in spares)
            pins = ", ".join(f"dut.{spare}.CLK" for spare in reversed(spares))
            out.write(f"\n`define SCAN_SPARES {len(spares)}\n")
            out.write(f"`define SCAN_SPARE_NAMES '{{{names}}}\n")
            out.write(f"`define SCAN_SPARE_CLOCKS {{{pins}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a partition instantiated in this one, traced through")
    parser.add_argument("--simulation-netlist")
    parser.add_argument("--harness")
    parser.add_argument("--expect", help="take the expected chains from this harness include, not the netlist")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}")
    netlist = Netlist(args.netlist)

    # Trace the partitions first, then the chains through them
    blocks = {}
    block_netlists = []
    errors = []
    for path in args.block:
        block_netlist, block, block_errors = trace_block(path)
        blocks[block_netlist.module] = block
        block_netlists.append(block_netlist)
        errors += block_errors

    results, top_errors, flops, own = trace(netlist, blocks)
    errors += top_errors
    spares = spare_flops(netlist)
    errors += report_spares(spares)
    for result in results:
        polarity = "inverted" if result.inversion else "true"
        through = f", through {', '.join(result.passes)}" if result.passes else ""
        print(f"scan: chain {result.chain}: {result.length} flops, output {polarity}, clock {result.clock}{through}")
    print(f"scan: {flops} scan flops, {own} on chains")
    plain = sum(1 for master, name, _ in netlist.logic_instances()
                if PLAIN_FLOP.match(master) and not is_spare_flop(master, name))
    if plain:
        print(f"scan: {plain} flops without scan")

    # Spare flops of this level and of every partition instance, by their path
    spare_paths = [reference(name) for name, _ in spares]
    for master, name, _ in netlist.logic_instances():
        if master in blocks:
            spare_paths += [f"{reference(name)}.{reference(spare)}" for spare, _ in blocks[master]["spares"]]
    if spare_paths:
        print(f"scan: {len(spare_paths)} spare flops off the chains")
    if args.simulation_netlist:
        write_simulation_netlist([netlist] + block_netlists, args.simulation_netlist)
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
            write_harness(netlist, results, args.harness, spare_paths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
