#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_margins.py
# Stage hold readings against sign-off, by endpoint
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys
from collections import Counter, defaultdict

CORNERS = {"slow": "SS", "fast": "FF"}
SIGNOFF_ROWS = {"sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                "reference", "register", "sink", "slack", "width", "worst"}

# ===========================================================================
# Inputs
# ===========================================================================


def read_signoff(path):
    """Hold slack in ps by end pin, from sign-off's sta.tsv"""
    if not os.path.isfile(path):
        sys.exit("hold_margins: missing %s" % path)
    slack = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in SIGNOFF_ROWS:
                sys.exit("hold_margins: %s:%d: unknown row %s" % (path, number, fields[0]))
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                sys.exit("hold_margins: %s:%d: unparsed slack row" % (path, number))
            if fields[1] != "min":
                continue
            if fields[2] not in ("hold", "output hold", "removal"):
                sys.exit("hold_margins: %s:%d: unknown check %s" % (path, number, fields[2]))
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit("hold_margins: %s:%d: unparsed slack %s" % (path, number, fields[4]))
            end = fields[5]
            slack[end] = min(value, slack.get(end, value))
    if not slack:
        sys.exit("hold_margins: no hold rows in %s" % path)
    return slack


def read_stage(path):
    """Corner to {end: hold slack in ps}, from scripts/hold_stage.tcl"""
    if not os.path.isfile(path):
        sys.exit("hold_margins: missing %s" % path)
    found = defaultdict(dict)
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["corner", "endpoint", "startpoint", "hold_ps"]:
            sys.exit("hold_margins: %s: unexpected header" % path)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in CORNERS:
                sys.exit("hold_margins: %s:%d: unparsed row" % (path, number))
            try:
                found[fields[0]][fields[1]] = float(fields[3])
            except ValueError:
                sys.exit("hold_margins: %s:%d: unparsed slack %s" % (path, number, fields[3]))
    if not found:
        sys.exit("hold_margins: no ends in %s" % path)
    return found


def read_changed(path):
    if path == "none":
        return set(), set()
    if not os.path.isfile(path):
        sys.exit("hold_margins: missing %s" % path)
    data, clock = set(), set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in ("data", "clock"):
                sys.exit("hold_margins: %s:%d: unparsed row" % (path, number))
            (data if fields[0] == "data" else clock).add(fields[1])
    return data, clock


# ===========================================================================
# Statistics
# ===========================================================================


def percentile(values, share):
    """Nearest rank, from the low end"""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_class(end):
    if "/" not in end:
        return "port"
    return end.rsplit("/", 1)[1]


def ceil_half(value):
    return math.ceil(value * 2.0 - 1e-9) / 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's release folder of both levels")
    parser.add_argument("--reading", action="append", nargs=4, metavar=("LEVEL", "STAGE", "TSV", "CHANGED"),
                        required=True, help="a stage's reading and its ends whose fan-in changed later")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--eco", help="table of each level's ECO allowance in ps, for the floor and margins")
    parser.add_argument("--floor", type=float, default=5.0, help="least floor at sign-off in ps")
    parser.add_argument("--ends", required=True, help="table of every end compared")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    signoff = {}
    for level in sorted({reading[0] for reading in args.reading}):
        for mode in ("func", "shift"):
            for corner in CORNERS.values():
                signoff[level, mode, corner] = read_signoff(
                    os.path.join(args.signoff, level, "timing", mode, corner, "sta.tsv"))

    # Readings of one stage in several files are merged by corner
    stages = []
    merged = {}
    for level, stage, path, changed in args.reading:
        key = (level, stage)
        if key not in merged:
            merged[key] = {"readings": {}, "changed": read_changed(changed)}
            stages.append(key)
        for corner, ends in read_stage(path).items():
            if corner in merged[key]["readings"]:
                sys.exit("hold_margins: %s %s read twice at the %s corner" % (level, stage, corner))
            merged[key]["readings"][corner] = ends

    limit = args.margin + args.window
    rows, missing_rows, results = [], [], {}
    with open(args.ends, "w") as listing:
        listing.write("level\tstage\tcorner\tmode\tend\tstage_ps\tsignoff_ps\tdifference_ps\tclock_changed\n")
        for level, stage in stages:
            entry = merged[level, stage]
            changed, clocked = entry["changed"]
            for corner in ("slow", "fast"):
                if corner not in entry["readings"]:
                    sys.exit("hold_margins: %s %s has no %s reading" % (level, stage, corner))
                ends = entry["readings"][corner]
                differences = []
                excluded = clock_changed = 0
                absent = Counter()
                seen = set()
                for end, value in ends.items():
                    mode = "shift" if end.endswith("/SI") else "func"
                    reference = signoff[level, mode, CORNERS[corner]]
                    if end not in reference:
                        absent["%s, not timed by sign-off (%s)" % (pin_class(end), mode)] += 1
                        continue
                    seen.add((mode, end))
                    if min(value, reference[end]) > limit:
                        continue
                    if end in changed:
                        excluded += 1
                        continue
                    difference = reference[end] - value
                    differences.append(difference)
                    register = end.rsplit("/", 1)[0]
                    clock = register in clocked
                    clock_changed += clock
                    listing.write("%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%d\n" % (
                        level, stage, corner, mode, end, value, reference[end], difference, clock))

                # Sign-off ends in the window that the stage did not list under its limit
                for mode in ("func", "shift"):
                    for end, value in signoff[level, mode, CORNERS[corner]].items():
                        if (mode == "shift") != end.endswith("/SI"):
                            continue
                        if value <= limit and (mode, end) not in seen:
                            absent["%s, in sign-off's window but not read (%s)" % (pin_class(end), mode)] += 1

                for label, count in sorted(absent.items()):
                    missing_rows.append([level, stage, corner, label, "%d" % count])
                if not differences:
                    sys.exit("hold_margins: no ends compared for %s %s %s" % (level, stage, corner))
                result = {
                    "ends": len(differences),
                    "mean": sum(differences) / len(differences),
                    "p1": percentile(differences, 0.01),
                    "p5": percentile(differences, 0.05),
                    "min": min(differences),
                }
                results[level, stage, corner] = result
                rows.append([level, stage, corner, "%d" % result["ends"], "%d" % excluded, "%d" % clock_changed,
                             "%+.2f" % result["mean"], "%+.2f" % result["p1"], "%+.2f" % result["p5"],
                             "%+.2f" % result["min"]])

    source = ".. generated by scripts/hold_margins.py%s" % (" from run " + args.run if args.run else "")
    print(source)
    print()
    print(table(["Level", "Stage", "Corner", "Ends", "Fan-in changed", "Clock changed", "Mean (ps)", "1st pct (ps)",
                 "5th pct (ps)", "Least (ps)"], rows))
    print()
    print(source)
    print()
    print(table(["Level", "Stage", "Corner", "Ends not compared", "Count"], missing_rows or [["-"] * 5]))

    if args.eco is None:
        return
    eco = {}
    with open(args.eco) as allowances:
        for number, line in enumerate(allowances, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit("hold_margins: %s:%d: unparsed row" % (args.eco, number))
            eco[fields[0]] = float(fields[1])

    # Floor at sign-off from the final reading's optimism at the fast corner,
    # then each stage's margin over that floor
    print()
    print(source)
    print()
    rows = []
    for level in sorted({key[0] for key in stages}):
        if level not in eco:
            sys.exit("hold_margins: no ECO allowance for %s" % level)
        final = results[level, "final", "fast"]
        floor = max(args.floor, ceil_half(-final["p1"] + eco[level]))
        rows.append([level, "sign-off floor", "fast", "%+.2f" % -final["p1"], "%.2f" % eco[level], "%.1f" % floor])
        for stage in [key[1] for key in stages if key[0] == level and key[1] != "final"]:
            for corner in ("slow", "fast"):
                optimism = -results[level, stage, corner]["p1"]
                rows.append([level, stage, corner, "%+.2f" % optimism, "-", "%.1f" % ceil_half(floor + optimism)])
    print(table(["Level", "Stage", "Corner", "Optimism, 1st pct (ps)", "ECO (ps)", "Floor or margin (ps)"], rows))


if __name__ == "__main__":
    main()
