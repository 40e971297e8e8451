#!/usr/bin/env python3
"""Lists the block's signal wires that run along the notch's edges.

The FFT engine abuts both edges of the notch, so a block net that runs within
a few tracks of them can couple with the engine's wires. Reads a routed DEF
and writes, for every signal net with a wire piece within --distance um of
either notch edge (measured from the piece's centre line to the edge, width
not counted), the layer, the length that runs within that distance, and the
nearest approach. Also prints the nearest approach of any signal wire to each
notch edge: the router's keep-off from the die's edge. The notch corner is
read from the DIEAREA polygon of the DEF.

Exits 1 if the DEF has no L-shaped DIEAREA or no routed signal net.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def notch_edges(diearea):
    """The two inner edges of the L: the vertical and horizontal edge meeting at the inner corner."""
    xs = sorted(set(x for x, _ in diearea))
    ys = sorted(set(y for _, y in diearea))
    if len(diearea) != 6:
        return None
    # The inner corner is the vertex that is neither at the extreme x nor the extreme y.
    for x, y in diearea:
        if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1]):
            inner = (x, y)
            break
    else:
        return None
    x0, y0 = inner
    # The notch lies toward the larger x and y from the inner corner (north-east).
    vertical = ("west-facing edge", "x", x0, y0, ys[-1])
    horizontal = ("south-facing edge", "y", y0, x0, xs[-1])
    return inner, [vertical, horizontal]


def near(piece, edge, distance):
    """Length of the piece within distance of the edge, and the piece's nearest approach."""
    (ax, ay), (bx, by) = piece
    _, axis, at, low, high = edge
    if axis == "x":
        # Edge at x = at, from y = low to high; the block lies at x < at.
        if ax == bx:
            gap = abs(at - ax)
            lo, hi = max(min(ay, by), low), min(max(ay, by), high)
            return (max(0, hi - lo) if gap <= distance else 0), (gap if hi >= lo else None)
        gap = min(abs(at - ax), abs(at - bx))
        if low <= ay <= high:
            return 0, gap
        return 0, None
    if ay == by:
        gap = abs(at - ay)
        lo, hi = max(min(ax, bx), low), min(max(ax, bx), high)
        return (max(0, hi - lo) if gap <= distance else 0), (gap if hi >= lo else None)
    gap = min(abs(at - ay), abs(at - by))
    if low <= ax <= high:
        return 0, gap
    return 0, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--distance", type=float, default=2.0, help="um from an edge (default 2, about three met2 tracks)")
    arguments = parser.parse_args()

    units = 1000
    diearea = None
    in_nets = False
    nets = collections.defaultdict(lambda: collections.defaultdict(float))
    nearest = {}
    closest_by_edge = {}
    routed = 0
    edges = None
    with open(arguments.def_file) as handle:
        net = None
        layer = None
        last = None
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                diearea = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                found = notch_edges(diearea)
                if found is None:
                    print("FAIL: the DIEAREA is not an L of six corners")
                    return 1
                inner, edges = found
                distance = arguments.distance * units
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    layer = None
                    last = None
                tokens = stripped
                for keyword in ("+ ROUTED", "NEW", "+ FIXED", "+ COVER"):
                    pass
                parts = re.split(r"(\+ ROUTED|\bNEW\b|\+ SHAPE \S+|\+ USE \S+)", tokens)
                for part in parts:
                    if part in ("+ ROUTED", "NEW"):
                        layer = "start"
                        last = None
                        continue
                    if layer is None or not part.strip():
                        continue
                    words = part.split()
                    if layer == "start" and words:
                        layer = words[0]
                        routed += 1
                    for x, y in POINT.findall(part):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None and (x, y) != last:
                            for edge in edges:
                                length, gap = near((last, (x, y)), edge, distance)
                                if gap is not None:
                                    key = (net, edge[0])
                                    if length > 0:
                                        nets[(net, edge[0])][layer] += length / units
                                        nearest[key] = min(nearest.get(key, gap), gap)
                                    best = closest_by_edge.get(edge[0])
                                    if best is None or gap < best[0]:
                                        closest_by_edge[edge[0]] = (gap, net, layer)
                        last = (x, y)
                    if ";" in part:
                        layer = None
    if edges is None or routed == 0:
        print("FAIL: no L-shaped DIEAREA or no routed net in the DEF")
        return 1
    print(f"Notch inner corner at ({inner[0] / units:.2f}, {inner[1] / units:.2f}) um; "
          f"nets with wire within {arguments.distance:g} um of a notch edge:")
    count = collections.Counter()
    for (net, edge), layers in sorted(nets.items(), key=lambda item: -sum(item[1].values())):
        count[edge] += 1
        runs = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(layers.items()))
        print(f"  {edge:18s} {net:50s} {runs}; nearest {nearest[(net, edge)] / units:.3f} um")
    for name in ("west-facing edge", "south-facing edge"):
        print(f"{name}: {count[name]} nets within {arguments.distance:g} um", end="")
        if name in closest_by_edge:
            gap, net, layer = closest_by_edge[name]
            print(f"; nearest wire centre line {gap / units:.3f} um off ({net}, {layer})")
        else:
            print("; no wire runs beside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
