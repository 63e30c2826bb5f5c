#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_regions.py
# Worst setup ends of the top by start and end region
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter


def read_placement(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+ SOURCE \w+ )?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        masters[name] = match.group(2)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if match:
            pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, masters, pins


def main():
    parser = argparse.ArgumentParser(description="Count the worst setup ends of the top by the regions of their start and end.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--paths", required=True, help="paths.tsv of the flow's final report (slack, depth, start, end)")
    parser.add_argument("--block-master", default="cpr_lane")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--forbid", nargs="*", default=[], help="start patterns that must not appear among the ends")
    arguments = parser.parse_args()

    places, masters, pins = read_placement(arguments.def_file)
    lanes = [places[name] for name, master in masters.items() if master == arguments.block_master]
    if not lanes:
        sys.exit("path_regions: no lane in the DEF")
    west_edge = min(x for x, _ in lanes)
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY" % arguments.block_master, open(arguments.lane_lef).read(), re.S)
    if not size:
        sys.exit(f"path_regions: no size of {arguments.block_master} in {arguments.lane_lef}")
    east_edge = max(x for x, _ in lanes) + float(size.group(1))

    def region(point):
        name = point.rsplit("/", 1)[0] if "/" in point else point
        if name in pins:
            x, _ = pins[name]
            side = "port"
        elif name in places:
            x, _ = places[name]
            side = ""
        else:
            lane = name.split(".", 1)[0]
            if lane in places and masters[lane] == arguments.block_master:
                return f"{lane}"
            sys.exit(f"path_regions: {point} is neither a pin nor a placed instance")
        if x < west_edge:
            where = "west column"
        elif x > east_edge:
            where = "east strip"
        else:
            where = "lanes' span"
        return f"{where} {side}".strip()

    rows = []
    with open(arguments.paths) as handle:
        header = handle.readline().split()
        if header[:4] != ["slack_ps", "depth", "start", "end"]:
            sys.exit(f"path_regions: unexpected header in {arguments.paths}")
        for line in handle:
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"path_regions: unparsed line: {line.strip()}")
            rows.append((float(fields[0]), fields[2], fields[3].strip()))
    ends = {}
    for slack, start, end in sorted(rows):
        ends.setdefault(end, (slack, start))
    worst = sorted(((slack, start, end) for end, (slack, start) in ends.items()))[:arguments.count]
    if len(worst) < arguments.count:
        sys.exit(f"path_regions: only {len(worst)} ends in {arguments.paths}")

    classes = Counter()
    slack_of = {}
    for slack, start, end in worst:
        key = (region(start), region(end))
        classes[key] += 1
        slack_of[key] = min(slack, slack_of.get(key, slack))
    print(f"{'Start':<22} {'End':<22} {'Ends':>5} {'Worst ps':>9}")
    for key, count in sorted(classes.items(), key=lambda item: slack_of[item[0]]):
        print(f"{key[0]:<22} {key[1]:<22} {count:>5} {slack_of[key]:>9.1f}")
    print(f"{len(worst)} worst ends, {worst[0][0]:.1f} to {worst[-1][0]:.1f} ps")

    found = [(slack, start, end) for slack, start, end in worst
             if any(re.search(pattern, start) or re.search(pattern, end) for pattern in arguments.forbid)]
    for slack, start, end in found:
        print(f"FAIL {start} -> {end} at {slack:.1f} ps is among the {arguments.count} worst ends")
    if found:
        sys.exit(1)
    if arguments.forbid:
        print(f"PASS no start or end matching {' '.join(arguments.forbid)} among the {arguments.count} worst ends")


if __name__ == "__main__":
    main()
