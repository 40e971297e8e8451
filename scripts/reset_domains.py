#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

WORK_DIR = "build/reset_domains"
YOSYS_TIMEOUT = 600

# CELLS OUTSIDE THE RTL

BLACKBOX_STUB = """\
(* blackbox *)
module sky130_fd_sc_hd__inv_16 (input A, output Y);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
  output [31:0] dout0,
  input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1
);
endmodule
"""

INVERTERS = {"sky130_fd_sc_hd__inv_16": ("A", "Y")}

CLOCK_GATES = {"sky130_fd_sc_hd__sdlclkp_2": {"clock": "CLK", "gated": "GCLK", "enables": ("GATE", "SCE")}}

# Each macro port is a register without reset that samples the listed pins on its clock pin.
MACROS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": {
        "clk0": (("csb0", "web0", "wmask0", "addr0", "din0"), ("dout0",)),
        "clk1": (("csb1", "addr1"), ("dout1",)),
    },
}

# FLIP-FLOPS

# Asynchronous pins and sampled pins of each type
FLIP_FLOPS = {
    "$dff": ((), ("D",)),
    "$dffe": ((), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")),
    "$sdffe": ((), ("D", "EN", "SRST")),
    "$sdffce": ((), ("D", "EN", "SRST")),
    "$adff": (("ARST",), ("D",)),
    "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD",), ("D",)),
    "$aldffe": (("ALOAD",), ("D", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)),
    "$dffsre": (("SET", "CLR"), ("D", "EN")),
}

# COMBINATIONAL CELLS

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
CARRY = {"$add", "$sub", "$neg"}
SELECTORS = {"$mux", "$pmux", "$bmux", "$demux", "$bwmux"}
WHOLE = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lut", "$sop", "$alu", "$lcu", "$macc", "$macc_v2", "$fa", "$tribuf",
}
# One input bit to one output bit, for tracing clocks and resets
PASS_THROUGH = {"$pos": False, "$buf": False, "$not": True, "$logic_not": True,
                "$reduce_and": False, "$reduce_or": False, "$reduce_bool": False}


class AnalysisError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise AnalysisError(f"unexpected parameter value {value!r}")


def is_net(bit):
    return isinstance(bit, int)


# ELABORATION

