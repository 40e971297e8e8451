#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION_TARGET = 0.55
UTILIZATION_TOLERANCE = 0.03
FROZEN_TOLERANCE = 0.005
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")
ASPECT = 1.3
NOTCH_WIDTH_SHARE = 0.4
NOTCH_HEIGHT_SHARE = 0.45
SEND_START_LIMIT = 40.0
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_COUNT = 14
ORIENTATIONS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
CORE_CHAINS = 16
BALANCE = 1.10
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$")

EDGE_OF_PORT = [
    (r"fft_tx_", "notch south-facing"),
    (r"fft_rx_", "notch west-facing"),
    (r"chn_", "south"),
    (r"(clk_|rst_|smp_|reg_|scan_|test_mode)", "west"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


# READERS

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 1 and words[0] == "CLASS":
                    sizes.setdefault("class:" + macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": [], "die": None, "units": None, "routed": set()}
    with open(path) as handle:
        lines = handle.read().splitlines()
    section = None
    body = []
    for line in lines:
        stripped = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if match:
                section, body = match.group(1), []
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                design["die"] = [(int(x), int(y)) for x, y in points]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif stripped.startswith("END " + section):
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = words[1]
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
            }
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["routed"].add(layer)
        elif section == "SPECIALNETS":
            wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", statement, maxsplit=1)
            segments = re.split(r"\s+NEW\s+", wiring[1].rstrip(" ;")) if len(wiring) > 1 else []
            design["special"][name] = sorted(" ".join(segment.split()) for segment in segments)


# GEOMETRY

def outline(design):
    units = design["units"]
    points = design["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    inner = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    return units, width, height, inner


def core_area(design):
    """Area of the L-shaped core, as the envelope of the rows at each height."""
    envelope = {}
    for _, x, y, _, count, step in design["rows"]:
        low, high = envelope.get(y, (x, x + count * step))
        envelope[y] = (min(low, x), max(high, x + count * step))
    heights = sorted(envelope)
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    return sum((high - low) * row_height for low, high in envelope.values())


def edge_of(x, y, width, height, notch_x, notch_y, tolerance):
    near = lambda a, b: abs(a - b) <= tolerance
    if near(x, 0):
        return "west"
    if near(y, 0):
        return "south"
    if near(y, notch_y) and x >= notch_x - tolerance:
        return "notch south-facing"
    if near(x, notch_x) and y >= notch_y - tolerance:
        return "notch west-facing"
    if near(x, width):
        return "east"
    if near(y, height):
        return "north"
    return "inside"


# SCAN CHAINS

def trace_chains(design, report):
    pins_by_instance = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_by_instance.setdefault(instance, {})[pin] = net
    components = design["components"]

    def next_stops(net, seen):
        stops = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if pin == "SCD":
                stops.append(("flop", instance))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = pins_by_instance[instance].get("X") or pins_by_instance[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    stops.extend(next_stops(output, seen))
        return stops

    port_nets = {pin: net for net, connections in design["nets"].items() for inst, pin in connections if inst == "PIN"}
    chains = {}
    for index in range(CORE_CHAINS + 1):
        start = f"scan_in[{index}]"
        net = port_nets.get(start) or port_nets.get(start.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            report.item(False, f"scan chain {index}", f"{start} drives nothing")
            continue
        flops = []
        while True:
            stops = next_stops(net, {net})
            if len(stops) != 1:
                report.item(False, f"scan chain {index}", f"{len(stops)} next stops after {len(flops)} flops")
                break
            kind, name = stops[0]
            if kind == "port":
                ending = int(re.search(r"(\d+)", name).group(1))
                report.item(ending == index, f"scan chain {index}", f"{len(flops)} flops, ends at {name}")
                chains[index] = flops
                break
            if name in flops:
                report.item(False, f"scan chain {index}", f"loops back to {name}")
                break
            flops.append(name)
            net = pins_by_instance[name].get("Q")
    return chains


# CHECKS

def compare_frozen(design, frozen, report):
    """The macros and the power grid against the frozen layout, for the ECO."""
    srams = {n: c for n, c in frozen["components"].items() if c["master"] == SRAM}
    moved = [n for n, c in srams.items()
             if n not in design["components"]
             or any(design["components"][n][key] != c[key] for key in ("master", "x", "y", "orient", "status"))]
    report.item(len(srams) == SRAM_COUNT and not moved, "frozen macros",
                f"{len(moved)} of {len(srams)} SRAMs differ from the frozen layout {moved[:3]}")
    moved_pins = [n for n, p in frozen["pins"].items() if design["pins"].get(n) != p]
    extra_pins = sorted(set(design["pins"]) - set(frozen["pins"]))
    report.item(frozen["pins"] and not moved_pins and not extra_pins, "frozen pins",
                f"{len(moved_pins)} of {len(frozen['pins'])} pins differ from the frozen layout {moved_pins[:3]}, "
                f"{len(extra_pins)} new {extra_pins[:3]}")
    grid = [n for n in frozen["special"] if n in ("VDD", "VSS")]
    changed = []
    for name in grid:
        before, after = frozen["special"][name], design["special"].get(name, [])
        if before != after:
            extra = sorted(set(after) - set(before))
            gone = sorted(set(before) - set(after))
            changed.append(f"{name}: {len(gone)} shapes gone {gone[:1]}, {len(extra)} new {extra[:1]}")
    shapes = sum(len(frozen["special"][name]) for name in grid)
    report.item(len(grid) == 2 and shapes > 0 and not changed, "frozen grid",
                f"{len(changed)} of {len(grid)} supply nets differ in {shapes} frozen shapes {changed[:2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--frozen", help="the frozen layout's DEF, whose macros and grid must stand unchanged")
    arguments = parser.parse_args()
    report = Report()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    for part in ("units", "die"):
        if not design[part]:
            report.item(False, "DEF", f"no {part.upper()}")
            return 1
    if not design["components"] or not design["pins"] or not design["nets"] or not design["rows"]:
        report.item(False, "DEF", "components, pins, nets or rows missing")
        return 1

    units, width, height, inner = outline(design)
    micron = lambda value: value / units

    # Outline
    shaped = len(design["die"]) == 6 and len(inner) == 1
    report.item(shaped, "outline", f"{len(design['die'])} vertices, notch corner {[(micron(x), micron(y)) for x, y in inner]}")
    if not shaped:
        return 1
    notch_x, notch_y = inner[0]
    report.item(abs(width / height - ASPECT) <= 0.01, "aspect", f"{micron(width):.1f} x {micron(height):.1f} um, {width / height:.3f}")
    notch_ok = abs((width - notch_x) / width - NOTCH_WIDTH_SHARE) <= 0.005 and abs((height - notch_y) / height - NOTCH_HEIGHT_SHARE) <= 0.005
    report.item(notch_ok, "notch", f"x from {notch_x / width:.3f} W, y from {notch_y / height:.3f} H")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        if FILL.match(component["master"]):
            continue
        cell_area += size[0] * size[1]
        if component["master"] == SRAM:
            macro_area += size[0] * size[1]
    core = core_area(design) / units ** 2
    utilization = cell_area / core if core else 0.0
    report.item(not unknown, "cell sizes", f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    measured = f"{100 * utilization:.1f}% of the L-shaped core ({core:.0f} um2), target {100 * UTILIZATION_TARGET:.0f}%"
    frozen_area = settings.get("FLOORPLAN_CELL_AREA", "")
    if frozen_area:
        # The outline follows from the frozen area, the tree and its repair come
        # after placement, and the routed layout must land on the target.
        frozen = (float(frozen_area) + macro_area) / core if core else 0.0
        report.item(abs(frozen - UTILIZATION_TARGET) <= FROZEN_TOLERANCE, "frozen outline",
                    f"{float(frozen_area):.0f} um2 of cells and taps with the macros fill {100 * frozen:.1f}% of the core")
        if arguments.routed:
            report.item(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "utilization", f"routed, {measured}")
        else:
            report.item(utilization <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE, "utilization", f"placed, {measured}")
    else:
        report.item(abs(utilization - float(settings.get("FLOORPLAN_UTILIZATION", "0"))) <= UTILIZATION_TOLERANCE
                    and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "utilization", measured)
    report.item(settings.get("FLOORPLAN_UTILIZATION") == str(UTILIZATION_TARGET), "utilization setting",
                f"FLOORPLAN_UTILIZATION = {settings.get('FLOORPLAN_UTILIZATION')}")

    # Keep-outs
    in_notch = lambda x, y: x > notch_x and y > notch_y
    intruders = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        size = sizes.get(component["master"], (0, 0))
        right = component["x"] + size[0] * units if component["orient"] in ("N", "S", "FN", "FS") else component["x"] + size[1] * units
        top = component["y"] + size[1] * units if component["orient"] in ("N", "S", "FN", "FS") else component["y"] + size[0] * units
        if right > notch_x and top > notch_y:
            intruders.append(name)
    report.item(not intruders, "notch keep-out", f"{len(intruders)} instances reach into the notch {intruders[:3]}")
    rows_in_notch = [row for row in design["rows"] if in_notch(row[1] + row[4] * row[5], row[2] + 1)]
    report.item(not rows_in_notch, "notch rows", f"{len(rows_in_notch)} rows reach into the notch")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.item(not unplaced, "placement", f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Pins
    wrong_side, wrong_layer, unplaced_pins = [], [], []
    tolerance = 2 * units
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            unplaced_pins.append(name)
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {pin['layer']}")
        side = edge_of(pin["x"], pin["y"], width, height, notch_x, notch_y, tolerance)
        expected = next((edge for pattern, edge in EDGE_OF_PORT if re.match(pattern, name)), None)
        if side != expected:
            wrong_side.append(f"{name} on {side}")
    report.item(not unplaced_pins, "pins placed", f"{len(unplaced_pins)} unplaced {unplaced_pins[:3]}")
    report.item(not wrong_side, "pin sides", f"{len(wrong_side)} pins off their interface's edge {wrong_side[:4]}")
    report.item(not wrong_layer, "pin layers", f"{len(wrong_layer)} pins above met4 {wrong_layer[:4]}")

    sram_bottoms = [c["y"] for c in design["components"].values() if c["master"] == SRAM and c["y"] is not None and c["x"] < notch_x]
    south_band_top = min(sram_bottoms) if sram_bottoms else 0
    late = [n for n, p in design["pins"].items() if re.match(r"(smp_|reg_)", n) and p["y"] is not None and p["y"] > south_band_top]
    report.item(not late, "south band pins", f"{len(late)} sample or register pins above the south band {late[:3]}")
    # FFT return in the lower half of its edge, FFT send from the inner corner
    middle_y = notch_y + (height - notch_y) / 2
    high = [n for n, p in design["pins"].items()
            if n.startswith("fft_rx_") and p["y"] is not None and p["y"] > middle_y]
    report.item(not high, "return pins", f"{len(high)} FFT return pins in the upper half of their edge {high[:3]}")
    send_x = [micron(p["x"]) for n, p in design["pins"].items() if n.startswith("fft_tx_") and p["x"] is not None]
    send_start = min(send_x) if send_x else None
    report.item(send_start is not None and abs(send_start - micron(notch_x)) <= SEND_START_LIMIT, "send pins",
                f"first FFT send pin at x = {send_start} um, at most {SEND_START_LIMIT} um from the inner corner "
                f"at {micron(notch_x)} um")

    # Macros
    srams = {n: c for n, c in design["components"].items() if c["master"] == SRAM}
    report.item(len(srams) == SRAM_COUNT, "SRAM count", f"{len(srams)}")
    turned = [f"{n} {c['orient']}" for n, c in srams.items() if c["orient"] not in ORIENTATIONS]
    report.item(not turned, "SRAM orientation", f"{len(turned)} not R0, MX, MY or R180 {turned[:3]}")
    loose = [n for n, c in srams.items() if c["status"] != "FIXED"]
    report.item(not loose, "SRAM status", f"{len(loose)} not fixed {loose[:3]}")
    if arguments.frozen:
        compare_frozen(design, read_def(arguments.frozen), report)

    # Scan chains
    chains = trace_chains(design, report)
    core_lengths = [len(chains[i]) for i in range(CORE_CHAINS) if i in chains]
    if len(core_lengths) == CORE_CHAINS and min(core_lengths) > 0:
        ratio = max(core_lengths) / min(core_lengths)
        report.item(ratio <= BALANCE, "scan balance", f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops, ratio {ratio:.3f}")
    else:
        report.item(False, "scan balance", f"{len(core_lengths)} of {CORE_CHAINS} clk_core chains traced")
    report.item(len(chains.get(CORE_CHAINS, [])) > 0, "clk_reg chain", f"{len(chains.get(CORE_CHAINS, []))} flops")
    stitched = {flop for flops in chains.values() for flop in flops}
    flops = {n for n, c in design["components"].items() if re.match(r"sky130_fd_sc_hd__s?e?df", c["master"])}
    plain = [n for n in flops if not re.match(r"sky130_fd_sc_hd__s", design["components"][n]["master"])]
    report.item(not plain, "scan flops", f"{len(plain)} flops without scan {plain[:3]}")
    missing = flops - stitched
    report.item(not missing, "scan coverage", f"{len(stitched)} of {len(flops)} flops on chains")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    report.item(top == "met4", "routing layers", f"MAX_ROUTING_LAYER = {top}")
    high = sorted(layer for layer in design["routed"] if layer not in SIGNAL_LAYERS)
    report.item(not high, "signal wires", f"wires on {high}" if high else "none above met4 (wires: %s)" % (sorted(design["routed"]) or "not routed yet"))

    print(f"{report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        sys.exit(1)
