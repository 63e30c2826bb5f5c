#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers of each saved stage, by origin
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# ===========================================================================
# Inputs
# ===========================================================================


def read_components(path):
    """Instance name to master, from a DEF's COMPONENTS section"""
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    if not components:
        sys.exit("no components read from %s" % path)
    return components


def read_sizes(paths):
    """Master to area in um2, from LEF SIZE statements"""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = float(fields[1]) * float(fields[3])
    return sizes


def read_trim(path):
    """Buffers the hold trim removed, and those it gave their twins"""
    removed, swapped = set(), set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            (removed if row["action"] == "removed" else swapped).add(row["buffer"])
    return removed, swapped


def read_net_pins(path):
    """Net name to its (instance, pin) pairs, from a DEF's NETS section"""
    nets = {}
    inside = False
    current = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = []
                nets[text.split()[1].replace("\\", "")] = current
            if current is not None and not text.startswith(("+", "NEW")):
                for instance, pin in pair.findall(text.split("+")[0]):
                    if instance != "*" and not re.match(r"^-?\d+$", instance):
                        current.append((instance.replace("\\", ""), pin))
            if text.endswith(";"):
                current = None
    return nets


def endpoints(buffers, nets):
    """Each buffer's endpoints, followed through the hold buffers behind it"""
    output = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "Y":
                output[instance] = net
    found = {}
    for buffer in buffers:
        ends, queue, seen = set(), [buffer], set()
        while queue:
            here = queue.pop()
            seen.add(here)
            for instance, pin in nets.get(output.get(here), []):
                if instance == here:
                    continue
                if instance.startswith("hold") and pin == "A" and instance not in seen:
                    queue.append(instance)
                else:
                    ends.add(pin if instance == "PIN" else instance + "/" + pin)
        found[buffer] = ends
    return found


def read_hold(path):
    with open(path) as table:
        table.readline()
        return {fields[0]: float(fields[2]) for fields in (line.rstrip("\n").split("\t") for line in table)}


def hold_buffers(components):
    return {name: master for name, master in components.items() if name.startswith("hold")}


# ===========================================================================
# Tables
# ===========================================================================


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def area(names, masters, sizes):
    missing = [name for name in names if masters.get(name) not in sizes]
    if missing:
        sys.exit("no size for %d buffers, such as %s" % (len(missing), missing[0]))
    return sum(sizes[masters[name]] for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", nargs=2, metavar=("NAME", "DEF"), required=True,
                        help="saved stages in flow order, the routed repair's input and output among them")
    parser.add_argument("--repair", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="stage names around the routed repair")
    parser.add_argument("--trim", help="the hold trim's table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="buffers the routed repair added that the last stage keeps, one a line")
    parser.add_argument("--nets", help="DEF of the last stage, to follow the routed repair's buffers to their ends")
    parser.add_argument("--hold", action="append", nargs=2, metavar=("NAME", "TSV"), default=[],
                        help="hold slack by endpoint that scripts/hold_need.tcl wrote")
    parser.add_argument("--removed-list", help="buffers the hold trim removed that a saved stage holds, one a line")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    stages = [(name, hold_buffers(read_components(path))) for name, path in args.stage]
    found = dict(stages)
    masters = {}
    for name, buffers in stages:
        masters.update(buffers)
    before, after = args.repair
    origin = {}
    for name, buffers in stages:
        for buffer in buffers:
            origin.setdefault(buffer, "routed repair" if name == after else name)

    print(".. generated by scripts/hold_buffers.py%s" % (" from run " + args.run if args.run else ""))
    print()
    rows = []
    for name, buffers in stages:
        rows.append([args.level, name, "%d" % len(buffers), "%.2f" % area(buffers, masters, sizes)])
    print(table(["Level", "Stage", "Hold buffers", "Area (um2)"], rows))

    added = sorted(set(found[after]) - set(found[before]))
    rows = [[args.level, "kept from the routed repair in %s" % after, "%d" % len(added),
             "%.2f" % area(added, masters, sizes)]]
    if args.trim:
        removed, swapped = read_trim(args.trim)
        for label, names in (("removed by the hold trim", removed), ("given SLVT twins by the hold trim", swapped)):
            by_origin = Counter(origin.get(buffer, "routed repair") for buffer in names)
            known = [buffer for buffer in names if buffer in masters]
            for stage, count in sorted(by_origin.items(), key=lambda item: -item[1]):
                subset = [buffer for buffer in known if origin.get(buffer) == stage]
                rows.append([args.level, "%s, from %s" % (label, stage), "%d" % count,
                             "%.2f" % area(subset, masters, sizes) if len(subset) == count else "-"])
    print()
    print(table(["Level", "Buffers", "Count", "Area (um2)"], rows))

    print()
    print(table(["Level", "Master", "Kept from the routed repair"],
                [[args.level, master, "%d" % count]
                 for master, count in Counter(masters[name] for name in added).most_common()]))

    if args.nets:
        ends = endpoints(added, read_net_pins(args.nets))
        groups = {}
        for buffer, pins in ends.items():
            for pin in pins:
                group = re.sub(r"\[.*", "", pin)
                groups.setdefault(group, {}).setdefault(pin, 0)
                groups[group][pin] += 1
        holds = [(name, read_hold(path)) for name, path in args.hold]

        def spread(hold, pins):
            values = sorted(hold[pin] for pin in pins if pin in hold)
            if not values:
                return "-"
            return "%.1f / %.1f / %.1f (%d)" % (values[0], values[len(values) // 2], values[-1], len(values))

        every = {pin for pins in ends.values() for pin in pins}
        rows = [[args.level, "all", "%d" % len(every), "%d" % len(added)] + [spread(hold, every) for _, hold in holds]]
        for group, pins in sorted(groups.items(), key=lambda item: -sum(item[1].values()))[:8]:
            rows.append([args.level, group, "%d" % len(pins), "%d" % sum(pins.values())]
                        + [spread(hold, pins) for _, hold in holds])
        print()
        print(table(["Level", "Endpoints", "Ends", "Buffers"] + ["%s: least / median / most (ends)" % name
                                                               for name, _ in holds], rows))

    if args.removed_list and args.trim:
        with open(args.removed_list, "w") as listing:
            for name in sorted(read_trim(args.trim)[0]):
                if name in masters:
                    listing.write(name + "\n")

    if args.list:
        with open(args.list, "w") as listing:
            for name in added:
                listing.write(name + "\n")


if __name__ == "__main__":
    main()
