#!/usr/bin/env python3
"""Compares the updated kit with the installed one: raised capacitance, the same resistance, the banned cells marked."""

import argparse
import math
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
FACTOR = {"met1": 1.15}
DEFAULT_FACTOR = 1.10
TOLERANCE = 1e-9


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def same(value, expected):
    return math.isclose(value, expected, rel_tol=TOLERANCE, abs_tol=1e-30)


def lines_of(path):
    with open(path) as handle:
        return handle.read().splitlines()


def routing_layers(tech_lef):
    layers, name = [], None
    for line in lines_of(tech_lef):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
    return layers


def check_rules(installed, written, layers):
    """Every capacitance of metal N's tables times its layer's factor; all else equal."""
    old, new = lines_of(installed), lines_of(written)
    if len(old) != len(new):
        return f"{len(new)} lines for {len(old)}", 0
    factor = None
    resistance_table = False
    in_table = False
    rows = 0
    for number, (before, after) in enumerate(zip(old, new), 1):
        header = re.match(r"^Metal (\d+) (\w+)", before)
        if header:
            factor = FACTOR.get(layers[int(header.group(1)) - 1], DEFAULT_FACTOR)
            resistance_table = header.group(2) == "RESOVER"
        if before.startswith("DIST count"):
            in_table = True
        elif before.startswith("END DIST"):
            in_table = False
        if not in_table or before.startswith("DIST count"):
            if before.split() != after.split():
                return f"line {number} differs: {after.strip()}", rows
            continue
        values_before = [float(word) for word in before.split()]
        values_after = [float(word) for word in after.split()]
        if len(values_before) != 4 or len(values_after) != 4:
            return f"line {number}: rows of {len(values_before)} and {len(values_after)} values", rows
        scale = 1.0 if resistance_table else factor
        expected = [values_before[0], values_before[1] * scale, values_before[2] * scale, values_before[3]]
        if not all(same(a, b) for a, b in zip(values_after, expected)):
            return f"line {number}: {after.strip()} for {before.strip()} times {scale}", rows
        rows += 0 if resistance_table else 1
    return None, rows


def check_layer_rc(installed, written):
    pattern = re.compile(r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)")
    before = {m.group(1): m for m in map(pattern.match, lines_of(installed)) if m}
    after = {m.group(1): m for m in map(pattern.match, lines_of(written)) if m}
    if not before or set(before) != set(after):
        return f"layers {sorted(after)} for {sorted(before)}", 0
    for layer, match in before.items():
        factor = FACTOR.get(layer, DEFAULT_FACTOR)
        if not same(float(after[layer].group(2)), float(match.group(2)) * factor):
            return f"{layer} capacitance {after[layer].group(2)} for {match.group(2)} times {factor}", 0
        if float(after[layer].group(3)) != float(match.group(3)):
            return f"{layer} resistance {after[layer].group(3)} for {match.group(3)}", 0
    return None, len(before)


def cells_of(lines):
    """Each cell's name, body lines and whether it holds a flop group."""
    cells = {}
    name = None
    for line in lines:
        match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"flop": False, "dont_use": False}
        elif name:
            if re.match(r"^\s*ff\s*\(", line):
                cells[name]["flop"] = True
            if re.match(r"^\s*dont_use\s*:\s*true\s*;", line):
                cells[name]["dont_use"] = True
    return cells


def expected_bans(cells):
    banned = set()
    for name in cells:
        base = name.split("__", 1)[-1]
        family, _, drive = base.rpartition("_")
        if cells[name]["flop"] and drive == "1":
            banned.add(name)
        if family in ("mux4", "xor3", "xnor3") or base in ("clkbuf_1", "clkinv_1"):
            banned.add(name)
    return banned


def check_liberty(installed, written):
    old, new = lines_of(installed), lines_of(written)
    added = [line for line in new if re.match(r"^\s*dont_use\s*:\s*true\s*;", line)]
    rest = [line for line in new if not re.match(r"^\s*dont_use\s*:\s*true\s*;", line)]
    if rest != old:
        return "differs from the installed file in more than dont_use lines", set()
    cells = cells_of(new)
    marked = {name for name, cell in cells.items() if cell["dont_use"]}
    expected = expected_bans(cells_of(old))
    if marked != expected or len(added) != len(expected):
        return f"marks {len(marked)} cells, of which {len(marked - expected)} not banned, and leaves " \
               f"{len(expected - marked)} banned cells allowed {sorted(expected - marked)[:3]}", marked
    return None, marked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    arguments = parser.parse_args()
    report = Report()

    layers = routing_layers(os.path.join(arguments.platform, "lef/sky130_fd_sc_hd.tlef"))
    report.item(len(layers) == 6, "routing layers", " ".join(layers))
    rules = os.path.join(arguments.pdk_root, "sky130A/libs.tech/openlane/rules.openrcx.sky130A")
    for corner in ["min", "nom", "max"]:
        name = os.path.basename(f"{rules}.{corner}.calibre")
        problem, rows = check_rules(f"{rules}.{corner}.calibre", os.path.join(arguments.kit, "rcx", name), layers)
        report.item(problem is None and rows > 0, f"rules {corner}", problem or f"{rows} rows of capacitance raised")
    problem, count = check_layer_rc(os.path.join(arguments.platform, "setRC.tcl"), os.path.join(arguments.kit, "setRC.tcl"))
    report.item(problem is None, "layer RC", problem or f"{count} layers raised, resistance unchanged")

    lib_dir = os.path.join(arguments.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    listed = {line.split()[0] for line in lines_of(os.path.join(arguments.kit, "banned_cells.txt"))}
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        problem, marked = check_liberty(os.path.join(lib_dir, name), os.path.join(arguments.kit, "lib", name))
        if problem is None and marked != listed:
            problem = f"{len(marked)} cells marked dont_use, {len(listed)} listed in banned_cells.txt"
        report.item(problem is None, f"liberty {corner}", problem or f"{len(marked)} cells marked dont_use, as listed")

    print(f"{report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL check_kit_update could not run: {error!r}")
        sys.exit(1)
