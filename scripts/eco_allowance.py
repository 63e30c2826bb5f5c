#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_allowance.py
# Early-arrival shift of an end net under a reroute
# ---------------------------------------------------------------------------

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

# ===========================================================================
# Inputs
# ===========================================================================


def read_ends(path, level):
    """Ends of the final reading at the fast corner that were compared"""
    ends = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["level"] == level and row["stage"] == "final" and row["corner"] == "fast":
                ends.append(row["end"])
    if not ends:
        sys.exit("eco_allowance: no final fast-corner ends of %s in %s" % (level, path))
    return ends


def read_spef(path):
    """Each end pin's net, the net's driver master, and its coupling by neighbour in fF"""
    names = {}
    unit = None
    pin_net, driver, pairs = {}, {}, defaultdict(list)
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit = {"PF": 1000.0, "FF": 1.0}[fields[2].upper()] * float(fields[1])
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section, net = "net", fields[1]
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "*CONN" and key in ("*I", "*P"):
                pin_net[fields[1]] = net
                if fields[2] == "O" and "*D" in fields:
                    driver[net] = fields[fields.index("*D") + 1]
                elif key == "*P" and fields[2] == "I":
                    driver[net] = "port"
            elif section == "*CAP" and len(fields) == 4:
                pairs[net].append((fields[1], fields[2], float(fields[3]) * unit))
    if unit is None:
        sys.exit("eco_allowance: no *C_UNIT in %s" % path)

    # A node is a pin of a net or an inner node named after its net
    def node_net(node):
        return pin_net.get(node) or node.split(":")[0]

    coupling = defaultdict(lambda: defaultdict(float))
    for net, items in pairs.items():
        for first, second, value in items:
            other = node_net(second) if node_net(first) == net else node_net(first)
            coupling[net][other] += value
    return names, pin_net, driver, coupling


def read_slopes(paths, wanted):
    """Largest delay per fF of load for each wanted master, at its least input slew"""
    slopes = {}
    group = re.compile(r"(cell_rise|cell_fall)\s*\(\s*[\w]*\s*\)\s*\{(.*?)\}", re.S)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            end = len(text) if end < 0 else end
            best = None
            for table in group.finditer(text, match.end(), end):
                body = table.group(2)
                loads = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
                values = re.search(r"values\s*\(\s*\\?\s*\"([^\"]*)\"", body)
                if not loads or not values:
                    continue
                load = [float(item) for item in loads.group(1).split(",")]
                delay = [float(item) for item in values.group(1).split(",")]
                if len(load) < 2 or len(delay) < 2:
                    continue
                slope = (delay[1] - delay[0]) / (load[1] - load[0])
                best = slope if best is None else max(best, slope)
            if best is not None:
                slopes[name] = best
    return slopes


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("LEVEL", "SPEF"), required=True)
    parser.add_argument("--ends", required=True, help="ends table of scripts/hold_margins.py")
    parser.add_argument("--lib", nargs="+", required=True, help="fast-corner Liberty files")
    parser.add_argument("--wire-cap", type=float, required=True, help="signal wire capacitance in fF/um")
    parser.add_argument("--detour", type=float, required=True, help="length change of the rerouted wire in um")
    parser.add_argument("--allowance", required=True, help="table of each level's allowance, the 95th percentile")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    rows = []
    allowance = open(args.allowance, "w")
    for level, path in args.level:
        ends = read_ends(args.ends, level)
        names, pin_net, driver, coupling = read_spef(path)
        instance_id = {name: key for key, name in names.items()}

        nets = {}
        unknown = 0
        for end in ends:
            if "/" in end:
                instance, pin = end.rsplit("/", 1)
                key = "%s:%s" % (instance_id.get(instance, "?"), pin)
            else:
                key = end if end in pin_net else instance_id.get(end, "?")
            if key not in pin_net:
                unknown += 1
                continue
            nets[end] = pin_net[key]
        if unknown:
            sys.exit("eco_allowance: %d ends of %s not found in %s" % (unknown, level, path))

        masters = {driver.get(net, "none") for net in nets.values()}
        slopes = read_slopes(args.lib, masters)
        shifts, largest_cc, no_slope = [], [], 0
        for end, net in nets.items():
            master = driver.get(net, "none")
            if master not in slopes:
                no_slope += 1
                continue
            neighbour = max(coupling[net].values(), default=0.0)
            largest_cc.append(neighbour)
            shifts.append(slopes[master] * (neighbour + args.wire_cap * args.detour))
        if not shifts:
            sys.exit("eco_allowance: no end of %s has a driver with a delay table" % level)
        allowance.write("%s\t%.3f\n" % (level, percentile(shifts, 0.95)))
        rows.append([level, "%d" % len(nets), "%d" % no_slope, "%.2f" % percentile(largest_cc, 0.95),
                     "%.2f" % max(largest_cc), "%.2f" % percentile(shifts, 0.5), "%.2f" % percentile(shifts, 0.95),
                     "%.2f" % percentile(shifts, 0.99), "%.2f" % max(shifts)])

    allowance.close()

    header = ["Level", "Ends", "No delay table", "Largest Cc, 95th pct (fF)", "Largest Cc, most (fF)",
              "Shift, median (ps)", "Shift, 95th pct (ps)", "Shift, 99th pct (ps)", "Shift, most (ps)"]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(".. generated by scripts/eco_allowance.py%s" % (" from run " + args.run if args.run else ""))
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
