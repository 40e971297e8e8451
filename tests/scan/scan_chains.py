#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist and prepares its shift simulation."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CORE_CHAINS = 16
REGISTER_CHAIN = 16
BALANCE = 0.10
CORE_CLOCK = "clk_core"
REGISTER_CLOCK = "clk_reg"
MAX_PASS_DEPTH = 64

# Cells with no signal pins, dropped from the simulation copy
PHYSICAL_ONLY = re.compile(r"__(fill|tap|tapvpwrvgnd|tapvgnd|tapvgnd2|decap)_[0-9]+$")

# Scan ports the bench drives or reads itself
BENCH_PORTS = {"clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "test_mode", "scan_in", "scan_out"}


class NetlistError(Exception):
    pass


# CELL MODELS

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]+);", re.M)
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|bufif[01]|notif[01]|\S+\$\S*|sky130_\S+)\s+(?:`\w+\s+)?\w+\s*\(", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.inverting = None  # None unless the cell is a buffer or an inverter

    @property
    def passes(self):
        return self.inverting is not None


def read_models(paths):
    """Pin directions of every module, and which ones only buffer or invert."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            name, body = match.group(1), match.group(2)
            variant = Cell(name)
            for direction, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin in {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}:
                        continue
                    (variant.outputs if direction == "output" else variant.inputs).add(pin)
            primitives = PRIMITIVE.findall(body)
            if len(variant.inputs) == 1 and len(variant.outputs) == 1 and primitives \
                    and all(kind in {"buf", "not"} for kind in primitives):
                variant.inverting = primitives.count("not") % 2 == 1
            known = cells.setdefault(name, variant)
            known.inputs |= variant.inputs
            known.outputs |= variant.outputs
            if known.inverting is None:
                known.inverting = variant.inverting
    return cells


# NETLIST

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET_BIT = re.compile(r"\s*(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*\])?\s*$")
CONSTANT = re.compile(r"\s*\d*'[bB]([01xXzZ])\s*$")
HEADER = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")\s*\(([^()]*)\)\s*$", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(" + IDENTIFIER + r")\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\s*\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:[^()]|\\\S+\s)*?)\s*\)\s*(,|$)", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        body = name[1:]
        return body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else name
    return name


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}          # name -> (direction, msb, lsb or None)
        self.wires = {}          # name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin: [net bits]})
        self.assigns = []        # (left bit, right bit)
        self.kept = []           # statement texts of the simulation copy
        self.dropped = defaultdict(int)

    def bits_of(self, text):
        """A connection as a list of net bits, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{") and text.endswith("}"):
            bits = []
            for part in split_concatenation(text[1:-1]):
                bits += self.bits_of(part)
            return bits
        constant = CONSTANT.fullmatch(text)
        if constant:
            return ["1'b" + constant.group(1).lower()]
        match = NET_BIT.fullmatch(text)
        if not match:
            raise NetlistError(f"connection not understood: {text!r}")
        name, index = plain(match.group(1)), match.group(2)
        if index is not None:
            return [f"{name}[{index}]"]
        width = self.ports[name][1:] if name in self.ports else self.wires.get(name)
        if width and width[0] is not None:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def statements(text):
    """Split on semicolons outside escaped names, keeping each statement's text."""
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group() == ";":
            yield text[start:match.start()]
            start = match.end()
    yield text[start:]


def read_netlist(path, cells):
    netlist = Netlist()
    text = Path(path).read_text()
    ended = False
    for statement in statements(text):
        body = statement.strip()
        if not body:
            continue
        if ended:
            raise NetlistError(f"text after endmodule: {body[:80]!r}")
        if body.startswith("module"):
            match = HEADER.match(body)
            if not match or netlist.top is not None:
                raise NetlistError(f"module header not understood: {body[:80]!r}")
            netlist.top = plain(match.group(1))
            netlist.kept.append(statement)
            continue
        if body == "endmodule" or body.endswith("\nendmodule") or body.endswith(" endmodule"):
            head = body[: -len("endmodule")].strip()
            if head:
                raise NetlistError(f"statement not understood: {head[:80]!r}")
            netlist.kept.append(statement)
            ended = True
            continue
        match = PORT_DECLARATION.match(body)
        if match:
            kind, msb, lsb, name = match.groups()
            name = plain(name)
            width = (int(msb), int(lsb)) if msb is not None else (None, None)
            if kind == "wire":
                netlist.wires[name] = width
            else:
                netlist.ports[name] = (kind, *width)
            netlist.kept.append(statement)
            continue
        match = ASSIGN.match(body)
        if match:
            left = netlist.bits_of(match.group(1))
            right = netlist.bits_of(match.group(2))
            if len(left) != len(right) or not left:
                raise NetlistError(f"assignment not understood: {body[:80]!r}")
            netlist.assigns += list(zip(left, right))
            netlist.kept.append(statement)
            continue
        match = INSTANCE.match(body)
        if match:
            master, name, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
            pins = {}
            position = 0
            while position < len(connections):
                pin = PIN.match(connections, position)
                if not pin:
                    if connections[position:].strip():
                        raise NetlistError(f"pins of {name} not understood: {connections[position:position + 80]!r}")
                    break
                pins[pin.group(1)] = netlist.bits_of(pin.group(2))
                position = pin.end()
            if PHYSICAL_ONLY.search(master):
                if any(pins.values()):
                    raise NetlistError(f"{master} {name} has connections")
                netlist.dropped[master] += 1
                continue
            if name in netlist.instances:
                raise NetlistError(f"instance {name} appears twice")
            netlist.instances[name] = (master, pins)
            netlist.kept.append(statement)
            continue
        raise NetlistError(f"statement not understood: {body[:80]!r}")
    if netlist.top is None or not ended:
        raise NetlistError("no complete module")
    return netlist


# CONNECTIVITY

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}                 # net -> (instance, pin) or ("<port>", name) or ("<assign>", right)
        self.loads = defaultdict(list)   # net -> [(instance, pin)], ("<port>", name), ("<assign>", left)
        self.problems = []
        for name, (direction, msb, lsb) in netlist.ports.items():
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                if direction == "input":
                    self.set_driver(bit, ("<port>", bit))
                elif direction == "output":
                    self.loads[bit].append(("<port>", bit))
        for left, right in netlist.assigns:
            self.set_driver(left, ("<assign>", right))
            self.loads[right].append(("<assign>", left))
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    self.problems.append(f"{name} connects pin {pin}, which {master} does not have")
                for bit in bits:
                    if pin in cell.outputs:
                        self.set_driver(bit, (name, pin))
                    else:
                        self.loads[bit].append((name, pin))

    def set_driver(self, net, driver):
        if net in self.driver:
            self.problems.append(f"net {net} has two drivers: {self.driver[net][0]} and {driver[0]}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def is_scan_flop(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        return "SCD" in cell.inputs and "Q" in cell.outputs

    def scan_endpoints(self, net):
        """SCD pins and scan_out ports reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, False, 0)]
        seen = set()
        while frontier:
            net, inverted, buffers = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load == "<port>":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, buffers))
                    continue
                if load == "<assign>":
                    frontier.append((pin, inverted, buffers))
                    continue
                master = self.netlist.instances[load][0]
                cell = self.cells[master]
                if pin == "SCD" and self.is_scan_flop(load):
                    found.append(("flop", load, inverted, buffers))
                elif cell.passes and buffers < MAX_PASS_DEPTH:
                    output = self.pin_net(load, next(iter(cell.outputs)))
                    if output is not None:
                        frontier.append((output, inverted ^ cell.inverting, buffers + 1))
        return found

    def clock_of(self, net, memo):
        """The clock port behind a clock pin, and whether the path inverts."""
        path = []
        inverted = False
        result = None
        for _ in range(256):
            if net in memo:
                port, parity = memo[net]
                result = (port, parity ^ inverted if port else False)
                break
            path.append((net, inverted))
            driver = self.driver.get(net)
            if driver is None:
                result = (None, False)
                break
            source, pin = driver
            if source == "<port>":
                result = (pin, inverted)
                break
            if source == "<assign>":
                net = pin
                continue
            master = self.netlist.instances[source][0]
            cell = self.cells[master]
            if cell.passes:
                inverted ^= cell.inverting
                net = self.pin_net(source, next(iter(cell.inputs)))
            elif "GCLK" in cell.outputs and "CLK" in cell.inputs:
                net = self.pin_net(source, "CLK")
            else:
                result = (None, False)
                break
            if net is None:
                result = (None, False)
                break
        if result is None:
            result = (None, False)
        port, parity = result
        for step_net, step_inverted in path:
            memo[step_net] = (port, parity ^ step_inverted if port else False)
        return result


# CHAINS

def trace(graph, chain):
    flops = []
    seen = set()
    net = f"scan_in[{chain}]"
    inverted = False
    buffers = 0
    problems = []
    end = None
    while True:
        endpoints = graph.scan_endpoints(net)
        if len(endpoints) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            names = ", ".join(endpoint[1] for endpoint in endpoints[:4]) or "nothing"
            problems.append(f"after {where} the scan path reaches {len(endpoints)} endpoints ({names})")
            break
        kind, name, step_inverted, step_buffers = endpoints[0]
        inverted ^= step_inverted
        buffers += step_buffers
        if kind == "port":
            end = name
            if name != f"scan_out[{chain}]":
                problems.append(f"ends at {name}")
            break
        if name in seen:
            problems.append(f"loops back to {name}")
            break
        seen.add(name)
        flops.append(name)
        net = graph.pin_net(name, "Q")
        if net is None:
            problems.append(f"{name} has no Q net")
            break
    return {"chain": chain, "flops": flops, "length": len(flops), "inverted": inverted,
            "buffers": buffers, "end": end, "problems": problems}


def check(netlist, graph, chains):
    memo = {}
    for entry in chains:
        expected = REGISTER_CLOCK if entry["chain"] == REGISTER_CHAIN else CORE_CLOCK
        entry["clock"] = expected
        wrong = defaultdict(int)
        for flop in entry["flops"]:
            clock_net = graph.pin_net(flop, "CLK")
            port, inverted = graph.clock_of(clock_net, memo) if clock_net else (None, False)
            if port != expected or inverted:
                wrong[f"{port or 'no port'}{' inverted' if inverted else ''}"] += 1
        for clock, count in sorted(wrong.items()):
            entry["problems"].append(f"{count} flops clocked by {clock}, not {expected}")

    core = [entry["length"] for entry in chains if entry["chain"] != REGISTER_CHAIN]
    mean = sum(core) / len(core) if core else 0
    for entry in chains:
        if entry["chain"] != REGISTER_CHAIN and abs(entry["length"] - mean) > BALANCE * mean:
            entry["problems"].append(f"length {entry['length']} is more than {BALANCE:.0%} from the core mean {mean:.1f}")
        if entry["length"] == 0:
            entry["problems"].append("no flops")

    problems = list(graph.problems)
    on_chain = defaultdict(list)
    for entry in chains:
        for flop in entry["flops"]:
            on_chain[flop].append(entry["chain"])
    scan_flops = [name for name in netlist.instances if graph.is_scan_flop(name)]
    unchained = sorted(name for name in scan_flops if name not in on_chain)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    shared = sorted(name for name, owners in on_chain.items() if len(owners) > 1)
    if shared:
        problems.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    return problems, len(scan_flops), mean


# OUTPUTS

def write_bench_includes(netlist, chains, folder):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverted = ", ".join(str(int(entry["inverted"])) for entry in chains)
    longest = max(entry["length"] for entry in chains)
    lines = [
        "// Written by tests/scan/scan_chains.py from the routed netlist",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
    ]
    (folder / "chains.svh").write_text("\n".join(lines) + "\n")

    lines = ["// Written by tests/scan/scan_chains.py from the routed netlist"]
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        if name in BENCH_PORTS:
            continue
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            lines.append(f"logic {width}{name} = '0;")
        else:
            lines.append(f"wire {width}{name};")
    (folder / "ports.svh").write_text("\n".join(lines) + "\n")


def report_lines(source, netlist, chains, problems, scan_flops, mean):
    lines = [f"Netlist {source}", ""]
    lines.append(f"{'chain':>5}  {'clock':8}  {'flops':>6}  {'buffers':>7}  {'inverted':8}  {'first flop':40}  last flop")
    for entry in chains:
        first = entry["flops"][0] if entry["flops"] else "-"
        last = entry["flops"][-1] if entry["flops"] else "-"
        lines.append(f"{entry['chain']:>5}  {entry['clock']:8}  {entry['length']:>6}  {entry['buffers']:>7}  "
                     f"{'yes' if entry['inverted'] else 'no':8}  {first:40}  {last}")
        for problem in entry["problems"]:
            lines.append(f"{'':>5}  problem: {problem}")
    core = [entry["length"] for entry in chains if entry["chain"] != REGISTER_CHAIN]
    lines.append("")
    lines.append(f"Core chains: {min(core)} to {max(core)} flops, mean {mean:.1f}, "
                 f"limit {BALANCE:.0%} from the mean")
    chained = sum(entry["length"] for entry in chains)
    lines.append(f"Scan flops: {scan_flops} in the netlist, {chained} on the chains")
    lines.append(f"Cells simulated: {len(netlist.instances)}")
    clashes = len(set(netlist.instances) & set(netlist.wires))
    if clashes:
        lines.append(f"Names that stand for both an instance and a net: {clashes}")
    for master, count in sorted(netlist.dropped.items()):
        lines.append(f"Dropped from the simulation copy: {count} {master}")
    for problem in problems:
        lines.append(f"Problem: {problem}")
    return lines


# The exit code is 0 once the outputs are written, whatever the checks found,
# because the report step judges the run. It is 2 when they cannot be written.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=CORE_CHAINS + 1)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        for path in [arguments.netlist, *arguments.models]:
            if not Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        cells = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, cells)
        unmodelled = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unmodelled:
            raise NetlistError(f"cells with no model: {', '.join(unmodelled)}")
        for port in ("scan_in", "scan_out"):
            direction, msb, lsb = netlist.ports.get(port, (None, None, None))
            if msb is None or abs(msb - lsb) + 1 != arguments.chains:
                raise NetlistError(f"{port} is not a {arguments.chains}-bit port")
    except NetlistError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    graph = Graph(netlist, cells)
    chains = [trace(graph, chain) for chain in range(arguments.chains)]
    problems, scan_flops, mean = check(netlist, graph, chains)

    # SIMULATION COPY AND BENCH INCLUDES
    (folder / "impatiens_pfb_sim.v").write_text(";".join(netlist.kept) + "\n")
    write_bench_includes(netlist, chains, folder)

    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    summary = {"netlist": str(arguments.netlist), "sha256": digest, "chains": chains, "problems": problems,
               "scan_flops": scan_flops, "cells": len(netlist.instances), "dropped": dict(netlist.dropped)}
    (folder / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    lines = report_lines(arguments.netlist, netlist, chains, problems, scan_flops, mean)
    (folder / "chains.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
