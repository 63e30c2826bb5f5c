#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# parasitic_compare.py
# Two extractions of one layout compared net by net
# ---------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import defaultdict, deque

# ===========================================================================
# SPEF
# ===========================================================================

UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total and coupling capacitance (fF), resistance (ohm) and the
    Elmore delay (ps) from the driver to its slowest load."""
    cap_scale = 1e3
    res_scale = 1.0
    names = {}
    nets = {}
    section = None
    net = None

    def node(token):
        token = token.lstrip("*")
        head, sep, tail = token.partition(":")
        head = names.get(head, head)
        return head + sep + tail if sep else head

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key[1:]] = unescape(fields[1])
            elif key == "*D_NET":
                net = {"name": node(fields[1]), "total": float(fields[2]) * cap_scale,
                       "ground": defaultdict(float), "coupling": 0.0, "edges": [],
                       "driver": None, "loads": []}
                section = "net"
            elif net is None:
                continue
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                nets[net["name"]] = summarize(net)
                net = None
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                pin = node(fields[1])
                direction = fields[2]
                drives = (key == "*I" and direction == "O") or (key == "*P" and direction == "I")
                if drives and net["driver"] is None:
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
            elif section == "cap" and len(fields) == 3:
                net["ground"][node(fields[1])] += float(fields[2]) * cap_scale
            elif section == "cap" and len(fields) == 4:
                # Either node of a coupling may be this net's own
                value = float(fields[3]) * cap_scale
                first, second = node(fields[1]), node(fields[2])
                own = first if owned(net, first) else second
                net["ground"][own] += value
                net["coupling"] += value
            elif section == "res":
                net["edges"].append((node(fields[1]), node(fields[2]), float(fields[3]) * res_scale))
    return nets


def owned(net, point):
    return point.rpartition(":")[0] == net["name"] or point == net["driver"] or point in net["loads"]


def summarize(net):
    resistance = sum(edge[2] for edge in net["edges"])
    delay = elmore(net)
    return {"total": net["total"], "coupling": net["coupling"], "resistance": resistance,
            "delay": delay, "loads": len(net["loads"])}


def elmore(net):
    """Largest driver-to-load Elmore delay, in ps (ohm x fF / 1000), on a
    spanning tree of the resistor network"""
    if net["driver"] is None or not net["edges"] or not net["loads"]:
        return 0.0
    links = defaultdict(list)
    for a, b, r in net["edges"]:
        links[a].append((b, r))
        links[b].append((a, r))
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    queue = deque(order)
    while queue:
        here = queue.popleft()
        for there, r in links[here]:
            if there not in parent:
                parent[there] = (here, r)
                order.append(there)
                queue.append(there)
    below = defaultdict(float)
    for here in reversed(order):
        below[here] += net["ground"].get(here, 0.0)
        up = parent[here][0]
        if up is not None:
            below[up] += below[here]
    delay = {net["driver"]: 0.0}
    for here in order[1:]:
        up, r = parent[here]
        delay[here] = delay[up] + r * below[here] / 1000.0
    return max((delay.get(load, 0.0) for load in net["loads"]), default=0.0)


# ===========================================================================
# DEF
# ===========================================================================

def read_def(path):
    """Per net: its use, highest routing layer and routed bounding box in um"""
    nets = {}
    dbu = 1000.0
    in_nets = False
    current = None
    layer_pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)")
    point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    rect_pattern = re.compile(r"RECT\s*\([^)]*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif not in_nets:
                continue
            else:
                text = line.strip()
                if text.startswith("- "):
                    current = {"use": "SIGNAL", "top": 0, "box": [None, None, None, None]}
                    nets[unescape(text.split()[1])] = current
                if current is None:
                    continue
                if "+ USE " in text:
                    current["use"] = text.split("+ USE ")[1].split()[0]
                for layer in layer_pattern.findall(text):
                    current["top"] = max(current["top"], int(layer[1:]))
                if "ROUTED" in text or "NEW" in text:
                    x = y = None
                    for px, py in point_pattern.findall(rect_pattern.sub("", text)):
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        if x is None or y is None:
                            continue
                        box = current["box"]
                        box[0] = x if box[0] is None else min(box[0], x)
                        box[1] = y if box[1] is None else min(box[1], y)
                        box[2] = x if box[2] is None else max(box[2], x)
                        box[3] = y if box[3] is None else max(box[3], y)
                if text.endswith(";"):
                    current = None
    for net in nets.values():
        box = net["box"]
        net["box"] = None if box[0] is None else [value / dbu for value in box]
    return nets


# ===========================================================================
# Classes and tables
# ===========================================================================

def classify(name, shape, west_width, long_span):
    if shape is None:
        return None
    if shape["use"] == "CLOCK":
        return "clock"
    box = shape["box"]
    if west_width and box is not None and box[2] <= west_width and (box[2] - box[0]) + (box[3] - box[1]) >= long_span:
        return "west long"
    if shape["top"] == 0:
        return None
    return "signal, top M%d" % shape["top"]


def ratio(a, b):
    return a / b if b else float("nan")


def class_rows(level, first, second, shapes, west_width, long_span):
    groups = defaultdict(list)
    for name, a in first.items():
        b = second.get(name)
        if b is None or b["total"] <= 0:
            continue
        label = classify(name, shapes.get(name), west_width, long_span)
        if label is None:
            continue
        groups[label].append((a, b))
    order = sorted(groups, key=lambda label: (label != "clock", label != "west long", label))
    rows = []
    for label in order:
        pairs = groups[label]
        rows.append([
            level, label, "%d" % len(pairs),
            "%.3f" % statistics.median(ratio(a["resistance"], b["resistance"]) for a, b in pairs if b["resistance"]),
            "%.3f" % statistics.median(ratio(a["total"], b["total"]) for a, b in pairs),
            "%.3f" % ratio(sum(a["total"] for a, b in pairs), sum(b["total"] for a, b in pairs)),
            "%.3f" % ratio(sum(a["coupling"] for a, b in pairs), sum(b["coupling"] for a, b in pairs)),
            "%.3f" % statistics.median(ratio(a["delay"], b["delay"]) for a, b in pairs if b["delay"] > 0)
            if any(b["delay"] > 0 for a, b in pairs) else "-",
        ])
    return rows


def net_rows(level, names, first, second):
    rows = []
    for name in names:
        a = first.get(name)
        b = second.get(name)
        if a is None or b is None:
            rows.append([level, name] + ["missing"] * 6)
            continue
        rows.append([level, name,
                     "%.1f" % a["resistance"], "%.1f" % b["resistance"],
                     "%.2f" % a["total"], "%.2f" % b["total"],
                     "%.2f" % a["delay"], "%.2f" % b["delay"]])
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "FIRST", "SECOND", "DEF"),
                        required=True, help="level, the repair session's SPEF, the final SPEF and the DEF")
    parser.add_argument("--west-level", default="cpr_top", help="the level that has the west column")
    parser.add_argument("--west-width", type=float, default=56.16)
    parser.add_argument("--long-span", type=float, default=40.0)
    parser.add_argument("--nets", nargs="*", default=[], help="LEVEL:NET listed one by one")
    parser.add_argument("--tsv", help="every compared net, one line each")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    class_table = []
    net_table = []
    tsv = open(args.tsv, "w") if args.tsv else None
    if tsv:
        tsv.write("level\tnet\tclass\tr_repair_ohm\tr_final_ohm\tc_repair_ff\tc_final_ff"
                  "\tcc_repair_ff\tcc_final_ff\telmore_repair_ps\telmore_final_ps\n")
    for level, first_path, second_path, def_path in args.level:
        first = read_spef(first_path)
        second = read_spef(second_path)
        shapes = read_def(def_path)
        missing = len(set(first) ^ set(second))
        if not first or not second:
            sys.exit("no nets read from %s or %s" % (first_path, second_path))
        print("%s: %d and %d nets, %d in one SPEF alone, %d routed in the DEF"
              % (level, len(first), len(second), missing, len(shapes)), file=sys.stderr)
        west_width = args.west_width if level == args.west_level else 0.0
        class_table += class_rows(level, first, second, shapes, west_width, args.long_span)
        listed = [item.split(":", 1)[1] for item in args.nets if item.split(":", 1)[0] == level]
        net_table += net_rows(level, listed, first, second)
        if tsv:
            for name, a in sorted(first.items()):
                b = second.get(name)
                if b is None:
                    continue
                label = classify(name, shapes.get(name), west_width, args.long_span) or "-"
                tsv.write("%s\t%s\t%s\t%.2f\t%.2f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\n"
                          % (level, name, label, a["resistance"], b["resistance"], a["total"], b["total"],
                             a["coupling"], b["coupling"], a["delay"], b["delay"]))
    if tsv:
        tsv.close()

    print(".. generated by scripts/parasitic_compare.py%s" % (" from run " + args.run if args.run else ""))
    print()
    print(table(["Level", "Class", "Nets", "R ratio", "C ratio", "Sum C ratio", "Sum Cc ratio", "Elmore ratio"],
                class_table))
    if net_table:
        print()
        print(table(["Level", "Net", "R repair", "R final", "C repair", "C final", "Elmore repair",
                     "Elmore final"], net_table))


if __name__ == "__main__":
    main()
