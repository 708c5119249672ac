#!/usr/bin/env python3
# Four-state reset of a routed netlist

import argparse
import re
import sys

from scan_chains import (Netlist, PLAIN_FLOP, SCAN_FLOP, CLOCK_GATE, PASS_THROUGH, SPARE, spare_flops,
                         write_simulation_netlist)

# Output ports that carry a payload under a valid of their own link, and the
# scan data. Every other output port is a control output.
DATA_PORT = re.compile(r"(_data|^apb_prdata|^scan_out)$")

# Payload inputs, driven unknown, because a sender may put anything there
# while its valid is low
DATA_INPUT = re.compile(r"(_data|^apb_paddr|^apb_pwdata)$")

# Inputs that the testbench drives, by port name. Every other input is tied low.
DRIVEN = {
    "clk": "clk",
    "pclk": "pclk",
    "rst_n": "rst_n",
    "presetn": "presetn",
    "config_quiet": "quiet",
    "config_ingress_enable": "enable",
}

# Registers that may stay unknown after reset, by module and RTL name, with
# the qualifier that guards each. The rule: the RTL gives the register no
# reset, and every read of it is qualified in the same cycle by a register
# that reset clears (a valid bit, an occupancy count, a row's in-flight or
# in-use bit), so that its value reaches no control output and no register
# with a reset while the qualifier is clear. Every other register is a
# control register and must be known.
DATAPATH = {
    "tse_cluster": [
        ("u_ingress.port_data_q", "ingress flit at the port, read only when it arrived "
         "(port_valid_q and ready_seen_q)"),
        ("u_ingress.g_skid_row[].flit_q", "skid buffer rows, read only while skid_count_q is nonzero"),
        ("u_merge.compare_entry_q", "SRAM word under compare, read only under compare_valid_q "
         "and matched only against rows with row_valid_q set"),
        ("u_merge.g_row[].entry_q", "merge CAM rows, matched only where row_valid_q is set"),
        ("u_egress.mcast_data_q", "hub flit at the port, read only under mcast_valid_q"),
        ("u_egress.g_row[].flit_q", "egress FIFO rows, read only while count_q is nonzero"),
        ("u_acks.ack_data_q", "ack flit at the port, lanes read only when taken "
         "(ack_valid_q and ready_seen_q)"),
    ],
    "tse_hub": [
        ("upload_data_q[]", "upload flits at the port, read only under upload_valid_q"),
        ("ack_data_q[]", "ack flits at the port, lanes read only under ack_valid_q"),
        ("domain_mask_q", "domain masks, read only into the flit stage when an entry is loaded (flit_load)"),
        ("u_upload.write_address_q[]", "SRAM write stage, read only under write_enable_q or write_last_q"),
        ("u_upload.write_data_q[]", "SRAM write stage, read only under write_enable_q"),
        ("u_upload.write_originator_q[]", "SRAM write stage, read only under write_last_q"),
        ("u_upload.queue_q[]", "arrival queue rows, read only at the head while queue_count_q is nonzero"),
        ("u_upload.last_index_q[]", "slot field written at the push, read only for the head slot "
         "while queue_count_q is nonzero"),
        ("u_upload.originator_q[]", "slot field written at the push, read only for the head slot "
         "while queue_count_q is nonzero"),
        # The low-power revision holds these rows in packed arrays, whose
        # flops carry one index, so they read as plain registers here
        ("u_upload.write_originator_q", "SRAM write stage, read only under write_last_q"),
        ("u_upload.queue_q", "arrival queue rows, read only at the head while queue_count_q is nonzero"),
        ("u_upload.last_index_q", "slot field written at the push, read only for the head slot "
         "while queue_count_q is nonzero"),
        ("u_upload.originator_q", "slot field written at the push, read only for the head slot "
         "while queue_count_q is nonzero"),
        ("u_retire.originator_q[]", "tag row written whole at allocation, read only under the "
         "tag's in_flight_q or pick_q bit"),
        ("u_retire.cluster_q[]", "tag row written whole at allocation, read only under the "
         "tag's in_flight_q or pick_q bit"),
        ("u_retire.older_q[]", "tag row written whole at allocation, read only under the "
         "tag's eligible bit, column by column under eligible"),
        ("u_retire.blocker_q[]", "tag row written whole at allocation, read only under the "
         "tag's in_flight_q bit, column by column under in_flight_q"),
    ],
    "tse_top": [
        ("u_station_*.data_q", "link station payload, read only under the station's valid bits"),
        ("u_config.snapshot_q", "counter snapshot, taken by the APB bank only when the update's ack returns"),
    ],
}

