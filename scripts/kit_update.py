#!/usr/bin/env python3
"""Builds the updated kit of the late kit update from the installed sky130hd kit."""

import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RC_CORNERS = ["min", "nom", "max"]
PREFIX = "sky130_fd_sc_hd__"

# The update's named families, besides every x1 flop and scan flop
BANNED_FAMILIES = ["mux4", "xor3", "xnor3"]
BANNED_CELLS = ["clkbuf_1", "clkinv_1"]

# Wire capacitance per unit length
CAP_FACTOR = 1.10
CAP_FACTOR_MET1 = 1.15


def fail(message):
    sys.exit(f"kit_update: {message}")


def strip_text(line):
    line = re.sub(r'"[^"]*"', '""', line)
    return re.sub(r"/\*.*?\*/", "", line)


# LIBERTY

CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?(' + PREFIX + r'[A-Za-z0-9_]+)"?\s*\)\s*\{\s*$')
FLOP_GROUP = re.compile(r"^\s*(ff|ff_bank)\s*\(")


def read_liberty(path):
    """Cells with the line of their header and whether a flop group stands directly in them."""
    with open(path) as handle:
        lines = handle.readlines()
    cells = {}
    depth = 0
    in_comment = False
    current = None
    for number, line in enumerate(lines):
        text = line
        if in_comment:
            if "*/" not in text:
                continue
            text = text.split("*/", 1)[1]
            in_comment = False
        text = strip_text(text)
        if "/*" in text:
            text = text.split("/*", 1)[0]
            in_comment = True
        match = CELL_LINE.match(line)
        if match and depth == 1:
            current = match.group(1)
            if current in cells:
                fail(f"{path}:{number + 1}: cell {current} twice")
            cells[current] = {"line": number, "flop": False}
        elif current and depth == 2 and FLOP_GROUP.match(text):
            cells[current]["flop"] = True
        depth += text.count("{") - text.count("}")
        if depth < 0:
            fail(f"{path}:{number + 1}: unbalanced braces")
        if depth <= 1:
            current = None
    if depth != 0 or in_comment:
        fail(f"{path}: ends inside a group or comment")
    if not cells:
        fail(f"{path}: no cells found")
    return lines, cells


def drive_of(base):
    match = re.match(r"^(.*)_(\d+)$", base)
    if not match:
        return base, None
    return match.group(1), int(match.group(2))


def banned_cells(cells):
    """The banned set by query: every x1 flop, and the named families and cells."""
    banned = {}
    families = set()
    for name, cell in cells.items():
        base = name[len(PREFIX):]
        family, drive = drive_of(base)
        families.add(family)
        if cell["flop"] and drive is None:
            fail(f"flop {name} has no drive suffix")
        if cell["flop"] and drive == 1:
            banned[name] = family
        elif family in BANNED_FAMILIES or base in BANNED_CELLS:
            banned[name] = family
    for family in BANNED_FAMILIES:
        if family not in families:
            fail(f"the library has no {family} family")
    for base in BANNED_CELLS:
        if PREFIX + base not in cells:
            fail(f"the library has no {base}")
    if not any(cell["flop"] for cell in cells.values()):
        fail("no flop group found in the library")
    return banned


def write_liberty(lines, cells, banned, path):
    marks = {cells[name]["line"] for name in banned}
    with open(path, "w") as handle:
        for number, line in enumerate(lines):
            handle.write(line)
            if number in marks:
                indent = re.match(r"^(\s*)", line).group(1)
                handle.write(f"{indent}    dont_use : true ;\n")


# EXTRACTION RULES

SECTION_LINE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)(\s+\d+)*\s*$")
DIST_LINE = re.compile(r"^DIST count (\d+) width (\S+)\s*$")


def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
    if not layers:
        fail(f"{tech_lef}: no routing layers")
    return layers


def layer_factor(layer):
    return CAP_FACTOR_MET1 if layer == "met1" else CAP_FACTOR


