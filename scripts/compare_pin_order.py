#!/usr/bin/env python3
"""Compares the pin order files of a build with the committed hand-off view."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("built", type=pathlib.Path)
    arguments = parser.parse_args()
    files = sorted(arguments.handoff.glob("impatiens_pfb_pins_*.txt"))
    if not files:
        print(f"FAIL no pin order files in {arguments.handoff}")
        return 1
    failed = 0
    for expected in files:
        built = arguments.built / expected.name
        if not built.exists():
            print(f"FAIL {built}: missing")
            failed += 1
            continue
        old = expected.read_text().splitlines()
        new = built.read_text().splitlines()
        moved = [(a, b) for a, b in zip(old, new) if a != b]
        if len(old) != len(new) or moved:
            print(f"FAIL {built}: {len(moved)} lines differ from {expected}, {len(new)} lines against {len(old)}")
            for a, b in moved[:3]:
                print(f"  was: {a}\n  now: {b}")
            failed += 1
        else:
            print(f"PASS {built}: {len(new) - 1} pins as in {expected}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
