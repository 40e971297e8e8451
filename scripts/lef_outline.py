#!/usr/bin/env python3
"""Gives an abstract LEF the die's L-shaped outline, taken from the layout's DEF."""

import argparse
import re
import sys


def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return points
    sys.exit(f"lef_outline: no DIEAREA in {def_path}")


def rectangles_of_l(points):
    """The L as two rectangles: the full-width lower part and the west upper part."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"lef_outline: the die is no L with one notch: {points}")
    width, height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        sys.exit(f"lef_outline: no single inner corner in {points}")
    notch_x, notch_y = inner[0]
    return [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]


def clip(rect, pieces):
    x0, y0, x1, y1 = rect
    for px0, py0, px1, py1 in pieces:
        left, bottom, right, top = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
        if right > left and top > bottom:
            yield left, bottom, right, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    points = die_polygon(args.def_path)
    pieces = rectangles_of_l(points)
    with open(args.source) as handle:
        lines = handle.read().splitlines()

    # Obstructions are cut back to the L, so that nothing of the block covers
    # the notch, where the top places the FFT engine. The OVERLAP layer gives
    # the outline itself.
    out = []
    in_obs = False
    clipped = 0
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
            out.append(line)
            out.append("    LAYER OVERLAP ;")
            out.append("     POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in points) + " ;")
            continue
        if in_obs and line.strip() == "END":
            in_obs = False
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line) if in_obs else None
        if match:
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = list(clip(rect, pieces))
            if parts != [rect]:
                clipped += 1
            for part in parts:
                out.append(f"{match.group(1)}RECT  " + " ".join(f"{value:g}" for value in part) + " ;")
            continue
        out.append(line)

    if not any("LAYER OVERLAP" in line for line in out):
        sys.exit(f"lef_outline: no OBS section in {args.source}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"lef_outline: outline of {len(points)} vertices, {clipped} obstructions cut back to it")


if __name__ == "__main__":
    main()
