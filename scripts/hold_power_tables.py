#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_power_tables.py
# Power and hold buffer breakdown of a signed-off release
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from hold_buffers import read_components, read_sizes, table

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
STAGES = [("cts", "repair after the clock tree"), ("grt", "repair after global routing"),
          ("route", "routed database"), ("final", "repair on the routed database")]
CLASSES = ["hold buffers", "clock tree buffers", "clock gates", "flip-flops", "SRAMs", "lane macros",
           "spare cells", "fill, decap and taps", "all the rest"]
PIN_CLASSES = ["register D", "scan input SI", "clock gate enable", "SRAM pin", "lane input pin", "output port",
               "no timed end"]


def fail(message):
    sys.exit("hold_power_tables: " + message)


# ===========================================================================
# Inputs
# ===========================================================================


def read_tsv(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail("%s has no rows" % path)
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as source:
        figures = json.load(source)["figures"]
    missing = [key for key in FIGURES + ["period_ns"] if key not in figures]
    if missing:
        fail("%s has no figure %s" % (path, ", ".join(missing)))
    return figures


# Power that sign-off adds for each instance of a named SRAM
def read_stated(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path, "rb") as source:
        stated = tomllib.load(source).get("power", {}).get("macro_mw", {})
    return {master: float(value) for master, value in stated.items()}


def read_power(path):
    power = {}
    for row in read_tsv(path):
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            fail("%s: unparsed power of %s" % (path, row["instance"]))
        power[row["instance"]] = (row["cell"], values)
    return power


# Toggle rate of every hold buffer output, as sign-off annotated it
def read_toggles(path):
    pattern = re.compile(r'^set "::so::activity\((hold\d+)\.Y\)" \{(\S+) (\S+)\}$')
    toggles = {}
    with open(path) as source:
        for line in source:
            if "(hold" not in line:
                continue
            found = pattern.match(line.strip())
            if found:
                toggles[found.group(1)] = float(found.group(2))
            elif ".Y)" in line:
                fail("%s: unparsed line %s" % (path, line.strip()))
    if not toggles:
        fail("no hold buffer activity in %s" % path)
    return toggles


def read_session(directory):
    buffers = {row["buffer"]: row for row in read_tsv(os.path.join(directory, "buffers.tsv"))}
    ends = {}
    for row in read_tsv(os.path.join(directory, "ends.tsv")):
        for key in ("slack_ps", "without_ps", "hold_buffers_ps", "arrival_ps", "capture_ps", "crpr_ps",
                    "uncertainty_ps", "hold_time_ps", "launch_ps"):
            row[key] = float(row[key])
        ends[row["end"]] = row
    return buffers, ends


# ===========================================================================
# Classes
# ===========================================================================


def cell_class(name, cell):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("spare"):
        return "spare cells"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flip-flops"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "cpr_lane":
        return "lane macros"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and taps"
    return "all the rest"


def pin_class(end, masters):
    if "/" not in end:
        return "output port"
    instance, pin = end.rsplit("/", 1)
    master = masters.get(instance)
    if master is None:
        fail("end %s is on no placed instance" % end)
    if master.startswith("fakeram"):
        return "SRAM pin"
    if master == "cpr_lane":
        return "lane input pin"
    if master.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        return "scan input SI"
    if pin == "D":
        return "register D"
    fail("end %s (%s) is of no known class" % (end, master))


def group(name):
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        if re.match(r"^(CLK|D|SI|SE|QN?|ENA|GCLK)$", pin):
            name = instance
        else:
            name = re.sub(r"^u_lane\d", "u_lane*", instance) + "/" + re.sub(r"\[\d+\]$", "", pin)
            return name
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def majority(labels):
    counts = Counter(labels)
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


# ===========================================================================
# Tables
# ===========================================================================


def mw(value):
    return "%.4f" % value


def generated(args):
    return ".. generated by scripts/hold_power_tables.py from run %s" % args.run


def sums(power, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        total = [a + b for a, b in zip(total, power[name][1])]
    return total


def write(path, blocks):
    with open(path, "w") as output:
        output.write("\n\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "RUN", "SIGNOFF", "LIMITS"),
                        required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--sessions", required=True, help="folder of the hold_ends.tcl sessions, LEVEL_MODE_CORNER")
    parser.add_argument("--modes", action="append", nargs="+", metavar="LEVEL_AND_MODES", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--floors", nargs="+", type=float, default=[2.0, 5.0, 8.0])
    parser.add_argument("--groups", type=int, default=5, help="large groups of each level in the least-buffer table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    modes = {entry[0]: entry[1:] for entry in args.modes}
    levels = [(name, run, folder) for name, run, folder, _ in args.level]
    limits = {name: path for name, _, _, path in args.level}
    figures = {name: read_figures(os.path.join(folder, "report.json")) for name, _, folder in levels}

    # Sign-off figures
    rows = []
    for key in FIGURES:
        rows.append([key.replace("_mw", "").replace("_", " ")] + [mw(figures[name][key]) for name, _, _ in levels])
    blocks = [generated(args), table(["Figure (mW)"] + ["%s (%s)" % (name, run) for name, run, _ in levels], rows)]
    write(os.path.join(args.out, "figures.rst"), blocks)

    class_blocks = [generated(args)]
    stage_rows, pin_rows, mode_rows, pair_rows, need_rows, part_rows, delay_rows = [], [], [], [], [], [], []
    class_rows = []
    for name, run, folder in levels:
        power = read_power(os.path.join(folder, "power", "instances.tsv"))
        period = figures[name]["period_ns"] * 1e-9
        masters = {instance: cell for instance, (cell, _) in power.items()}

        # Classes of the whole level
        members = defaultdict(list)
        for instance, (cell, _) in power.items():
            members[cell_class(instance, cell)].append(instance)
        unsized = sorted({power[i][0] for i in power if power[i][0] not in sizes})
        if unsized:
            fail("no LEF size for %s" % ", ".join(unsized))
        # Sign-off adds the stated power of each SRAM and each lane's own
        # run, which its table of instances leaves at the Liberty's figure
        stated = read_stated(limits[name])
        added = {}
        for instance, (cell, _) in power.items():
            if cell in stated:
                added.setdefault("SRAMs, stated power", []).append(stated[cell])
            elif cell in figures and cell != name:
                added.setdefault("lane macros, own run's power", []).append(figures[cell]["power_mw"])
        level_total = sums(power, power)[3] + sum(sum(values) for values in added.values())
        if abs(level_total - figures[name]["power_mw"]) > 1e-3 * figures[name]["power_mw"]:
            fail("%s: instances and stated power sum to %.4f mW, sign-off reports %.4f mW"
                 % (name, level_total, figures[name]["power_mw"]))
        for label in CLASSES:
            names = members.get(label, [])
            if not names:
                continue
            part = sums(power, names)
            class_rows.append([name, label, "%d" % len(names), "%.2f" % sum(sizes[power[i][0]] for i in names)]
                              + [mw(value) for value in part] + ["%.2f" % (100.0 * part[3] / level_total)])
        for label, values in sorted(added.items()):
            class_rows.append([name, label, "%d" % len(values), "-", "-", "-", "-", mw(sum(values)),
                               "%.2f" % (100.0 * sum(values) / level_total)])
        class_rows.append([name, "all", "%d" % len(power), "%.2f" % sum(sizes[power[i][0]] for i in power)]
                          + [mw(value) for value in sums(power, power)[:3]] + [mw(level_total), "100.00"])

        # Hold buffers by the stage that left them
        toggles = read_toggles(os.path.join(folder, "activity", "activity.tcl"))
        holds = sorted(members["hold buffers"])
        missing = [buffer for buffer in holds if buffer not in toggles]
        if missing:
            fail("%s: no activity for %d hold buffers, such as %s" % (name, len(missing), missing[0]))
        present = {stage: set(read_components(os.path.join(args.build, name, stage + ".def")))
                   for stage, _ in STAGES}
        origin = {}
        for buffer in holds:
            for stage, label in STAGES:
                if buffer in present[stage]:
                    origin[buffer] = label
                    break
            else:
                fail("%s: hold buffer %s is in no saved stage" % (name, buffer))

        def stage_row(label, names):
            part = sums(power, names)
            rate = sum(toggles[buffer] for buffer in names) / len(names)
            dynamic = part[0] + part[1]
            energy = dynamic * 1e-3 / sum(toggles[buffer] for buffer in names) if rate else float("nan")
            return [name, label, "%d" % len(names), "%.2f" % sum(sizes[power[i][0]] for i in names)] \
                + [mw(value) for value in part] + ["%.1f" % (part[3] / len(names) * 1e6),
                                                   "%.4f" % (rate * period), "%.2f" % (energy * 1e15)]

        for _, label in STAGES:
            names = [buffer for buffer in holds if origin[buffer] == label]
            if names:
                stage_rows.append(stage_row(label, names))
        stage_rows.append(stage_row("all", holds))

        # Sessions of every mode and corner
        sessions = {}
        for mode in modes[name]:
            for corner in args.corners:
                sessions[(mode, corner)] = read_session(os.path.join(args.sessions, "%s_%s_%s" % (name, mode, corner)))
        for (mode, corner), (buffers, _) in sessions.items():
            if set(buffers) != set(holds):
                fail("%s %s %s: the session's hold buffers differ from sign-off's" % (name, mode, corner))

        pairs_of = defaultdict(set)
        for buffers, _ in sessions.values():
            for buffer, row in buffers.items():
                ends, starts = row["ends"].split(), row["starts"].split()
                if len(ends) != len(starts):
                    fail("%s: buffer %s has %d ends and %d starts" % (name, buffer, len(ends), len(starts)))
                pairs_of[buffer].update(zip(ends, starts))

        # Worst mode and corner of each end, from its hold now; modes within
        # 0.01 ps of the worst are named together
        slacks = defaultdict(dict)
        for key, (_, ends) in sessions.items():
            for end, row in ends.items():
                slacks[end][key] = row["slack_ps"]
        worst = {}
        for end, by_key in slacks.items():
            least = min(by_key.values())
            corner = min(by_key, key=by_key.get)[1]
            tied = [mode for mode in modes[name] if by_key.get((mode, corner), 1e9) < least + 0.01]
            worst[end] = "%s, %s" % ("/".join(tied), corner)

        # Fast-corner slack without the hold buffers, worst mode
        fast = {}
        for mode in modes[name]:
            for end, row in sessions[(mode, "fast")][1].items():
                if end not in fast or row["without_ps"] < fast[end]["without_ps"]:
                    fast[end] = row

        # Each buffer counted once, to the group of most of its ends, a tie
        # going to the group of the end with the least slack without buffers
        served_class, served_mode, served_pair, served_group = {}, {}, {}, {}
        for buffer in holds:
            pairs = sorted(pairs_of[buffer])
            if not pairs:
                served_class[buffer] = served_mode[buffer] = served_group[buffer] = "no timed end"
                served_pair[buffer] = ("-", "no timed end")
                continue
            counts = Counter(need_group(end, masters) for end, _ in pairs)
            urgency = {}
            for end, _ in pairs:
                label = need_group(end, masters)
                urgency[label] = min(urgency.get(label, 1e9), fast[end]["without_ps"] if end in fast else 1e9)
            chosen = sorted(counts, key=lambda label: (-counts[label], urgency[label], label))[0]
            mine = [(end, start) for end, start in pairs if need_group(end, masters) == chosen]
            served_group[buffer] = chosen
            served_class[buffer] = majority(pin_class(end, masters) for end, _ in mine)
            served_mode[buffer] = majority(worst[end] for end, _ in mine)
            served_pair[buffer] = (majority(group(start) for _, start in mine), chosen)

        for label in PIN_CLASSES:
            names = [buffer for buffer in holds if served_class[buffer] == label]
            if names:
                pin_rows.append(stage_row(label, names))

        counts = Counter(served_mode.values())
        for key, count in sorted(counts.items(), key=lambda item: -item[1]):
            mode_rows.append([name, key, "%d" % count, "%.1f" % (100.0 * count / len(holds))])

        pairs = Counter(served_pair.values())
        shown = [pair for pair, _ in pairs.most_common(10)]
        for pair in shown + ["rest"]:
            names = [buffer for buffer in holds if (served_pair[buffer] in shown) == (pair != "rest")
                     and (pair == "rest" or served_pair[buffer] == pair)]
            if not names:
                continue
            part = sums(power, names)
            rate = sum(toggles[buffer] for buffer in names) / len(names)
            label = pair if pair != "rest" else ("all others", "(%d pairs)" % (len(pairs) - len(shown)))
            pair_rows.append([name, label[0], label[1], "%d" % len(names), "%.2f" % (part[3] * 1e3),
                              "%.4f" % (rate * period)])

        # Least buffers at the fast corner, worst mode
        fast_delay = {}
        for buffer in holds:
            values = [float(sessions[(mode, "fast")][0][buffer]["delay_ps"]) for mode in modes[name]
                      if sessions[(mode, "fast")][0][buffer]["delay_ps"] != "nan"]
            if values:
                fast_delay[buffer] = values[0]
        held = Counter(served_group.values())
        end_groups = defaultdict(list)
        for end in fast:
            end_groups[need_group(end, masters)].append(end)
        large = [label for label, _ in held.most_common() if label != "no timed end" and label in end_groups]
        for label in large[:args.groups]:
            own = [fast_delay[buffer] for buffer in holds if served_group[buffer] == label and buffer in fast_delay]
            if not own:
                fail("%s: no fast-corner delay for the buffers of %s" % (name, label))
            delay = sum(own) / len(own)
            ends = end_groups[label]
            mine = [buffer for buffer in holds if served_group[buffer] == label]
            row = [name, label, "%d" % len(ends), "%d" % held[label], "%.2f" % (sums(power, mine)[3] * 1e3),
                   "%.2f" % delay]
            for floor in args.floors:
                needs = [floor - fast[end]["without_ps"] for end in ends]
                least = sum(max(0, math.ceil(need / delay)) for need in needs)
                row += ["%d" % sum(1 for need in needs if need > 0), "%d" % least]
            need_rows.append(row)

            def median(key):
                values = sorted(fast[end][key] for end in ends if not math.isnan(fast[end][key]))
                return "%.1f" % values[len(values) // 2] if values else "-"
            part_rows.append([name, label] + [median(key) for key in ("launch_ps", "arrival_ps", "capture_ps",
                                                                       "crpr_ps", "uncertainty_ps",
                                                                       "hold_time_ps", "hold_buffers_ps",
                                                                       "slack_ps", "without_ps")])
        delays = sorted(fast_delay.values())
        delay_rows.append([name, "%d" % len(delays), "%.2f" % delays[0], "%.2f" % delays[len(delays) // 2],
                           "%.2f" % (sum(delays) / len(delays)), "%.2f" % delays[-1]])

    power_header = ["Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    write(os.path.join(args.out, "classes.rst"), [
        generated(args), table(["Level", "Class", "Count", "Area (um2)"] + power_header + ["Share (%)"], class_rows)])
    hold_header = ["Level", "Buffers", "Count", "Area (um2)"] + power_header + [
        "Mean (nW)", "Transitions per cycle", "Energy per transition (fJ)"]
    write(os.path.join(args.out, "hold_stages.rst"), [generated(args), table(hold_header, stage_rows)])
    write(os.path.join(args.out, "hold_pins.rst"), [generated(args), table(hold_header, pin_rows)])
    write(os.path.join(args.out, "hold_modes.rst"), [
        generated(args), table(["Level", "Worst mode, corner", "Buffers", "Share (%)"], mode_rows)])
    write(os.path.join(args.out, "hold_groups.rst"), [
        generated(args), table(["Level", "Start group", "End group", "Buffers", "Total (uW)", "Transitions per cycle"],
                               pair_rows)])
    floor_header = []
    for floor in args.floors:
        floor_header += ["Ends short, %+g ps" % floor, "Least, %+g ps" % floor]
    write(os.path.join(args.out, "hold_least.rst"), [
        generated(args), table(["Level", "Group", "Ends", "Buffers held", "Their power (uW)", "Buffer delay (ps)"]
                               + floor_header,
                               need_rows)])
    write(os.path.join(args.out, "hold_parts.rst"), [
        generated(args), table(["Level", "Group", "Launch", "Arrival", "Capture", "CRPR", "Uncertainty",
                                "Hold time", "Hold buffers", "Slack", "Without"], part_rows)])
    write(os.path.join(args.out, "hold_delays.rst"), [
        generated(args), table(["Level", "Buffers", "Least (ps)", "Median (ps)", "Mean (ps)", "Most (ps)"],
                               delay_rows)])


# Scan inputs form one group whatever their register, other ends group by name
def need_group(end, masters):
    if pin_class(end, masters) == "scan input SI":
        return "scan inputs (SI)"
    return group(end)


if __name__ == "__main__":
    main()
