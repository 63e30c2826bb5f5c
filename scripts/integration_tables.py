#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py
# Outline, pin and bump tables from the build
# ---------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Interfaces by port name, first match wins
TOP_INTERFACES = [
    ("clocks and resets", r"^(clk|rst_n|ring_clk|ring_rst_n)$"),
    ("equalizer", r"^eq_"),
    ("demapper", r"^dm_"),
    ("register ring", r"^ring_(in|out)_"),
    ("power switch", r"^pwr_"),
    ("test", r"^(scan_|test_mode)"),
]
LANE_INTERFACES = [
    ("clock, reset and index", r"^(clk|rst_n|lane_index)$"),
    ("symbols and state", r"^(sym_|st_)"),
    ("innovations", r"^inn_"),
    ("delay-line and FIFO controls", r"^ctl_"),
    ("delayed symbols", r"^out_data"),
    ("scan", r"^scan_"),
]

SIDES = ("north", "west", "south", "east")


# ===========================================================================
# Readers
# ===========================================================================

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups())
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = []
    start = text.find("\nPINS ")
    if start >= 0:
        block = text[start:text.index("END PINS", start)]
        for entry in block.split("\n    - ")[1:]:
            name = entry.split()[0]
            direction = re.search(r"DIRECTION (\w+)", entry)
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if not (layer and place):
                continue
            pins.append((name, direction.group(1).lower() if direction else "", layer.group(1),
                         int(place.group(1)) / units, int(place.group(2)) / units))
    return (x0, y0, x1, y1), components, pins


def read_lef_macro(path, macro):
    text = Path(path).read_text()
    match = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        sys.exit(f"integration_tables: no macro {macro} in {path}")
    body = match.group(1)
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = []
    for name, pin in re.findall(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\s", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin).group(1).lower()
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(v) for v in words[1:5])))
        pins.append((name, direction, use.group(1).lower() if use else "signal", shapes))
    return width, height, pins


def macro_size(lef_files, master):
    for path in lef_files:
        match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master),
                          Path(path).read_text(), re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"integration_tables: no size of {master}")


# ===========================================================================
# Pins by side
# ===========================================================================

def side_of(x, y, box):
    x0, y0, x1, y1 = box
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def runs_of(members, along):
    """Members in order along the edge, cut where the bit number stops
    stepping by one in the same direction."""
    runs = [[members[0]]]
    for member in members[1:]:
        run = runs[-1]
        bit, last = bit_of(member[0]), bit_of(run[-1][0])
        step = None if len(run) < 2 else last - bit_of(run[-2][0])
        if bit is not None and last is not None and abs(bit - last) == 1 and step in (None, bit - last):
            run.append(member)
        else:
            runs.append([member])
    return runs


def pin_rows(pins, box, interfaces):
    """Rows of interface, port, direction, pins, side, layer, span along the
    edge and the bits at its two ends, one row for each run of bits"""
    groups = defaultdict(list)
    for name, direction, layer, x, y in pins:
        groups[(base_of(name), side_of(x, y, box))].append((name, direction, layer, x, y))
    rows = []
    for (base, side), members in groups.items():
        interface = next((label for label, pattern in interfaces if re.search(pattern, base)), "other")
        along = 4 if side in ("west", "east") else 3
        members.sort(key=lambda member: member[along])
        runs = runs_of(members, along)
        if len(runs) > 8:
            runs = [members]
        for run in runs:
            first, last = run[0], run[-1]
            layers = "/".join(sorted({member[2] for member in run}))
            first_bit = "" if bit_of(first[0]) is None else bit_of(first[0])
            last_bit = "" if bit_of(last[0]) is None else bit_of(last[0])
            rows.append((interface, base, first[1], len(run), side, layers,
                         f"{first[along]:.2f}", f"{last[along]:.2f}", first_bit, last_bit))
    order = {label: i for i, (label, _) in enumerate(interfaces)}
    rows.sort(key=lambda row: (order.get(row[0], 99), SIDES.index(row[4]), float(row[6])))
    return rows


