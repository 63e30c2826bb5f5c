#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py
# Die, macro and pin plans of both levels
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    master: str
    width: float
    height: float


@dataclass
class Summary:
    site_width: float = 0.0
    row_height: float = 0.0
    cell_area: float = 0.0
    flops: int = 0
    macros: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    regions: dict = field(default_factory=dict)


@dataclass
class Plan:
    die: tuple
    core: tuple
    macros: list = field(default_factory=list)   # (name, x, y, orientation)
    pins: list = field(default_factory=list)     # (port, layer, x, y)
    notes: list = field(default_factory=list)    # (label, value)


def setting(name, kind=float):
    return kind(os.environ[name])


def read_summary(path):
    summary = Summary()
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "site":
                summary.site_width, summary.row_height = float(fields[1]), float(fields[2])
            elif fields[0] == "cells":
                summary.cell_area, summary.flops = float(fields[1]), int(fields[2])
            elif fields[0] == "macro":
                summary.macros.append(Macro(fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "port":
                summary.ports.append(fields[1])
            elif fields[0] == "region":
                summary.regions[fields[1]] = float(fields[2])
    return summary


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def bus_index(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, 0)


def matching(ports, patterns, taken):
    """Ports whose base name matches, in the order of the patterns, each bus
    from its highest bit down."""
    chosen = []
    for pattern in patterns:
        group = [port for port in ports
                 if port not in taken and re.fullmatch(pattern, bus_index(port)[0])]
        group.sort(key=lambda port: (bus_index(port)[0], -bus_index(port)[1]))
        taken.update(group)
        chosen += group
    return chosen


def spread(ports, low, high):
    """Places ports evenly from high to low, the first at the top."""
    if not ports:
        return []
    step = (high - low) / len(ports)
    return [(port, high - step * (k + 0.5)) for k, port in enumerate(ports)]


def spread_bits(ports, low, high, lanes, lane_width):
    """Places each lane's slice of a bus across that lane's rows."""
    placed = []
    for lane, (lane_low, lane_high) in enumerate(lanes):
        bits = [p for p in ports if bus_index(p)[1] // lane_width == lane]
        placed += spread(bits, lane_low, lane_high)
    return placed


# ===========================================================================
# Lane
# ===========================================================================

# Pins by edge, following the data flow. Symbols, state and the write side
# of the delay line arrive from the top's west column, innovations return
# there, and the read side and the delayed symbols face the east strip.
LANE_WEST = [r"st_.*", r"sym_valid", r"sym_rate", r"ctl_dl_w.*", r"sym_data",
             r"clk", r"rst_n", r"lane_index", r"inn_.*", r"scan_.*"]
LANE_EAST = [r"out_.*", r"ctl_dl_r.*", r"ctl_fifo_.*"]


def plan_lane(summary):
    site, row = summary.site_width, summary.row_height
    margin = setting("CORE_MARGIN")
    utilization = setting("CORE_UTILIZATION") / 100.0
    channel = setting("SRAM_CHANNEL")
    masters = os.environ["SRAM_MASTERS"].split()

    srams = sorted((m for m in summary.macros if m.master in masters), key=lambda m: m.name)
    if len(srams) != 2:
        sys.exit(f"floorplan: the lane needs two SRAMs of {masters}, found {len(srams)}")

    core_height = setting("CORE_ROWS", int) * row
    macro_area = sum(m.width * m.height for m in srams)
    needed = (summary.cell_area + macro_area) / utilization
    core_width = snap_up(needed / core_height, site)
    least = snap_up(sum(m.width for m in srams) + channel + 0.25 * core_height, site)
    core_width = max(core_width, least)

    x0 = y0 = margin
    core = (x0, y0, x0 + core_width, y0 + core_height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    plan = Plan(die=die, core=core)

    # East SRAM at the core edge, pins west; west SRAM mirrored, pins east,
    # so that both face the channel between them. A margin east of the
    # SRAM lets the output wires come down from M6 to the edge's pins.
    east, west = srams
    east_x = snap(core[2] - east.width - float(os.environ.get("SRAM_EAST_MARGIN", "0")), site)
    west_x = snap(east_x - channel - west.width, site)
    plan.macros.append((east.name, east_x, y0, "R0"))
    plan.macros.append((west.name, west_x, y0, "MY"))

    taken = set()
    west_ports = matching(summary.ports, LANE_WEST, taken)
    east_ports = matching(summary.ports, LANE_EAST, taken)
    left_over = [p for p in summary.ports if p not in taken]
    if left_over:
        sys.exit(f"floorplan: no edge for lane ports {left_over[:8]}")

    # A row clear of each corner, so that no pin reads as on the north or
    # south edge
    for port, y in spread(west_ports, die[1] + row, die[3] - row):
        plan.pins.append((port, os.environ["PIN_LAYER_WEST"], die[0], y))
    for port, y in spread(east_ports, die[1] + row, die[3] - row):
        plan.pins.append((port, os.environ["PIN_LAYER_EAST"], die[2], y))

    core_area = core_width * core_height
    plan.notes += [
        ("Core", f"{core_width:.3f} x {core_height:.3f} um ({setting('CORE_ROWS', int)} rows)"),
        ("Cells after scan swap", f"{summary.cell_area:,.0f} um2"),
        ("SRAMs", f"{macro_area:,.0f} um2"),
        ("Utilization", f"{100 * (summary.cell_area + macro_area) / core_area:.1f}%"),
        ("SRAM channel", f"{channel:.1f} um"),
        ("West pins", f"{len(west_ports)}"),
        ("East pins", f"{len(east_ports)}"),
    ]
    return plan


# ===========================================================================
# Top
# ===========================================================================

TOP_WEST_MIDDLE = [r"clk", r"rst_n", r"eq_valid", r"eq_phase", r"eq_drift"]
TOP_EAST_MIDDLE = [r"dm_valid", r"dm_ready", r"dm_lanes", r"dm_gain", r"dm_noise_var"]
TOP_NORTH = [r"ring_clk", r"ring_rst_n", r"ring_in_.*", r"ring_out_.*", r"pwr_.*"]
TOP_SOUTH = [r"scan_en", r"test_mode", r"scan_in", r"scan_out"]


def scan_bits_by_region():
    """Scan port bits of each region's chains, in the order that the
    stitcher takes them: the top's own chains hold the lowest bits."""
    if "SCAN_REGION_CHAINS" not in os.environ:
        return {}
    regions = re.findall(r"(\w+)\s+\{([^}]*)\}", os.environ["SCAN_REGION_CHAINS"])
    bits, next_bit = {}, 0
    for spec in os.environ["SCAN_CHAINS"].split():
        root, _ = spec.split(":")
        for region, specs in regions:
            for item in specs.split():
                name, count = item.split(":")
                if name == root:
                    bits.setdefault(region, []).extend(range(next_bit, next_bit + int(count)))
                    next_bit += int(count)
    return bits


def lane_number(name):
    digits = re.findall(r"\d+", name)
    return int(digits[-1]) if digits else 0


def plan_top(summary):
    site, row = summary.site_width, summary.row_height
    margin = setting("CORE_MARGIN")
    block_master = os.environ["BLOCK_MASTER"]
    sram_masters = os.environ["SRAM_MASTERS"].split()

    lanes = sorted((m for m in summary.macros if m.master == block_master),
                   key=lambda m: lane_number(m.name))
    srams = sorted((m for m in summary.macros if m.master in sram_masters), key=lambda m: m.name)
    if not lanes:
        sys.exit(f"floorplan: no instance of {block_master} in the top")

    # Blocks stand on a grid that is common to the rows and to the tracks of
    # their pin layers, or the router finds no access to their pins.
    grid_x, grid_y = (float(value) for value in os.environ["MACRO_GRID"].split())
    lane_width, lane_height = lanes[0].width, lanes[0].height
    lane_pitch = snap_up(lane_height + setting("LANE_CHANNEL"), grid_y)
    channel = round(lane_pitch - lane_height, 4)
    edge = snap_up(setting("EDGE_MARGIN"), grid_y)
    core_height = round(2 * edge + (len(lanes) - 1) * lane_pitch + lane_height, 4)

    # The west column and the east strip are sized from the cells that
    # PLACE_REGIONS gives each side, at the target utilization. The west
    # column holds the history SRAMs and every cell that no east pattern
    # names. The least widths stay as floors.
    utilization = setting("CORE_UTILIZATION") / 100.0
    sram_area = sum(m.width * m.height for m in srams)
    east_cells = summary.regions.get("east", 0.0)
    west_cells = summary.cell_area - east_cells
    east_strip = snap_up(max(setting("EAST_STRIP"), east_cells / utilization / core_height), site)
    west_column = snap_up(max(setting("WEST_COLUMN"), (west_cells + sram_area) / utilization / core_height),
                          grid_x)
    core_width = west_column + lane_width + east_strip
    x0 = y0 = margin
    core = (x0, y0, round(x0 + core_width, 4), round(y0 + core_height, 4))
    die = (0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4))
    plan = Plan(die=die, core=core)

    # Lane strips east of the west column, u_lane0 in the north
    lane_rows = []
    lane_x = round(x0 + west_column, 4)
    for position, lane in enumerate(lanes):
        y = round(core[3] - edge - lane_height - position * lane_pitch, 4)
        plan.macros.append((lane.name, lane_x, y, "R0"))
        lane_rows.append((y, y + lane_height))

    # History SRAMs stacked on the east side of the column, the stack
    # centred at SRAM_HEIGHT of the core's height
    gap = setting("SRAM_LANE_GAP")
    orientation = os.environ["SRAM_ORIENTATION"]
    sram_x = math.floor((lane_x - gap - max((m.width for m in srams), default=0.0)) / grid_x) * grid_x
    sram_x = round(sram_x, 4)
    centre = core[1] + setting("SRAM_HEIGHT") * core_height
    stack = sum(m.height for m in srams) + setting("SRAM_GAP") * (len(srams) - 1)
    y = snap(min(centre + stack / 2, core[3]), grid_y)
    for sram in srams:
        y = round(math.floor((y - sram.height) / grid_y) * grid_y, 4)
        plan.macros.append((sram.name, sram_x, y, orientation))
        y -= setting("SRAM_GAP")

    # Pins
    taken = set()
    width_per_lane = setting("LANE_BUS_BITS", int)
    # Clock, reset and the feedback ports take the channel at mid-height
    middle_low = lane_rows[len(lanes) // 2][1]
    middle_high = lane_rows[len(lanes) // 2 - 1][0]

    eq_data = matching(summary.ports, [r"eq_data"], taken)
    dm_data = matching(summary.ports, [r"dm_data"], taken)
    west_middle = matching(summary.ports, TOP_WEST_MIDDLE, taken)
    east_middle = matching(summary.ports, TOP_EAST_MIDDLE, taken)
    north = matching(summary.ports, TOP_NORTH, taken)

    # Scan ports of the east strip's chains at the east end of the south
    # edge, the rest under the west column
    east_bits = scan_bits_by_region().get("east", [])
    east_scan = {f"{os.environ[bus]}[{bit}]" for bus in ("SCAN_IN", "SCAN_OUT") for bit in east_bits}
    south_east = sorted((port for port in summary.ports if port in east_scan),
                        key=lambda port: (bus_index(port)[0], -bus_index(port)[1]))
    if len(south_east) != len(east_scan):
        sys.exit(f"floorplan: scan ports {sorted(east_scan - set(south_east))} are missing")
    taken.update(south_east)
    south = matching(summary.ports, TOP_SOUTH, taken)
    left_over = [p for p in summary.ports if p not in taken]
    if left_over:
        sys.exit(f"floorplan: no edge for top ports {left_over[:8]}")

    horizontal = os.environ["PIN_LAYER_HORIZONTAL"]
    vertical = os.environ["PIN_LAYER_VERTICAL"]
    for port, y in spread_bits(eq_data, core[1], core[3], lane_rows, width_per_lane):
        plan.pins.append((port, horizontal, die[0], y))
    for port, y in spread(west_middle, middle_low, middle_high):
        plan.pins.append((port, horizontal, die[0], y))
    for port, y in spread_bits(dm_data, core[1], core[3], lane_rows, width_per_lane):
        plan.pins.append((port, horizontal, die[2], y))
    for port, y in spread(east_middle, middle_low, middle_high):
        plan.pins.append((port, horizontal, die[2], y))
    for port, x in spread(north, x0, lane_x):
        plan.pins.append((port, vertical, x, die[3]))
    for port, x in spread(south, x0, lane_x):
        plan.pins.append((port, vertical, x, die[1]))
    for port, x in spread(south_east, round(lane_x + lane_width, 4), core[2]):
        plan.pins.append((port, vertical, x, die[1]))

    lanes_area = len(lanes) * lane_width * lane_height
    own_core = core_width * core_height - lanes_area
    plan.notes += [
        ("Die", f"{die[2]:.3f} x {die[3]:.3f} um, {die[2] * die[3]:,.0f} um2, "
                f"{die[2] / die[3]:.2f}:1"),
        ("Lane strip", f"{lane_width:.3f} x {lane_height:.3f} um"),
        ("West column", f"{west_column:.3f} um, {west_cells:,.0f} um2 of cells"),
        ("East strip", f"{east_strip:.3f} um, {east_cells:,.0f} um2 of cells"),
        ("Channel between lanes", f"{channel:.3f} um"),
        ("East scan bits", ", ".join(str(bit) for bit in east_bits) or "none"),
        ("Cells after scan swap", f"{summary.cell_area:,.0f} um2"),
        ("SRAMs", f"{sram_area:,.0f} um2"),
        ("Own core", f"{own_core:,.0f} um2"),
        ("Utilization", f"{100 * (summary.cell_area + sram_area) / own_core:.1f}% of the own core"),
    ]
    return plan


# ===========================================================================
# Output
# ===========================================================================

def write_die(plan, path):
    with open(path, "w") as out:
        out.write("initialize_floorplan -site $::env(PLACE_SITE) \\\n")
        out.write("  -die_area  {%.4f %.4f %.4f %.4f} \\\n" % plan.die)
        out.write("  -core_area {%.4f %.4f %.4f %.4f}\n" % plan.core)


def write_place(plan, path):
    with open(path, "w") as out:
        for name, x, y, orientation in plan.macros:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.4f} {y:.4f}}} "
                      f"-orientation {orientation} -exact\n")
        for port, layer, x, y in plan.pins:
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} "
                      f"-location {{{x:.4f} {y:.4f}}} -force_to_die_boundary\n")


def write_report(plan, design, path):
    width = max(len(label) for label, _ in plan.notes)
    rule = "=" * width + " " + "=" * 36
    with open(path, "w") as out:
        out.write(f"Floorplan of {design}\n\n{rule}\n")
        for label, value in plan.notes:
            out.write(f"{label:<{width}} {value}\n")
        out.write(f"{rule}\n")
    sys.stdout.write(open(path).read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--die", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = os.environ["DESIGN_NAME"]
    summary = read_summary(args.summary)
    plans = {"cpr_lane": plan_lane, "cpr_top": plan_top}
    if design not in plans:
        sys.exit(f"floorplan: no plan for {design}")
    plan = plans[design](summary)

    write_die(plan, args.die)
    write_place(plan, args.place)
    write_report(plan, design, args.report)


if __name__ == "__main__":
    sys.exit(main())
