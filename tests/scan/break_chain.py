#!/usr/bin/env python3
"""Writes a copy of the simulation netlist with two scan connections of one chain swapped."""

import argparse
import json
import re
import sys
from pathlib import Path


def scd_span(text, flop):
    """Start and end of the net text on the SCD pin of one instance."""
    head = re.search(r"^ *\S+\s+" + re.escape(flop) + r"\s*\(", text, re.M)
    if not head:
        raise SystemExit(f"break_chain: {flop} not found")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, head.end(), end)
    if not pin:
        raise SystemExit(f"break_chain: {flop} has no SCD connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the same netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="JSON file naming the chain and its length after the swap")
    arguments = parser.parse_args()

    table = json.loads(Path(arguments.chains).read_text())
    flops = table["chains"][arguments.chain]["flops"]
    if len(flops) < 3:
        raise SystemExit(f"break_chain: chain {arguments.chain} has {len(flops)} flops")
    # The flops a third and two thirds of the way along trade their SCD nets.
    # The chain from scan_in then skips the stretch between them, which closes
    # on itself, so its pattern comes out that many shifts early.
    first, second = len(flops) // 3, 2 * len(flops) // 3

    text = Path(arguments.netlist).read_text()
    spans = sorted([scd_span(text, flops[first]), scd_span(text, flops[second])])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    Path(arguments.out).write_text(text)

    length = len(flops)
    record = {"chain": arguments.chain, "length": length, "remaining": length - (second - first),
              "swapped": [flops[first], flops[second]]}
    Path(arguments.record).write_text(json.dumps(record, indent=1) + "\n")
    print(f"break_chain: chain {arguments.chain} SCD nets of flops {first} and {second} swapped "
          f"({flops[first]}, {flops[second]}); {length - (second - first)} of {length} flops "
          f"remain between scan_in and scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
