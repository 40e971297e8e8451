#!/usr/bin/env python3
"""Holds the clock trees of a stage report to their insertion delay and skew budgets."""

import argparse
import re
import sys

# BUDGETS

# Largest insertion delay and largest spread of the register clock-pin
# arrivals at the slow corner, in ns. The other corners are printed only.
BUDGETS = {
    "clk_core": {"insertion": 7.0, "skew": 0.94},
    "clk_reg": {"insertion": 3.0, "skew": 2.5},
}
JUDGED_CORNER = "slow"

CLOCK_LINE = re.compile(
    r"clock (\S+): (\d+) register clock pins, latency (-?[\d.]+) to (-?[\d.]+) ns, "
    r"mean (-?[\d.]+) ns, largest clock pin slew (-?[\d.]+) ns$")
HEADER_LINE = re.compile(r"stage (\S+), corner (\S+), parasitics (\S+)$")


def read_report(path):
    header = None
    clocks = {}
    unread = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = HEADER_LINE.match(line)
            if match:
                header = match.groups()
                continue
            if line.startswith("clock "):
                match = CLOCK_LINE.match(line)
                if not match:
                    unread.append(line)
                    continue
                name, pins, low, high, mean, slew = match.groups()
                clocks[name] = {"pins": int(pins), "low": float(low), "high": float(high),
                                "mean": float(mean), "slew": float(slew)}
    return header, clocks, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    judged = False

    def item(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failed += 1

    for path in arguments.reports:
        header, clocks, unread = read_report(path)
        if header is None:
            item(False, f"{path}: no stage header")
            continue
        stage, corner, parasitics = header
        item(not unread, f"{stage} {corner}: {len(unread)} unread clock lines {unread[:2]}")
        for name, budget in BUDGETS.items():
            clock = clocks.get(name)
            if clock is None:
                item(False, f"{stage} {corner} {name}: no clock line")
                continue
            if clock["pins"] == 0:
                item(False, f"{stage} {corner} {name}: no register clock pins")
                continue
            skew = clock["high"] - clock["low"]
            text = (f"{stage} {corner} {name}: {clock['pins']} pins, insertion delay {clock['high']:.3f} ns "
                    f"(budget {budget['insertion']:.2f}), skew {skew:.3f} ns (budget {budget['skew']:.2f}), "
                    f"parasitics {parasitics}")
            if corner == JUDGED_CORNER:
                judged = True
                item(clock["high"] <= budget["insertion"] and skew <= budget["skew"], text)
            else:
                print(f"INFO {text}")

    item(judged, f"a {JUDGED_CORNER} corner report was read")
    print(f"{failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL check_clocks could not run: {error!r}")
        sys.exit(1)
