#!/usr/bin/env python3
"""Holds the facts of the last layout stage against signoff/pending."""

import argparse
import re
import sys

# Misses that may stand while signoff/pending lists them, by the row's key.
LISTABLE = {
    "setup_slow_wns": "flow-setup-slow",
    "setup_fast_wns": "flow-setup-fast",
    "hold_slow_wns": "flow-hold-slow",
    "hold_fast_wns": "flow-hold-fast",
    "router_violations": "flow-router-drc",
}

# Faults that no row can excuse.
NEVER = ["placement_errors", "illegal_macros", "unconnected_supply_pins", "unrouted_nets"]


def read_summaries(paths):
    facts = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\w+) (-?[0-9.]+)\s*", line)
                if not match:
                    sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
                facts[match.group(1)] = float(match.group(2))
    return facts


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def count_router_violations(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.lstrip().lower().startswith("violation type"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--routed", action="store_true", help="the stage is past detailed routing")
    parser.add_argument("--drc-report", help="the router's violation report")
    parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()

    facts = read_summaries(arguments.summaries)
    pending = read_pending(arguments.pending)
    if arguments.routed:
        if not arguments.drc_report:
            sys.exit("a routed stage needs the router's violation report")
        facts["router_violations"] = count_router_violations(arguments.drc_report)

    required = NEVER[:-1] + [key for key in LISTABLE if key != "router_violations"]
    if arguments.routed:
        required += ["unrouted_nets", "router_violations"]
    failed = 0
    for key in required:
        if key not in facts:
            print(f"FAIL {key}: missing from the stage summary")
            failed += 1

    for key in NEVER:
        if facts.get(key, 0) > 0:
            print(f"FAIL {key}: {facts[key]:g}")
            failed += 1

    for key, row in LISTABLE.items():
        if key not in facts:
            continue
        value = facts[key]
        missed = value < 0 if key.endswith("_wns") else value > 0
        if missed and row not in pending:
            print(f"FAIL {key}: {value:g}, and signoff/pending has no row {row}")
            failed += 1
        elif missed:
            print(f"OPEN {key}: {value:g}, listed as {row}")
        elif row in pending:
            print(f"FAIL {key}: {value:g} is met, so the row {row} must go")
            failed += 1
        else:
            print(f"PASS {key}: {value:g}")

    print(f"stage check: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