def lane_pins(lef_pins, width, height):
    pins = []
    for name, direction, use, shapes in lef_pins:
        if use != "signal" or not shapes:
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        pins.append((name, direction, layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return pins


# ===========================================================================
# Tables
# ===========================================================================

def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [(h,) for h in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(name, text):
    return f".. {name} start\n\n{text}\n\n.. {name} end\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the SRAM sizes")
    parser.add_argument("--bumps", required=True, help="bump sites of the top, net x_um y_um")
    parser.add_argument("--switched", nargs="+", default=["u_lane2", "u_lane3"])
    parser.add_argument("--lane-master", default="cpr_lane")
    parser.add_argument("--port-slack", nargs="*", default=[],
                        help="port slack tables of the hand-off, LEVEL.MODE.CORNER.source.tsv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    described = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                               text=True).stdout.strip() or "unversioned"
    die, components, top_pins = read_def(args.top_def)
    lane_box, lane_components, _ = read_def(args.lane_def)
    lane_width, lane_height, lef_pins = read_lef_macro(args.lane_lef, args.lane_master)
    parts = []

    # Outline and placement
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    lanes = sorted(((name, c) for name, c in components.items() if c[0] == args.lane_master),
                   key=lambda item: -item[1][2])
    srams = sorted(((name, c) for name, c in components.items() if c[0].startswith("fakeram")),
                   key=lambda item: -item[1][2])
    lane_srams = sorted(((name, c) for name, c in lane_components.items() if c[0].startswith("fakeram")),
                        key=lambda item: item[1][1])
    rows = [("die", f"{die_width:.3f} x {die_height:.3f}", f"{die_width * die_height:,.0f}",
             f"{die_width / die_height:.2f} : 1"),
            (args.lane_master, f"{lane_width:.3f} x {lane_height:.3f}", f"{lane_width * lane_height:,.0f}",
             f"{lane_width / lane_height:.2f} : 1")]
    for master in sorted({c[0] for _, c in srams} | {c[0] for _, c in lane_srams}):
        width, height = macro_size(args.lef, master)
        rows.append((master, f"{width:.3f} x {height:.3f}", f"{width * height:,.0f}", f"{width / height:.2f} : 1"))
    parts.append(section("outline", table(("Item", "Size (um)", "Area (um2)", "Aspect"), rows)))

    rows = []
    for name, (master, x, y, orient) in lanes + srams:
        width, height = (lane_width, lane_height) if master == args.lane_master else macro_size(args.lef, master)
        rail = "VDD_SW" if name in args.switched else "VDD"
        rows.append((name, master, f"{x:.3f}", f"{y:.3f}", f"{x + width:.3f}", f"{y + height:.3f}", orient, rail))
    for name, (master, x, y, orient) in lane_srams:
        width, height = macro_size(args.lef, master)
        rows.append((f"{args.lane_master}/{name}", master, f"{x:.3f}", f"{y:.3f}", f"{x + width:.3f}",
                     f"{y + height:.3f}", orient, "lane's"))
    parts.append(section("placement", table(
        ("Instance", "Master", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "Orient", "Rail"), rows)))

    rows = []
    if lanes:
        west = min(c[1] for _, c in lanes) - die[0]
        east = die[2] - max(c[1] for _, c in lanes) - lane_width
        rows.append(("west column", f"{west:.3f}"))
        rows.append(("east strip", f"{east:.3f}"))
        for (north, a), (south, b) in zip(lanes, lanes[1:]):
            rows.append((f"channel {north} to {south}", f"{a[2] - b[2] - lane_height:.3f}"))
        rows.append((f"north of {lanes[0][0]}", f"{abs(die[3] - lanes[0][1][2] - lane_height):.3f}"))
        rows.append((f"south of {lanes[-1][0]}", f"{abs(lanes[-1][1][2] - die[1]):.3f}"))
    parts.append(section("margins", table(("Space", "Width (um)"), rows)))

    # Signal pins
    header = ("Interface", "Port", "Dir", "Pins", "Side", "Layer", "From (um)", "To (um)", "First bit", "Last bit")
    parts.append(section("top pins", table(header, pin_rows(top_pins, die, TOP_INTERFACES))))
    lane_signal = lane_pins(lef_pins, lane_width, lane_height)
    parts.append(section("lane pins", table(header, pin_rows(lane_signal, (0, 0, lane_width, lane_height),
                                                             LANE_INTERFACES))))

    # Supply pins of the lane
    rows = []
    for name, direction, use, shapes in lef_pins:
        if use not in ("power", "ground"):
            continue
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in shapes:
            if x1 - x0 > lane_width / 2:
                by_layer[layer].append((y0, y1))
        for layer, straps in sorted(by_layer.items()):
            straps.sort()
            pitch = straps[1][0] - straps[0][0] if len(straps) > 1 else 0
            rows.append((name, use, layer, len(straps), f"{straps[0][1] - straps[0][0]:.3f}", f"{pitch:.3f}",
                         f"{straps[0][0]:.3f}"))
    parts.append(section("lane supply", table(
        ("Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First at y (um)"), rows)))

    # Bumps
    sites = defaultdict(list)
    for line in Path(args.bumps).read_text().splitlines()[1:]:
        net, x, y, *_ = line.split("\t")
        sites[net].append((float(x), float(y)))
    rows = []
    for net in sorted(sites):
        xs = sorted({x for x, _ in sites[net]})
        ys = sorted({y for _, y in sites[net]})
        rows.append((net, len(sites[net]), f"{xs[0]:.1f} to {xs[-1]:.1f}", f"{ys[0]:.1f} to {ys[-1]:.1f}",
                     len(xs), len(ys)))
    parts.append(section("bumps", table(("Rail", "Bumps", "x (um)", "y (um)", "Columns", "Rows"), rows)))

    # Port slack of the routed top against its budgets
    slack = {}
    for path in args.port_slack:
        level, mode, corner = Path(path).name.split(".")[:3]
        with open(path) as table_file:
            for line in table_file.read().splitlines()[1:]:
                port, direction, setup, hold, *_ = line.split("\t")
                slack[(level, mode, corner, port)] = (direction, setup, hold)
    if slack:
        corner_order = {"slow": 0, "typical": 1, "fast": 2}
        keys = sorted({key[:3] for key in slack}, key=lambda key: (key[0], key[1], corner_order.get(key[2], 9)))
        ports = sorted({key[3] for key in slack if slack[key][1] != "none"},
                       key=lambda port: (next((i for i, (_, pattern) in enumerate(TOP_INTERFACES)
                                               if re.search(pattern, port)), 99), port))
        header = ["Port", "Dir"] + [f"{mode} {corner} setup" for _, mode, corner in keys] \
            + [f"{mode} {corner} hold" for _, mode, corner in keys]
        rows = []
        for port in ports:
            found = [slack.get((*key, port)) for key in keys]
            direction = next(item[0] for item in found if item)
            rows.append([port, direction] + [item[1] if item else "" for item in found]
                        + [item[2] if item else "" for item in found])
        parts.append(section("port slack", table(header, rows)))

    banner = "\n".join([
        "..",
        "   " + "-" * 75,
        "   integration_tables.rst",
        "   Outline, pin and bump tables of the build",
        "   " + "-" * 75,
        "",
        f"   Generated by scripts/integration_tables.py (make integration-tables) from run {args.run},",
        f"   commit {described}. Do not edit: rerun the target after a new layout.",
        "",
    ])
    Path(args.out).write_text(banner + "\n" + "\n".join(parts))
    print(f"integration_tables: {len(parts)} tables in {args.out} from run {args.run}, commit {described}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
