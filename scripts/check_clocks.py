#!/usr/bin/env python3
"""Holds the clock trees of a stage report to their insertion delay, skew, size, depth and slew budgets."""

import argparse
import re
import sys

# BUDGETS

# Largest insertion delay and largest spread of the register and SRAM
# clock-pin arrivals at the slow corner, in ns. The other corners are
# printed only.
BUDGETS = {
    "clk_core": {"insertion": 4.0, "skew": 0.40},
    "clk_reg": {"insertion": 3.0, "skew": 2.5},
}

# Cells of the tree (buffers, inverters, delay cells and gate copies; the
# original clock gates belong to the logic), stages from the port to the
# deepest sink, and the worst slew at a load of a tree net, in ns, at the slow
# corner.
TREE_BUDGETS = {
    "clk_core": {"cells": 2500, "stages": 8, "net_slew": 0.40},
}
# Every budget is judged on the routed layout with extracted parasitics.
JUDGED_CORNER = "slow"

CLOCK_LINE = re.compile(
    r"clock (\S+): (\d+) register clock pins, latency (-?[\d.]+) to (-?[\d.]+) ns, "
    r"mean (-?[\d.]+) ns, largest clock pin slew (-?[\d.]+) ns$")
TREE_LINE = re.compile(
    r"clock tree (\S+): (\d+) cells, (\d+) buffers \(([^)]*)\), (\d+) inverters, "
    r"(\d+) clock gates \((\d+) originals, (\d+) copies\), (\d+) others \(([^)]*)\), stages (\d+) to (\d+)$")
TREE_NETS_LINE = re.compile(r"clock tree (\S+) nets: (\d+) nets, worst slew ([\d.]+) ns at (\S+)$")
HEADER_LINE = re.compile(r"stage (\S+), corner (\S+), parasitics (\S+)$")


def read_report(path):
    header = None
    clocks = {}
    trees = {}
    tree_nets = {}
    unread = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = HEADER_LINE.match(line)
            if match:
                header = match.groups()
                continue
            if not line.startswith("clock "):
                continue
            match = CLOCK_LINE.match(line)
            if match:
                name, pins, low, high, mean, slew = match.groups()
                clocks[name] = {"pins": int(pins), "low": float(low), "high": float(high),
                                "mean": float(mean), "slew": float(slew)}
                continue
            match = TREE_LINE.match(line)
            if match:
                (name, cells, buffers, masters, inverters, gates, originals, copies, others, other_masters,
                 fewest, most) = match.groups()
                trees[name] = {"cells": int(cells), "buffers": int(buffers), "masters": masters,
                               "inverters": int(inverters), "gates": int(gates), "originals": int(originals),
                               "copies": int(copies), "others": int(others), "other_masters": other_masters,
                               "fewest": int(fewest), "most": int(most)}
                continue
            match = TREE_NETS_LINE.match(line)
            if match:
                name, nets, slew, net = match.groups()
                tree_nets[name] = {"nets": int(nets), "slew": float(slew), "net": net}
                continue
            unread.append(line)
    return header, clocks, trees, tree_nets, unread


def read_pending(path):
    keys = set()
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", help="signoff/pending, whose rows LEVEL-clock-ITEM let a budget miss stand")
    parser.add_argument("--level", default="frozen", help="the level's name in the pending rows")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)
    failed = 0
    judged = False

    # A budget miss may stand while signoff/pending lists its row; a listed
    # budget that is met fails, so that the row goes.
    def item(ok, text, budget=None):
        nonlocal failed
        row = f"{arguments.level}-clock-{budget}" if budget else None
        if row and row in pending:
            print(f"{'FAIL' if ok else 'OPEN'} {text}{', so the row ' + row + ' must go' if ok else ', listed as ' + row}")
            failed += ok
            return
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failed += 1

    for path in arguments.reports:
        header, clocks, trees, tree_nets, unread = read_report(path)
        if header is None:
            item(False, f"{path}: no stage header")
            continue
        stage, corner, parasitics = header
        item(not unread, f"{stage} {corner}: {len(unread)} unread clock lines {unread[:2]}")
        if corner == JUDGED_CORNER:
            item(parasitics == "extracted", f"{stage} {corner}: parasitics {parasitics} (judged on extracted)")
        for name, budget in BUDGETS.items():
            clock = clocks.get(name)
            if clock is None:
                item(False, f"{stage} {corner} {name}: no clock line")
                continue
            if clock["pins"] == 0:
                item(False, f"{stage} {corner} {name}: no register clock pins")
                continue
            skew = clock["high"] - clock["low"]
            where = f"{stage} {corner} {name}"
            insertion = (f"{where}: {clock['pins']} pins, insertion delay {clock['high']:.3f} ns "
                         f"(budget {budget['insertion']:.2f}), parasitics {parasitics}")
            spread = f"{where}: skew {skew:.3f} ns (budget {budget['skew']:.2f}), parasitics {parasitics}"
            if corner == JUDGED_CORNER:
                judged = True
                item(clock["high"] <= budget["insertion"], insertion, "insertion" if name == "clk_core" else None)
                item(skew <= budget["skew"], spread, "skew" if name == "clk_core" else None)
            else:
                print(f"INFO {insertion}")
                print(f"INFO {spread}, largest clock pin slew {clock['slew']:.3f} ns")

        for name, budget in TREE_BUDGETS.items():
            where = f"{stage} {corner} {name} tree"
            tree = trees.get(name)
            nets = tree_nets.get(name)
            if corner != JUDGED_CORNER:
                if tree and nets:
                    print(f"INFO {where}: {tree['cells']} cells, stages {tree['fewest']} to {tree['most']}, "
                          f"worst net slew {nets['slew']:.3f} ns at {nets['net']}")
                continue
            if tree is None:
                item(False, f"{where}: no clock tree line")
            else:
                kinds = (f"{tree['buffers']} buffers ({tree['masters']}), {tree['inverters']} inverters, "
                         f"{tree['gates']} clock gates ({tree['originals']} originals, {tree['copies']} copies), "
                         f"{tree['others']} others ({tree['other_masters']})")
                added = tree["buffers"] + tree["inverters"] + tree["copies"] + tree["others"]
                item(added <= budget["cells"],
                     f"{where}: {added} tree cells without the original gates (budget {budget['cells']}): {kinds}",
                     "cells")
                item(tree["most"] <= budget["stages"],
                     f"{where}: stages {tree['fewest']} to {tree['most']} (budget {budget['stages']})", "stages")
            if nets is None:
                item(False, f"{where}: no clock tree nets line")
            else:
                item(nets["slew"] <= budget["net_slew"],
                     f"{where}: {nets['nets']} nets, worst slew {nets['slew']:.3f} ns at {nets['net']} "
                     f"(budget {budget['net_slew']:.2f}), parasitics {parasitics}", "net-slew")

    item(judged, f"a {JUDGED_CORNER} corner report was read")
    print(f"{failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL check_clocks could not run: {error!r}")
        sys.exit(1)