def scale_rules(source, target, layers, factors):
    """Scales the coupling and fringe capacitance of every table of each metal; resistance tables stay."""
    with open(source) as handle:
        lines = handle.readlines()
    count_line = [line for line in lines if line.startswith("LayerCount")]
    if len(count_line) != 1 or int(count_line[0].split()[1]) != len(layers):
        fail(f"{source}: layer count differs from the technology LEF's {len(layers)} routing layers")
    out = []
    kind = None
    factor = None
    remaining = None
    scaled = 0
    for number, line in enumerate(lines):
        where = f"{source}:{number + 1}"
        section = SECTION_LINE.match(line)
        dist = DIST_LINE.match(line)
        if remaining is not None:
            if line.startswith("END DIST"):
                if remaining != 0:
                    fail(f"{where}: table ends {remaining} rows early")
                remaining = None
                out.append(line)
                continue
            words = line.split()
            try:
                values = [float(word) for word in words]
            except ValueError:
                fail(f"{where}: unreadable row: {line.strip()}")
            if len(values) != 4:
                fail(f"{where}: a row of {len(values)} values")
            remaining -= 1
            if kind != "RESOVER":
                values[1] *= factor
                values[2] *= factor
                words[1] = repr(values[1])
                words[2] = repr(values[2])
                scaled += 1
            out.append(" ".join(words) + "\n")
            continue
        if section:
            metal = int(section.group(1))
            if not 1 <= metal <= len(layers):
                fail(f"{where}: metal {metal} out of range")
            kind = section.group(2)
            factor = factors[layers[metal - 1]]
        elif dist:
            if kind is None:
                fail(f"{where}: a table outside any section")
            remaining = int(dist.group(1))
        out.append(line)
    if remaining is not None:
        fail(f"{source}: ends inside a table")
    if scaled == 0:
        fail(f"{source}: no capacitance rows found")
    with open(target, "w") as handle:
        handle.writelines(out)
    return scaled


# LAYER RC OF THE FLOW

LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)\s*$")


def scale_layer_rc(source, target, factors):
    out = []
    scaled = set()
    with open(source) as handle:
        for number, line in enumerate(handle):
            match = LAYER_RC.match(line)
            if match:
                layer, capacitance, resistance = match.groups()
                if layer not in factors:
                    fail(f"{source}:{number + 1}: {layer} is no routing layer")
                value = float(capacitance) * factors[layer]
                line = f"set_layer_rc -layer {layer} -capacitance {value!r} -resistance {resistance}\n"
                scaled.add(layer)
            elif line.startswith("set_layer_rc -layer"):
                fail(f"{source}:{number + 1}: unread line: {line.strip()}")
            out.append(line)
    if scaled != set(factors):
        fail(f"{source}: layers without capacitance: {sorted(set(factors) - scaled)}")
    with open(target, "w") as handle:
        handle.writelines(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--platform", required=True, help="the flow's sky130hd platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.pdk_root:
        fail("PDK_ROOT is not set")

    lib_dir = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    rules = os.path.join(args.pdk_root, "sky130A/libs.tech/openlane/rules.openrcx.sky130A")
    tech_lef = os.path.join(args.platform, "lef/sky130_fd_sc_hd.tlef")
    set_rc = os.path.join(args.platform, "setRC.tcl")
    for folder in ["lib", "rcx"]:
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)

    # Liberty with the banned cells marked
    banned_sets = []
    for corner in CORNERS:
        name = f"{PREFIX[:-2]}__{corner}.lib"
        lines, cells = read_liberty(os.path.join(lib_dir, name))
        banned = banned_cells(cells)
        banned_sets.append(banned)
        write_liberty(lines, cells, banned, os.path.join(args.out, "lib", name))
    if any(banned != banned_sets[0] for banned in banned_sets):
        fail("the corners' libraries ban different cells")
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned_sets[0]):
            handle.write(f"{name} {banned_sets[0][name]}\n")

    # Extraction rules and the flow's layer RC
    layers = routing_layers(tech_lef)
    factors = {layer: layer_factor(layer) for layer in layers}
    for corner in RC_CORNERS:
        source = f"{rules}.{corner}.calibre"
        scale_rules(source, os.path.join(args.out, "rcx", os.path.basename(source)), layers, factors)
    scale_layer_rc(set_rc, os.path.join(args.out, "setRC.tcl"), factors)

    families = sorted(set(banned_sets[0].values()))
    print(f"kit_update: {len(banned_sets[0])} banned cells in {len(families)} families: {' '.join(families)}")
    print("kit_update: wire capacitance " + " ".join(f"{layer} x{factors[layer]:.2f}" for layer in layers))


if __name__ == "__main__":
    main()