def yosys_version():
    result = subprocess.run(["yosys", "-V"], capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise AnalysisError(f"yosys -V failed: {result.stderr.strip()}")
    return result.stdout.strip()


def elaborate(sources, top, work_dir):
    os.makedirs(work_dir, exist_ok=True)
    folder = tempfile.mkdtemp(prefix="run-", dir=work_dir)

    # The RTL is elaborated from a copy, so that the digest in the listing matches what was read.
    files = []
    for index, (path, contents) in enumerate(sources):
        copy = os.path.join(folder, f"{index:02d}_{os.path.basename(path)}")
        with open(copy, "wb") as handle:
            handle.write(contents)
        files.append(copy)
    stub = os.path.join(folder, "blackboxes.v")
    netlist = os.path.join(folder, "netlist.json")
    log = os.path.join(folder, "yosys.log")
    with open(stub, "w") as handle:
        handle.write(BLACKBOX_STUB)
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {stub}\n")
        handle.write(f"read_slang --ignore-assertions --top {top} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")

    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                capture_output=True, text=True, timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise AnalysisError(f"Yosys ran longer than {YOSYS_TIMEOUT} s; log kept in {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        message = "\n".join(errors[-20:] or (result.stderr.strip() or result.stdout.strip()).splitlines()[-20:])
        for copy, (path, _) in zip(files, sources):
            message = re.sub(r"\S*" + re.escape(os.path.basename(copy)), path, message)
        raise AnalysisError(f"Yosys failed (exit {result.returncode}); log kept in {log}\n{message}")

    with open(log) as handle:
        warnings = sum(1 for line in handle if re.search(r"(^|: )warning:", line.strip(), re.IGNORECASE))
    with open(netlist) as handle:
        design = json.load(handle)
    shutil.rmtree(folder)
    return design, warnings


# NETLIST

class Netlist:
    def __init__(self, design, top):
        if top not in design.get("modules", {}):
            raise AnalysisError(f"top module {top} is missing from the Yosys netlist")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.input_ports = {}
        self.drivers = {}

        # Net names
        for name, net in sorted(module["netnames"].items()):
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if is_net(bit):
                    label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append((net["hide_name"], name.count("."), len(name), label))

        # Ports and drivers
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if is_net(bit):
                        self.input_ports[bit] = name
                        self.drive(bit, f"port {name}")
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if is_net(bit):
                            self.drive(bit, f"cell {name}")

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise AnalysisError(f"net {self.name(bit)} has two drivers: {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def name(self, bit):
        if not is_net(bit):
            return f"1'b{bit}"
        if not self.names[bit]:
            return f"net {bit}"
        return min(self.names[bit])[3]


def selector_dependencies(kind, connections, add):
    outputs = connections["Y"]
    if kind == "$bwmux":
        for index, out in enumerate(outputs):
            add(out, [connections["A"][index], connections["B"][index], connections["S"][index]])
        return
    for out in outputs:
        add(out, connections["S"])
    width = len(outputs) if kind != "$demux" else len(connections["A"])
    if kind == "$mux":
        for index, out in enumerate(outputs):
            add(out, [connections["A"][index], connections["B"][index]])
    elif kind == "$pmux":
        for index, out in enumerate(outputs):
            add(out, [connections["A"][index]] + connections["B"][index::width])
    elif kind == "$bmux":
        for index, out in enumerate(outputs):
            add(out, connections["A"][index::width])
    elif kind == "$demux":
        for index, out in enumerate(outputs):
            add(out, [connections["A"][index % width]])


def extended_dependencies(kind, connections, parameters, add):
    outputs = connections["Y"]
    for port in ("A", "B"):
        bits = connections.get(port)
        if not bits:
            continue
        signed = number(parameters.get(f"{port}_SIGNED", "0"))
        for index, out in enumerate(outputs):
            if kind in CARRY:
                add(out, bits[:index + 1])
            elif index < len(bits):
                add(out, [bits[index]])
            elif signed:
                add(out, [bits[-1]])


# CLASSIFICATION

class Analysis:
    def __init__(self, netlist, clock_ports):
        self.netlist = netlist
        self.clock_ports = clock_ports
        self.dependencies = defaultdict(list)
        self.pass_through = {}
        self.gated_clocks = {}
        self.gate_enables = {}
        self.flip_flops = []
        self.macros = []

        for name, cell in sorted(netlist.cells.items()):
            self.classify(name, cell)
        if not self.flip_flops:
            raise AnalysisError("the netlist holds no flip-flop")

        self.registers = {}
        self.destinations = []
        self.source_keys = []
        self.source_index = {}
        self.asynchronous_pins = {}
        self.synchronous_registers = {}
        self.reset_polarity = defaultdict(set)
        self.build_registers()

    def classify(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def add(out, inputs):
            if is_net(out):
                self.dependencies[out].extend(bit for bit in inputs if is_net(bit))

        if kind in FLIP_FLOPS:
            self.flip_flops.append((name, cell))
        elif kind in MACROS:
            self.macros.append((name, cell))
        elif kind in CLOCK_GATES:
            pins = CLOCK_GATES[kind]
            gated = connections[pins["gated"]][0]
            self.gated_clocks[gated] = (name, connections[pins["clock"]][0])
            self.gate_enables[name] = [bit for pin in pins["enables"] for bit in connections[pin] if is_net(bit)]
        elif kind in INVERTERS:
            source, out = INVERTERS[kind]
            add(connections[out][0], connections[source])
            self.pass_through[connections[out][0]] = (connections[source][0], True)
        elif kind in BITWISE or kind in CARRY:
            extended_dependencies(kind, connections, parameters, add)
        elif kind in SELECTORS:
            selector_dependencies(kind, connections, add)
        elif kind in WHOLE:
            inputs = [bit for port, bits in connections.items()
                      if cell["port_directions"][port] == "input" for bit in bits]
            for port, bits in connections.items():
                if cell["port_directions"][port] == "output":
                    for out in bits:
                        add(out, inputs)
        else:
            raise AnalysisError(f"cell {name} of type {kind} is neither combinational logic nor a known register")

        if kind in PASS_THROUGH and len(connections["A"]) == 1 and len(connections["Y"]) == 1:
            self.pass_through[connections["Y"][0]] = (connections["A"][0], PASS_THROUGH[kind])

    def trace(self, bit, through_gates):
        inverted = False
        gates = []
        seen = set()
        while is_net(bit) and bit not in seen:
            seen.add(bit)
            if bit in self.pass_through:
                bit, inverts = self.pass_through[bit]
                inverted ^= inverts
            elif through_gates and bit in self.gated_clocks:
                gate, bit = self.gated_clocks[bit]
                gates.append(gate)
            else:
                break
        return bit, inverted, gates

    def build_registers(self):
        gate_destinations = defaultdict(list)

        def register(name, clock, reset, kind):
            key = (name, clock, reset)
            if key not in self.registers:
                self.registers[key] = {"bits": 0, "kind": kind}
            return key

        # Flip-flops
        for name, cell in self.flip_flops:
            kind = cell["type"]
            connections = cell["connections"]
            parameters = cell["parameters"]
            asynchronous, sampled = FLIP_FLOPS[kind]
            outputs = connections["Q"]
            width = len(outputs)
            clock, _, gates = self.trace(connections["CLK"][0], True)
            register_name = self.register_name(name, cell)

            for index, out in enumerate(outputs):
                roots = set()
                pins = []
                for pin in asynchronous:
                    bits = connections[pin]
                    bit = bits[index] if len(bits) == width else bits[0]
                    active = number(parameters[f"{pin}_POLARITY"])
                    if not is_net(bit):
                        if bit == str(active):
                            raise AnalysisError(f"{register_name}: asynchronous pin {pin} is tied active")
                        continue
                    pins.append(bit)
                    root, inverted, _ = self.trace(bit, False)
                    roots.add(root)
                    self.reset_polarity[root].add("high" if active ^ inverted else "low")
                reset = tuple(sorted(roots, key=str))
                key = register(register_name, clock, reset, "flip-flop")
                self.registers[key]["bits"] += 1
                if is_net(out):
                    self.asynchronous_pins[out] = pins
                    if not pins:
                        self.synchronous_registers[out] = key
                    if reset:
                        self.source_index[out] = len(self.source_keys)
                        self.source_keys.append(key)

                for pin in sampled:
                    bits = connections[pin]
                    bit = bits[index] if len(bits) == width else bits[0]
                    self.destinations.append((bit, key, out, None))
                for gate in gates:
                    gate_destinations[gate].append((key, out))

        # Macros
        for name, cell in self.macros:
            connections = cell["connections"]
            for clock_pin, (inputs, outputs) in MACROS[cell["type"]].items():
                clock, _, gates = self.trace(connections[clock_pin][0], True)
                key = register(name, clock, (), "macro")
                for out in (bit for pin in outputs for bit in connections[pin] if is_net(bit)):
                    self.asynchronous_pins[out] = []
                    self.synchronous_registers[out] = key
                for bit in (bit for pin in inputs for bit in connections[pin] if is_net(bit)):
                    self.registers[key]["bits"] += 1
                    self.destinations.append((bit, key, bit, None))
                    for gate in gates:
                        gate_destinations[gate].append((key, bit))

        # Clock gate enables
        for gate, entries in gate_destinations.items():
            for bit in self.gate_enables[gate]:
                for key, out in entries:
                    self.destinations.append((bit, key, out, gate))

    def register_name(self, name, cell):
        # read_slang names a flip-flop cell after the variable that it drives.
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if not cell.get("hide_name", 1):
            return name
        label = self.netlist.name(cell["connections"]["Q"][0])
        return label.rsplit("[", 1)[0] if label.endswith("]") else label

    # FAN-IN

    def fan_in(self, start, memo):
        # A mask with one bit per register bit cleared by an asynchronous reset; register outputs end the cone.
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                mask = 0
                for dependency in self.dependencies[bit]:
                    mask |= memo[dependency]
                memo[bit] = mask
                open_bits.discard(bit)
                continue
            if bit in memo:
                continue
            if bit in self.source_index:
                memo[bit] = 1 << self.source_index[bit]
                continue
            if bit not in self.dependencies:
                memo[bit] = 0
                continue
            open_bits.add(bit)
            stack.append((bit, True))
            for dependency in self.dependencies[bit]:
                if dependency in open_bits:
                    raise AnalysisError(f"combinational loop through {self.netlist.name(dependency)}")
                if dependency not in memo:
                    stack.append((dependency, False))
        return memo[start]

    def cross_edges(self):
        clock_masks = defaultdict(int)
        group_masks = defaultdict(int)
        for index, (_, clock, reset) in enumerate(self.source_keys):
            clock_masks[clock] |= 1 << index
            group_masks[(clock, reset)] |= 1 << index

        edges = defaultdict(lambda: (set(), set()))
        memo = {}
        for bit, key, out, gate in self.destinations:
            if not is_net(bit):
                continue
            _, clock, reset = key
            mask = self.fan_in(bit, memo) & clock_masks[clock] & ~group_masks[(clock, reset)]
            while mask:
                lowest = mask & -mask
                index = lowest.bit_length() - 1
                mask ^= lowest
                sources, destinations = edges[(self.source_keys[index], key, gate)]
                sources.add(index)
                destinations.add(out)
        return edges

    def reset_fan_in(self, root):
        ports = set()
        registers = set()
        seen = set()
        pending = [root]
        while pending:
            bit = pending.pop()
            if not is_net(bit) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.netlist.input_ports:
                ports.add(self.netlist.input_ports[bit])
            elif bit in self.synchronous_registers:
                registers.add(self.synchronous_registers[bit])
            elif bit in self.asynchronous_pins:
                pending.extend(self.asynchronous_pins[bit])
            else:
                pending.extend(self.dependencies.get(bit, []))
        return ports, registers


# LISTING

def folded(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def table(heading, rows, indent="    "):
    rows = [heading] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(heading))]
    lines = [indent + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines[:1] + [indent + "-" * (len(max(lines, key=len)) - len(indent))] + lines[1:]


def listing(analysis, header, resets_wanted, fold):
    netlist = analysis.netlist
    name = netlist.name
    shown = folded if fold else (lambda text: text)
    lines = list(header)

    def reset_label(reset):
        if not reset:
            return "none"
        return " + ".join(name(root) for root in reset)

    # Reset nets
    roots = sorted({root for (_, _, reset) in analysis.registers for root in reset}, key=name)
    lines += ["", "RESET NETS", ""]
    asserting = defaultdict(list)
    for root in roots:
        ports, registers = analysis.reset_fan_in(root)
        for port in ports:
            asserting[port].append(name(root))
        polarity = "/".join(sorted(analysis.reset_polarity[root]))
        lines.append(f"  {name(root)}  (active {polarity})")
        lines.append(f"      inputs in its asynchronous fan-in: {', '.join(sorted(ports)) or 'none'}")
        for register_name, clock, _ in sorted(registers, key=lambda key: (key[0], str(key[1]))):
            lines.append(f"      register without reset in its fan-in: {register_name} ({name(clock)})")
    unused = [port for port in resets_wanted if port not in asserting]
    if unused:
        raise AnalysisError("reset inputs reach no asynchronous register pin: " + ", ".join(unused))

    # Clock order
    edges = analysis.cross_edges()
    clocks = {clock for (_, clock, _) in analysis.registers}
    by_name = {name(clock): clock for clock in clocks}
    order = [by_name[port] for port in analysis.clock_ports if port in by_name]
    order += sorted(clocks - set(order), key=name)

    for clock in order:
        title = name(clock) if clock in netlist.input_ports else f"{name(clock)} (not a clock input)"
        lines += ["", f"CLOCK {title}"]

        # Reset groups
        groups = defaultdict(lambda: defaultdict(lambda: [0, 0, ""]))
        for (register_name, register_clock, reset), entry in analysis.registers.items():
            if register_clock == clock:
                row = groups[reset][shown(register_name)]
                row[0] += 1
                row[1] += entry["bits"]
                row[2] = "SRAM macro inputs" if entry["kind"] == "macro" else ""
        for reset in sorted(groups, key=lambda reset: (not reset, reset_label(reset))):
            members = groups[reset]
            count = sum(row[0] for row in members.values())
            bits = sum(row[1] for row in members.values())
            lines += ["", f"  reset {reset_label(reset)}: {count} registers, {bits} bits", ""]
            rows = [(register_name, str(register_bits), str(instances) if fold else "", note)
                    for register_name, (instances, register_bits, note) in sorted(members.items())]
            lines += table(("register", "bits", "instances" if fold else "", ""), rows)

        # Cross-group edges
        merged = defaultdict(lambda: [set(), set(), set(), set()])
        for (source, destination, gate), (source_bits, destination_bits) in edges.items():
            if source[1] != clock:
                continue
            row = merged[(bool(destination[2]), shown(source[0]), reset_label(source[2]),
                          shown(destination[0]), reset_label(destination[2]))]
            row[0].add((source[0], destination[0]))
            row[1] |= source_bits
            row[2] |= destination_bits
            row[3].add("clock gate" if gate else "data")
        for into_reset, title in ((True, "into registers of another reset net"),
                                  (False, "into registers without asynchronous reset")):
            selected = sorted(key for key in merged if key[0] == into_reset)
            lines += ["", f"  edges {title}: {len(selected)}"]
            if not selected:
                continue
            rows = []
            for key in selected:
                _, source_name, source_reset, destination_name, destination_reset = key
                pairs, source_bits, destination_bits, paths = merged[key]
                rows.append((source_name, source_reset, destination_name, destination_reset,
                             f"{len(source_bits)} -> {len(destination_bits)}",
                             str(len(pairs)) if fold else "", " + ".join(sorted(paths, reverse=True))))
            heading = ("source", "reset", "destination", "reset", "bits", "pairs" if fold else "", "path")
            lines += [""] + table(heading, rows)
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Lists the registers of each asynchronous reset per clock and the one-cycle paths "
                    "from them to registers of another reset group on the same clock.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--top", help="top module, by default the design's")
    parser.add_argument("--work-dir", default=WORK_DIR, help="folder for the Yosys run")
    parser.add_argument("--rtl-label", help="name of the RTL in the listing, in place of its folder")
    parser.add_argument("--full", action="store_true", help="list each generate instance instead of folding indices")
    arguments = parser.parse_args()

    try:
        started = time.monotonic()
        if not os.path.isfile(arguments.design):
            raise AnalysisError(f"design file {arguments.design} is missing")
        with open(arguments.design) as handle:
            design = json.load(handle)
        root = os.path.dirname(os.path.abspath(arguments.design))
        top = arguments.top or design["top"]

        # File list
        files = []
        for path in design["files"]:
            if arguments.rtl_dir and path.startswith("rtl/"):
                files.append(os.path.abspath(os.path.join(arguments.rtl_dir, path[len("rtl/"):])))
            else:
                files.append(os.path.join(root, path))
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise AnalysisError("RTL files are missing: " + ", ".join(missing))
        digest = hashlib.sha256()
        sources = []
        for path in files:
            with open(path, "rb") as handle:
                sources.append((path, handle.read()))
            digest.update(sources[-1][1])
        if shutil.which("yosys") is None:
            raise AnalysisError("yosys is not on PATH")

        # Elaboration and analysis
        version = yosys_version()
        netlist_json, warnings = elaborate(sources, top, arguments.work_dir)
        elaborated = time.monotonic()
        netlist = Netlist(netlist_json, top)
        clock_ports = [clock["port"] for clock in design.get("clocks", [])]
        reset_ports = [reset["port"] for reset in [design.get("reset")] + design.get("more_resets", []) if reset]
        analysis = Analysis(netlist, clock_ports)
        found = {netlist.name(clock) for (_, clock, _) in analysis.registers}
        absent = [port for port in clock_ports if port not in found]
        if absent:
            raise AnalysisError("no register is clocked by " + ", ".join(absent))
        if not analysis.source_keys:
            raise AnalysisError("no register has an asynchronous reset")

        rtl_folder = os.path.abspath(arguments.rtl_dir) if arguments.rtl_dir else os.path.join(root, "rtl")
        flip_flop_bits = sum(len(cell["connections"]["Q"]) for _, cell in analysis.flip_flops)
        header = [
            f"RESET DOMAINS OF {top}",
            "",
            "Written by scripts/reset_domains.py.",
            f"Design:      {arguments.design}",
            f"RTL:         {arguments.rtl_label or rtl_folder} ({len(files)} files, SHA-256 of the file list's contents "
            f"{digest.hexdigest()[:16]})",
            f"Elaboration: {version}",
            f"             read_slang --ignore-assertions, proc, flatten, opt_clean; {warnings} warnings",
            f"Registers:   {len(analysis.flip_flops)} flip-flop cells ({flip_flop_bits} bits), "
            f"{len(analysis.macros)} SRAM macros",
            "Blackboxes:  " + ", ".join(sorted(INVERTERS)) + " as an inverter,",
            "             " + ", ".join(sorted(CLOCK_GATES)) + " as a clock gate from CLK to GCLK,",
            "             " + ", ".join(sorted(MACROS)) + " as a register without reset on each port clock",
            "",
            "An edge is a one-cycle path through combinational logic from a register cleared by an",
            "asynchronous reset to a register on the same clock in another reset group, or to the",
            "enable of a clock gate of that register (path: data, clock gate). Bits are counted as",
            "source -> destination.",
        ]
        if not arguments.full:
            header += ["Generate and array indices are folded to [*]; instances and pairs count the registers",
                       "and register pairs behind a folded name."]
        lines = listing(analysis, header, reset_ports, not arguments.full)
    except AnalysisError as error:
        print(f"reset_domains: error: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    print(f"reset_domains: elaboration {elaborated - started:.1f} s, analysis {time.monotonic() - elaborated:.1f} s",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