SRAM = re.compile(r"^fakeregfile_")
SRAM_CLOCK_PINS = ("rclk", "wclk")

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"\[\d+\]$")
GENERATE_INDEX = re.compile(r"\[\d+\]")
RESULT = re.compile(r"^reset: (\d+) of (\d+) flops and clock gates unknown")
SPARE_LINE = re.compile(r"^reset: spare (\S+) (\S+)(?: in (\S+))?, (?:output open|fault (.+))$")
SRAM_CLOCKS = re.compile(r"^reset: (\d+) SRAM clock pins, (\d+) of them on (\d+) clock gates$")
CLOCK_LINE = re.compile(r"^reset: (?:FAIL )?SRAM clock (.+) on (no clock gate|\S+)(?:, known| unknown in .+)$")


# Name of the RTL register behind a flop, without the bit and with every
# array or generate index left open
def register_name(flop):
    name = BIT_INDEX.sub("", FLOP_SUFFIX.sub("", flop.lstrip("\\").rstrip()))
    return GENERATE_INDEX.sub("[]", name)


def classify(module, flop):
    register = register_name(flop)
    for pattern, reason in DATAPATH.get(module, []):
        regex = "^" + re.escape(pattern).replace(r"\*", "[^.]*") + "$"
        if re.match(regex, register):
            return register, reason
    return register, None


def reference(name):
    return f"{name} " if name.startswith("\\") else name


# Walk back from every SRAM clock pin through buffers and inverters to the
# clock gate whose GCLK drives it. Return each pin with its gate, or None
# where the walk ends on anything else.
def sram_clocks(netlist):
    drivers = {}
    for master, name, pins in netlist.logic_instances():
        if CLOCK_GATE.match(master) and pins.get("GCLK"):
            drivers[pins["GCLK"]] = (master, name, None)
        elif PASS_THROUGH.match(master) and pins.get("Y"):
            drivers[pins["Y"]] = (master, name, pins.get("A"))
    found = []
    for master, name, pins in netlist.logic_instances():
        if not SRAM.match(master):
            continue
        for pin in SRAM_CLOCK_PINS:
            net = pins.get(pin)
            gate = None
            seen = set()
            while net in drivers and net not in seen:
                seen.add(net)
                driver, driver_name, net = drivers[net]
                if CLOCK_GATE.match(driver):
                    gate = driver_name
                    break
            found.append((name, pin, gate))
    return found


def plain(name):
    return name.replace("\\", "").replace(" ", "")


