#!/usr/bin/env python3
"""Summarizes the clk_core clock pin arrivals that flow/clock_arrivals.tcl writes.

Prints the spread, its percentiles, the largest share of pins that fits in a
window of the skew budget, and how many pins, leaf drivers, local drivers and
taps lie earlier than the latest arrival less the budget: the pins that a
balancing toward the latest one would have to delay.
"""

import argparse
import bisect
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--window", type=float, default=0.40, help="skew budget, ns")
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_arrivals: {args.table} holds no pins")
    for row in rows:
        try:
            row["arrival"] = float(row["arrival_ns"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"clock_arrivals: unreadable row {row}")
        if not row.get("leaf_driver") or not row.get("tap"):
            sys.exit(f"clock_arrivals: row without a driver or tap: {row}")

    arrivals = sorted(row["arrival"] for row in rows)
    count = len(arrivals)
    earliest, latest = arrivals[0], arrivals[-1]
    print(f"{count} clock pins, arrival {earliest:.3f} to {latest:.3f} ns, spread {latest - earliest:.3f} ns")
    percentiles = (0.5, 1, 5, 50, 95, 99, 99.5)
    print("percentiles " + ", ".join(
        f"{p}%: {arrivals[min(count - 1, int(count * p / 100))]:.3f}" for p in percentiles))
    spread_1_99 = arrivals[int(count * 0.99)] - arrivals[int(count * 0.01)]
    print(f"1st to 99th percentile: {spread_1_99:.3f} ns")

    best, best_start = 0, earliest
    for index, start in enumerate(arrivals):
        held = bisect.bisect_right(arrivals, start + args.window) - index
        if held > best:
            best, best_start = held, start
    print(f"largest window of {args.window:.2f} ns holds {best} pins ({100.0 * best / count:.1f}%), "
          f"from {best_start:.3f} ns")

    floor = latest - args.window
    early = [row for row in rows if row["arrival"] < floor]
    print(f"earlier than {floor:.3f} ns (latest less {args.window:.2f}): {len(early)} pins under "
          f"{len({row['leaf_driver'] for row in early})} of {len({row['leaf_driver'] for row in rows})} leaf drivers, "
          f"{len({row['local_driver'] for row in early})} local drivers and "
          f"{len({row['tap'] for row in early})} of {len({row['tap'] for row in rows})} taps")
    for margin in (0.05, 0.10):
        late = sum(1 for value in arrivals if value > latest - margin)
        print(f"within {margin:.2f} ns of the latest: {late} pins")


if __name__ == "__main__":
    main()
