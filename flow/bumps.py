#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bumps.py
# Supply bump sites and their feed points
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict


def read_def(path):
    """Die, placed components and the special wires of each supply net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                         text).groups()]
    die = tuple(v / units for v in numbers)

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / units, int(y) / units)

    straps = defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 block):
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            straps[(net, layer)].append((int(width) / units, x1 / units, y1 / units, x2 / units, y2 / units))
    return die, components, straps


def read_size(lef_files, master):
    for path in lef_files:
        match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master),
                          open(path).read(), re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"bumps: no size of {master} in the LEF files")


def points_under(straps, x, y, half, step):
    """Points every step along each strap that passes under a square pad."""
    points = []
    for width, x1, y1, x2, y2 in straps:
        if x1 == x2 and abs(x1 - x) <= half - width / 2:
            low, high = max(min(y1, y2), y - half), min(max(y1, y2), y + half)
            count = int((high - low) / step) + 1
            points += [(x1, low + (high - low) * (k + 0.5) / count) for k in range(count) if high > low]
        elif y1 == y2 and abs(y1 - y) <= half - width / 2:
            low, high = max(min(x1, x2), x - half), min(max(x1, x2), x + half)
            count = int((high - low) / step) + 1
            points += [(low + (high - low) * (k + 0.5) / count, y1) for k in range(count) if high > low]
    return points


# ===========================================================================
# Top: bumps over the die
# ===========================================================================

def top_sites(args, die, components):
    """Sites on the bump pitch, with one column over the east strip and the
    rows centred on the die. Power and ground alternate in both directions,
    and a power site over the switched lanes feeds the switched rail."""
    width, height = read_size(args.lef, args.block)
    lanes = sorted((c for c in components.items() if c[1][0] == args.block), key=lambda c: c[0])
    if not lanes:
        sys.exit(f"bumps: no instance of {args.block}")
    lane_east = max(x for _, (_, x, _) in lanes) + width
    switched = [(x, y, x + width, y + height) for name, (_, x, y) in lanes if name in args.switched]
    area = (min(b[0] for b in switched), min(b[1] for b in switched),
            max(b[2] for b in switched), max(b[3] for b in switched))

    pitch = args.pitch
    half = args.pad / 2
    east_column = (lane_east + die[2]) / 2
    first_x = east_column - pitch * math.floor((east_column - die[0] - half) / pitch)
    columns = [first_x + pitch * k for k in range(int((die[2] - half - first_x) / pitch) + 1)]

    # Every row whose pads fit on the die, so that the edge rows of the west
    # column and the east strip have bumps of their own
    rows_count = int((die[3] - die[1] - args.pad) / pitch) + 1
    first_y = (die[1] + die[3]) / 2 - pitch * (rows_count - 1) / 2
    rows = [first_y + pitch * k for k in range(rows_count)]

    # A power pad that reaches over the rail gap would stand on both rails,
    # so its site stays empty.
    sites = []
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            inside = area[0] <= x - half and x + half <= area[2] and area[1] <= y - half and y + half <= area[3]
            touches = x + half > area[0] and x - half < area[2] and y + half > area[1] and y - half < area[3]
            if (i + j) % 2:
                net = args.ground
            elif inside:
                net = args.switched_net
            elif touches:
                continue
            else:
                net = args.power
            sites.append((net, x, y))
    return sites, args.top_layer


# ===========================================================================
# Lane: feeds where the top's straps cross the lane's pins
# ===========================================================================

def lane_sites(args, die, straps):
    sites = []
    for net in (args.power, args.ground):
        for width, x1, y1, x2, y2 in straps[(net, args.top_layer)]:
            if y1 != y2 or x2 - x1 < args.pitch:
                continue
            offset = args.feed_offset if net == args.ground else args.feed_offset + args.feed_shift
            x = min(x1, x2) + offset
            while x < max(x1, x2):
                sites.append((net, x, y1))
                x += args.pitch
    return sites


# ===========================================================================
# Output
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["top", "lane"], required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--block", default="cpr_lane")
    parser.add_argument("--switched", nargs="*", default=[])
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--switched-net", default="VDD_SW")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--feed-offset", type=float, default=0.0)
    parser.add_argument("--feed-shift", type=float, default=0.0)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", required=True, help="stem of the written files")
    args = parser.parse_args()

    die, components, straps = read_def(args.def_file)

    # A top bump feeds the straps of its net under the pad; a lane is fed
    # at single points on its pins.
    if args.level == "top":
        sites, layer = top_sites(args, die, components)
        points = {}
        for net, x, y in sites:
            under = points_under(straps[(net, layer)], x, y, args.pad / 2, args.step)
            points[(net, x, y)] = [(px, py) for px, py in under
                                   if die[0] <= px <= die[2] and die[1] <= py <= die[3]]
            if not points[(net, x, y)]:
                sys.exit(f"bumps: no {net} strap on {layer} under the pad at ({x:.1f}, {y:.1f})")
        point_size = max(w for net in {s[0] for s in sites} for w, *_ in straps[(net, layer)])
    else:
        sites = lane_sites(args, die, straps)
        layer = args.top_layer
        points = {site: [site[1:]] for site in sites}
        point_size = max(w for net in (args.power, args.ground) for w, *_ in straps[(net, layer)])

    with open(args.out + ".tsv", "w") as out:
        out.write("net\tx_um\ty_um\tpoints\n")
        for (net, x, y), feed in points.items():
            out.write(f"{net}\t{x:.3f}\t{y:.3f}\t{len(feed)}\n")

    nets = sorted({net for net, _, _ in points})
    for net in nets:
        volts = 0.0 if net == args.ground else args.volts
        with open(f"{args.out}.{net}.vsrc", "w") as out:
            for (site_net, _, _), feed in points.items():
                if site_net == net:
                    for x, y in feed:
                        out.write(f"{x:.3f}, {y:.3f}, {point_size:.3f}, {volts}\n")

    with open(args.out + ".toml", "w") as out:
        out.write("[power]\n")
        for net in nets:
            feed = [f'["{layer}", {x:.3f}, {y:.3f}]'
                    for (site_net, _, _), points_of in points.items() if site_net == net
                    for x, y in points_of]
            out.write(f"sources.{net} = [\n  " + ",\n  ".join(feed) + ",\n]\n")

    counts = {net: sum(1 for n, _, _ in points if n == net) for net in nets}
    print("bumps: " + ", ".join(f"{counts[net]} {net}" for net in nets)
          + f", {sum(len(f) for f in points.values())} feed points on {layer}")


if __name__ == "__main__":
    sys.exit(main())