# Write the harness include: the instance with its ports wired, the control
# outputs, a task that reports every flop and clock gate still unknown, and
# tasks that sample and report every SRAM clock pin
def write_harness(netlist, blocks, path):
    control = []
    connections = []
    position = 0
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input" and DATA_INPUT.search(port):
            connections.append(f"    .{port}({width}'bx)")
        elif direction == "input":
            connections.append(f"    .{port}({DRIVEN.get(port, f'{width}' + chr(39) + 'b0')})")
        elif DATA_PORT.search(port):
            connections.append(f"    .{port}()")
        else:
            connections.append(f"    .{port}(control[{position + width - 1}:{position}])")
            control.append((port, position, width))
            position += width

    registers = []
    for master, name, pins in netlist.logic_instances():
        if master in blocks:
            for inner_master, inner_name, _ in blocks[master].logic_instances():
                registers.append((master, name, inner_name, inner_master))
        else:
            registers.append((netlist.module, "", name, master))
    registers = [item for item in registers
                 if SCAN_FLOP.match(item[3]) or PLAIN_FLOP.match(item[3]) or CLOCK_GATE.match(item[3])]

    # Spare flops, with the faults found in their own netlist's wiring
    spares = []
    for name, faults in spare_flops(netlist):
        spares.append((netlist.module, "", name, faults))
    for master, name, pins in netlist.logic_instances():
        if master in blocks:
            for inner_name, faults in spare_flops(blocks[master]):
                spares.append((master, name, inner_name, faults))

    # SRAM clock pins, with the clock gate that drives each
    clocks = [(netlist.module, "", macro, pin, gate) for macro, pin, gate in sram_clocks(netlist)]
    for master, name, pins in netlist.logic_instances():
        if master in blocks:
            clocks += [(master, name, macro, pin, gate) for macro, pin, gate in sram_clocks(blocks[master])]
    gated = [clock for clock in clocks if clock[4] is not None]
    gates = {(instance, gate) for _, instance, _, _, gate in gated}

    ready = ", ".join("1'b1" if re.fullmatch(r"ingress\d*_ready", port) else "1'b0" for port, _, _ in control)
    with open(path, "w") as out:
        out.write(f"localparam bit TWO_CLOCKS = {int('pclk' in netlist.ports)};\n")
        out.write(f"localparam int CONTROL_BITS = {position};\n")
        out.write(f"localparam int CONTROL_PORTS = {len(control)};\n")
        out.write("localparam string CONTROL_NAME [CONTROL_PORTS] = '{"
                  + ", ".join(f'"{port}"' for port, _, _ in control) + "};\n")
        out.write("localparam int CONTROL_LOW [CONTROL_PORTS] = '{"
                  + ", ".join(str(low) for _, low, _ in control) + "};\n")
        out.write("localparam int CONTROL_WIDTH [CONTROL_PORTS] = '{"
                  + ", ".join(str(width) for _, _, width in control) + "};\n")
        out.write(f"localparam bit INGRESS_READY [CONTROL_PORTS] = '{{{ready}}};\n")
        out.write(f"localparam int REGISTERS = {len(registers)};\n\n")
        out.write(f"`define RESET_DUT \\\n  {netlist.module} dut ( \\\n")
        out.write(", \\\n".join(connections))
        out.write(" \\\n  );\n\n")
        out.write("task automatic report_registers(output int unknown);\n  unknown = 0;\n")
        for module, instance, name, master in registers:
            pin = "GCLK" if CLOCK_GATE.match(master) else "QN"
            path_name = f"{instance}.{reference(name)}" if instance else reference(name)
            where = f" in {instance}" if instance else ""
            out.write(f"  if ($isunknown(dut.{path_name}.{pin})) begin unknown++; "
                      f"$display(\"reset: unknown {module} {plain(name)}{where}\"); end\n")
        for module, instance, name, faults in spares:
            where = f" in {instance}" if instance else ""
            verdict = f"fault {'; '.join(faults)}" if faults else "output open"
            out.write(f"  $display(\"reset: spare {module} {plain(name)}{where}, {verdict}\");\n")
        out.write("endtask\n\n")

        out.write(f"int sram_clock_unknown [{max(len(clocks), 1)}];\n")
        out.write(f"real sram_clock_first [{max(len(clocks), 1)}];\n\n")
        out.write("task automatic sample_sram_clocks();\n")
        for index, (module, instance, macro, pin, gate) in enumerate(clocks):
            path_name = f"{instance}.{reference(macro)}" if instance else reference(macro)
            out.write(f"  if ($isunknown(dut.{path_name}.{pin})) begin "
                      f"if (sram_clock_unknown[{index}] == 0) sram_clock_first[{index}] = $realtime; "
                      f"sram_clock_unknown[{index}]++; end\n")
        out.write("endtask\n\n")
        out.write("task automatic report_sram_clocks(output int failures);\n  failures = 0;\n")
        out.write(f"  $display(\"reset: {len(clocks)} SRAM clock pins, {len(gated)} of them on "
                  f"{len(gates)} clock gates\");\n")
        for index, (module, instance, macro, pin, gate) in enumerate(clocks):
            where = f" in {instance}" if instance else ""
            name = f"{module} {plain(macro)}.{pin}{where} on {plain(gate) if gate else 'no clock gate'}"
            out.write(f"  if (sram_clock_unknown[{index}] == 0) $display(\"reset: SRAM clock {name}, known\");\n")
            out.write(f"  else begin failures++; $display(\"reset: FAIL SRAM clock {name} unknown in %0d samples, "
                      f"first at %0.3f ns\", sram_clock_unknown[{index}], sram_clock_first[{index}]); end\n")
        out.write("endtask\n")
    print(f"reset: {len(control)} control output ports ({position} bits), "
          f"{len(registers)} flops and clock gates")
    for port, _, width in control:
        print(f"reset: control output {port}" + (f" [{width - 1}:0]" if width > 1 else ""))
    if spares:
        print(f"reset: {len(spares)} spare flops, judged after the simulation")
    print(f"reset: {len(clocks)} SRAM clock pins, {len(gated)} of them on {len(gates)} clock gates")
    for module, instance, macro, pin, gate in clocks:
        where = f" in {instance}" if instance else ""
        print(f"reset: SRAM clock {module} {plain(macro)}.{pin}{where} on {plain(gate) if gate else 'no clock gate'}")
    return 0


