#!/usr/bin/env python3
"""Counts the instances of the kit update's banned cells in a netlist, by family."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="the updated kit's list of banned cells and their families")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    family_of = {}
    with open(arguments.banned) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"count_banned: unread line in {arguments.banned}: {line.strip()}")
            family_of[words[0]] = words[1]
    if not family_of:
        sys.exit(f"count_banned: no banned cells in {arguments.banned}")

    instances = 0
    found = collections.Counter()
    cells = collections.Counter()
    with open(arguments.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not match:
                continue
            instances += 1
            cell = match.group(1)
            if cell in family_of:
                found[family_of[cell]] += 1
                cells[cell] += 1
    if instances == 0:
        sys.exit(f"count_banned: no cell instances in {arguments.netlist}")

    for family in sorted(set(family_of.values())):
        print(f"{family:10s} {found[family]:7d}")
    for cell, count in sorted(cells.items()):
        print(f"  {cell} {count}")
    total = sum(found.values())
    print(f"{total} banned instances among {instances} cells of {arguments.netlist}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
