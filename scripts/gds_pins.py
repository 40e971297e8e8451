#!/usr/bin/env python3
"""Copies the top cell's pin shapes in a GDS to the drawing datatype of their layer."""

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True, help="top cell, whose pins are copied")
    args = parser.parse_args()

    # The layout is streamed with pin shapes on datatype 16 only, and a top's
    # wires on datatype 20 can stop short of a pin that has no drawn metal.
    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.source}")

    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in METALS:
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(index)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()
        print(f"gds_pins: {METALS[info.layer]} {shapes.size()} pin shapes")
    if copied == 0:
        sys.exit(f"gds_pins: no pin shapes on datatype {PIN_DATATYPE} in {args.top}")

    layout.write(args.target)
    print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}, written to {args.target}")


if __name__ == "__main__":
    main()