# Judge the simulation log: every control output and SRAM clock pin known,
# and every register still unknown a datapath register by the table above.
# Where gated SRAM clocks are expected, every SRAM clock pin must be on a gate.
def judge(log_path, expect_gated=False):
    failures = []
    unknown = []
    spares = {}
    passed_ports = False
    counted = None
    sram_counted = None
    gated = []
    ungated = []
    with open(log_path) as log:
        for line in log:
            if line.startswith("reset: spare "):
                match = SPARE_LINE.match(line.rstrip("\n"))
                if match is None:
                    failures.append(f"unread spare line in {log_path}: {line.strip()}")
                else:
                    spares[match.group(1, 2, 3)] = match.group(4)
            elif line.startswith("reset: unknown "):
                fields = line.split()
                unknown.append((fields[2], fields[3], fields[5] if len(fields) > 5 else ""))
            elif SRAM_CLOCKS.match(line):
                sram_counted = tuple(int(field) for field in SRAM_CLOCKS.match(line).groups())
            elif CLOCK_LINE.match(line):
                name, gate = CLOCK_LINE.match(line).groups()
                (ungated if gate == "no clock gate" else gated).append(name)
                if line.startswith("reset: FAIL"):
                    failures.append(line.strip()[len("reset: FAIL"):].lstrip(", "))
            elif line.startswith("reset: PASS every control output known"):
                passed_ports = True
            elif line.startswith("reset: FAIL"):
                failures.append(line.strip()[len("reset: FAIL"):].lstrip(", "))
            elif RESULT.match(line):
                counted = (int(RESULT.match(line).group(1)), int(RESULT.match(line).group(2)))
    if counted is None or (not passed_ports and not failures):
        failures.append(f"no result from the simulation in {log_path}")
    elif counted[1] == 0:
        failures.append("no flops found in the netlist")
    elif counted[0] != len(unknown):
        failures.append(f"{counted[0]} flops counted unknown, {len(unknown)} listed")

    # Count the SRAM clock pins against the lines that name them
    if sram_counted is None:
        failures.append(f"no SRAM clock count from the simulation in {log_path}")
    else:
        pins, on_gates, gate_count = sram_counted
        if len(gated) != on_gates or len(gated) + len(ungated) != pins:
            failures.append(f"{pins} SRAM clock pins and {on_gates} gated counted, "
                            f"{len(gated)} gated and {len(ungated)} ungated listed")
        print(f"reset: {pins} SRAM clock pins, {on_gates} on {gate_count} clock gates"
              + (", gated SRAM clocks expected" if expect_gated else ""))
        if expect_gated and on_gates == 0:
            failures.append(f"no SRAM clock pin on a clock gate, of {pins}, where gated SRAM clocks are expected")
        if expect_gated:
            for name in ungated:
                failures.append(f"SRAM clock {name} on no clock gate, where gated SRAM clocks are expected")

    # Excuse a spare flop, which is never clocked, only while its output is open
    for (module, flop, instance), fault in sorted(spares.items(), key=lambda item: [part or "" for part in item[0]]):
        where = f" in {instance}" if instance else ""
        if fault:
            failures.append(f"spare flop {module} {flop}{where} {fault}")
        else:
            state = "unknown" if (module, flop, instance or "") in unknown else "known"
            print(f"reset: spare flop {module} {flop}{where} {state} after reset, never clocked "
                  f"with its clock and D tied low, excused because its output is open")

    groups = {}
    for module, flop, instance in unknown:
        if SPARE.match(flop):
            if (module, flop, instance or None) not in spares:
                failures.append(f"spare flop {module} {flop} unknown and not listed by the harness")
            continue
        register, reason = classify(module, flop)
        groups.setdefault((module, register, reason), []).append(f"{instance}.{flop}" if instance else flop)
    control = 0
    for (module, register, reason), flops in sorted(groups.items(), key=lambda item: (item[0][2] is None, item[0][:2])):
        if reason is None:
            control += len(flops)
            failures.append(f"control register {module} {register} unknown in {len(flops)} flops ({flops[0]})")
        else:
            print(f"reset: datapath {module} {register} unknown in {len(flops)} flops, {reason}")
    print(f"reset: {len(unknown)} flops and clock gates unknown after reset, {control} of them control")
    for failure in failures:
        print(f"reset: FAIL {failure}")
    if failures:
        return 1
    print(f"reset: PASS, every control output and control register known after reset, "
          f"and every SRAM clock pin, {len(gated)} of {len(gated) + len(ungated)} on clock gates")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a partition instantiated in this one")
    parser.add_argument("--simulation-netlist")
    parser.add_argument("--harness")
    parser.add_argument("--judge", help="simulation log to judge")
    parser.add_argument("--expect-gated-sram-clocks", action="store_true",
                        help="fail unless every SRAM clock pin is driven by a clock gate")
    args = parser.parse_args()

    if args.judge:
        return judge(args.judge, args.expect_gated_sram_clocks)

    print(f"reset: reading {args.netlist}")
    netlist = Netlist(args.netlist)

    blocks = {}
    for path in args.block:
        print(f"reset: reading partition {path}")
        block = Netlist(path)
        blocks[block.module] = block
    write_simulation_netlist([netlist] + list(blocks.values()), args.simulation_netlist)
    return write_harness(netlist, blocks, args.harness)


if __name__ == "__main__":
    sys.exit(main())
