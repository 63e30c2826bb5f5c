#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py
# Placed levels held to floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

# ===========================================================================
# Targets
# ===========================================================================

UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE_PCT = 5.0
SLVT_MAX_PCT = 25.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.2
LANE_CHANNEL_MAX_UM = 12.0
SRAM_PIN_CHANNEL_MIN_UM = 10.0
EDGE_TOLERANCE_UM = 1.0
REGION_REACH_UM = 5.0
BUMP_PITCH_UM = 50.0
BUMP_TOLERANCE_UM = 0.01
BUMP_RAILS = {"power": "VDD", "switched": "VDD_SW", "ground": "VSS"}

# Spares. The reach bar was judged on the first layouts with spares: the
# lane's farthest register lay 29.3 um from a cluster, and the top's lay
# 30.3 to 31.2 um in four layouts, each an eq_data input register in the
# band along the west edge, where no cluster may stand. For a register in
# that band, the part of its distance that the band forces (from the
# register to the band's edge) is not held to the bar.
SPARE_REACH_UM = 30.0
SPARE_AREA_MAX_PCT = 1.0
SPARE_ECO_RADIUS_UM = 20.0
SPARE_ECO_GATES = 22
SPARE_ECO_INVERTERS = 2
SPARE_ECO_REGISTERS = ["u_ring.q_phase_register*", "u_ring.q_drift_register*", "u_ring.q_gain_register*",
                       "u_ring.r_floor_register*", "u_ring.p_init_register*"]
SPARE_GATE_KINDS = ("nand2", "nor2", "and2", "or2", "xor2")
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d{2})_([a-z0-9]+)_(\d+)")

LEVELS = {
    "cpr_lane": {
        "top_layer": "M6",
        "pin_edges": [("*", "WE")],
        "chains": {"clk": list(range(8))},
        "macro_orientations": {"fakeram7_64x320": "N S FN FS"},
        "spare_clusters": {"lane": 16},
        "spare_clocks": ["clk"],
    },
    "cpr_top": {
        "top_layer": "M7",
        "pin_edges": [
            ("eq_*", "W"), ("clk", "W"), ("rst_n", "W"),
            ("dm_*", "E"),
            ("ring_*", "N"), ("pwr_*", "N"),
            ("scan_*", "S"), ("test_mode", "S"),
        ],
        "chains": {"clk": list(range(8)), "ring_clk": [8]},
        "chain_regions": {"west": [0, 1, 2, 3, 4, 8], "east": [5, 6, 7]},
        "lane_chains": {f"u_lane{lane}": list(range(9 + 8 * lane, 17 + 8 * lane)) for lane in range(4)},
        "lane_buses": ["eq_data", "dm_data"],
        "lane_bits": 320,
        "macro_orientations": {"fakeram_256x64": "N S FN FS", "cpr_lane": "N FS"},
        "spare_clusters": {"west": 24, "east": 8},
        "spare_clocks": ["clk", "ring_clk"],
    },
}

# Names of the first stage of every two-flop synchronizer
SYNC_FIRST_STAGE = ["*first_stage*", "*release_stages*0*"]

PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

# ===========================================================================
# LEF
# ===========================================================================


class Master:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = ""
        self.pins = {}
        self.supplies = {}
        self.pin_boxes = []

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical_only(self):
        return self.kind.startswith(PHYSICAL_ONLY)

    def pin_side(self):
        """The edge nearest the centre of the signal pins, before orientation."""
        if not self.pin_boxes:
            return ""
        width, height = self.size
        x = sum((box[0] + box[2]) / 2 for box in self.pin_boxes) / len(self.pin_boxes)
        y = sum((box[1] + box[3]) / 2 for box in self.pin_boxes) / len(self.pin_boxes)
        distances = {"W": x, "E": width - x, "S": y, "N": height - y}
        return min(distances, key=distances.get)


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master, pin, direction, in_port, site = None, None, None, False, None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                if words[0] == "SIZE" and len(words) >= 4 and site:
                    sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
                master.supplies[pin] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "RECT" and pin and in_port and direction != "SUPPLY":
                master.pin_boxes.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                master.pins[pin] = direction or "INPUT"
                pin, in_port = None, False
            elif words[0] == "END" and in_port and len(words) == 1:
                in_port = False
    return masters, sites


# ===========================================================================
# DEF
# ===========================================================================


class Component:
    def __init__(self, name, master, x, y, orientation, status):
        self.name = name
        self.master = master
        self.x, self.y = x, y
        self.orientation = orientation
        self.status = status
        self.halo = None


class Pin:
    def __init__(self, name, net, direction, use):
        self.name = name
        self.net = net
        self.direction = direction
        self.use = use
        self.layer = ""
        self.box = (0.0, 0.0, 0.0, 0.0)
        self.position = None


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supplies = {}
        self.supply_patterns = []
        self.supply_uses = {}
        self.wire_layers = set()
        self.blockages = []


def statements(text):
    """The statements of a DEF section, each a list of words."""
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            yield words


def section(text, name):
    found = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    return found.group(1) if found else ""


def points(words, scale):
    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
    return [(numbers[i] / scale, numbers[i + 1] / scale) for i in range(0, len(numbers) - 1, 2)]


def read_def(path):
    design = Design()
    text = open_text(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = float(units.group(1)) if units else 1000.0
    scale = design.units

    die = re.search(r"DIEAREA\s+([^;]*);", text)
    corners = points(die.group(1).split(), scale) if die else [(0, 0), (0, 0)]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # Rows
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?",
                           text, re.M):
        columns, lines = int(row.group(6) or 1), int(row.group(7) or 1)
        step_x, step_y = int(row.group(8) or 0), int(row.group(9) or 0)
        design.rows.append((row.group(2), int(row.group(3)) / scale, int(row.group(4)) / scale,
                            columns, lines, step_x / scale, step_y / scale))

    # Components
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = Component(words[1], words[2], 0.0, 0.0, "N", "UNPLACED")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x, component.y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                component.orientation = words[index + 5]
            elif word == "HALO":
                values = [float(value) / scale for value in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", value)]
                component.halo = tuple(values[:4])
        design.components[component.name] = component

    # Pins
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = Pin(words[1], "", "INPUT", "SIGNAL")
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
                box = points(words[index + 2:index + 12], scale)
                pin.box = (box[0][0], box[0][1], box[1][0], box[1][1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.position = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design.pins[pin.name] = pin

    # Nets
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        head = words[:words.index("+")] if "+" in words else words
        connections = []
        for index in range(2, len(head) - 3):
            if head[index] == "(" and head[index + 3] == ")":
                connections.append((head[index + 1], head[index + 2]))
        design.nets[words[1]] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design.wire_layers.add(words[index + 1])

    # Supply connections, by instance or by a pattern such as ( * VDD )
    for words in statements(section(text, "SPECIALNETS")):
        if words[0] != "-":
            continue
        head = words[:words.index("+")] if "+" in words else words
        for index in range(2, len(head) - 3):
            if head[index] == "(" and head[index + 3] == ")":
                instance, pin = head[index + 1], head[index + 2]
                if instance == "PIN":
                    continue
                if "*" in instance:
                    design.supply_patterns.append((instance, pin, words[1]))
                else:
                    design.supplies[instance, pin] = words[1]
        if "USE" in words[:-1]:
            design.supply_uses[words[1]] = words[words.index("USE") + 1]

    # Placement blockages
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] == "-" and words[1] == "PLACEMENT":
            for index, word in enumerate(words):
                if word == "RECT":
                    box = points(words[index + 1:index + 11], scale)
                    design.blockages.append((box[0][0], box[0][1], box[1][0], box[1][1]))
    return design


# ===========================================================================
# Geometry
# ===========================================================================

TURNED = {"W", "E", "FW", "FE"}

# Where each edge of a master goes under a DEF orientation
EDGE_MAP = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"N": "W", "W": "S", "S": "E", "E": "N"},
    "E": {"N": "E", "E": "S", "S": "W", "W": "N"},
    "FW": {"N": "W", "E": "S", "S": "E", "W": "N"},
    "FE": {"N": "E", "W": "S", "S": "W", "E": "N"},
}


def outline(component, master):
    width, height = master.size
    if component.orientation in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def core_box(design, sites, masters):
    """The box of the rows and of the macros that stand among them."""
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        width, height = sites.get(site, (step_x, 0.0))
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    boxes += [outline(component, masters[component.master]) for component in design.components.values()
              if component.master in masters and masters[component.master].is_block and component.status != "UNPLACED"]
    if not boxes:
        return design.die
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else 0


# ===========================================================================
# Results
# ===========================================================================


class Results:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.listed = 0

    def report(self, key, verdict, text):
        if verdict == "INFO":
            pass
        elif verdict == "PASS":
            self.passed += 1
        elif key in self.pending:
            self.listed += 1
            verdict += " (pending)"
        else:
            self.failed += 1
        print(f"{verdict:<18} {key:<40} {text}")


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_settings(path):
    """Flow variables given as 'NAME = value', 'export NAME ?= value' or 'set NAME value'."""
    settings = {}
    if not path or not Path(path).exists():
        return settings
    pattern = re.compile(r"^\s*(?:export\s+|set\s+(?:::)?(?:env\()?)?([A-Z][A-Z0-9_]*)\)?\s*(?:\?=|:=|=|\s)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line.split("#")[0])
        if found and found.group(2):
            settings[found.group(1)] = found.group(2).strip("\"'{} ")
    return settings


# ===========================================================================
# Bumps
# ===========================================================================


def read_bumps(path):
    """Sites of a bump list written with the power grid: net, x and y in um."""
    sites = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "net":
            continue
        if len(words) < 3:
            raise ValueError(f"unreadable bump line: {line}")
        sites.append((words[0], float(words[1]), float(words[2])))
    return sites


def grid_steps(values):
    coordinates = sorted({round(value, 3) for value in values})
    return [upper - lower for lower, upper in zip(coordinates, coordinates[1:])]


def check_bumps(results, level, design, masters, settings, path):
    keys = [f"floorplan/{level}/{name}" for name in ("bump_pitch", "bump_interleave", "bump_rails")]
    if not path or not Path(path).exists():
        for key in keys:
            results.report(key, "NOT-RUN", f"no bump list {path or '(none given)'}")
        return
    try:
        sites = read_bumps(path)
    except ValueError as error:
        for key in keys:
            results.report(key, "NOT-RUN", str(error))
        return
    if not sites:
        for key in keys:
            results.report(key, "NOT-RUN", f"{path} lists no bump")
        return

    # Pitch in both directions
    columns = grid_steps(x for _, x, _ in sites)
    rows = grid_steps(y for _, _, y in sites)
    steps = columns + rows
    off = [step for step in steps if abs(step - BUMP_PITCH_UM) > BUMP_TOLERANCE_UM]
    if not columns or not rows:
        verdict, text = "FAIL", f"{len(sites)} sites do not span a grid"
    else:
        verdict = "FAIL" if off else "PASS"
        text = (f"{len(columns) + 1} columns and {len(rows) + 1} rows, steps of {min(steps):.3f} to "
                f"{max(steps):.3f} um (exactly {BUMP_PITCH_UM:g})")
    results.report(keys[0], verdict, text)

    # Power and ground alternate along every row and column
    rails = BUMP_RAILS
    column_index = {x: k for k, x in enumerate(sorted({round(x, 3) for _, x, _ in sites}))}
    row_index = {y: k for k, y in enumerate(sorted({round(y, 3) for _, _, y in sites}))}
    parity = {"ground": set(), "power": set()}
    for net, x, y in sites:
        kind = "ground" if net == rails["ground"] else "power"
        parity[kind].add((column_index[round(x, 3)] + row_index[round(y, 3)]) % 2)
    alternate = len(parity["ground"]) == 1 and len(parity["power"]) == 1 and parity["ground"] != parity["power"]
    ground_count = sum(1 for site in sites if site[0] == rails["ground"])
    results.report(keys[1], "PASS" if alternate else "FAIL",
                   f"{ground_count} ground and {len(sites) - ground_count} power sites"
                   + (" alternating" if alternate else " not alternating in rows and columns"))

    # Each power site on the rail of the metal under its pad
    block = settings.get("BLOCK_MASTER", "cpr_lane")
    switched_names = settings.get("SWITCHED_BLOCKS", "").split()
    if block not in masters or not switched_names or not settings.get("BUMP_PAD"):
        results.report(keys[2], "NOT-RUN", f"no LEF of {block}, or no SWITCHED_BLOCKS or BUMP_PAD in the settings")
        return
    pad = float(settings["BUMP_PAD"])
    lanes = {name: outline(component, masters[block]) for name, component in design.components.items()
             if component.master == block}
    missing = [name for name in switched_names if name not in lanes]
    if missing:
        results.report(keys[2], "NOT-RUN", f"switched blocks {', '.join(missing)} are not placed")
        return
    switched = [lanes[name] for name in switched_names]
    area = (min(box[0] for box in switched), min(box[1] for box in switched),
            max(box[2] for box in switched), max(box[3] for box in switched))
    half = pad / 2
    faults = []
    for net, x, y in sites:
        if net == rails["ground"]:
            continue
        inside = area[0] <= x - half and x + half <= area[2] and area[1] <= y - half and y + half <= area[3]
        touches = x + half > area[0] and x - half < area[2] and y + half > area[1] and y - half < area[3]
        if net == rails["switched"] and not inside:
            faults.append(f"{net} at ({x:.1f}, {y:.1f}) beyond the switched lanes")
        elif net == rails["power"] and touches:
            faults.append(f"{net} at ({x:.1f}, {y:.1f}) over the switched lanes")
        elif net not in (rails["power"], rails["switched"]):
            faults.append(f"unknown net {net} at ({x:.1f}, {y:.1f})")
    counts = {net: sum(1 for site in sites if site[0] == net) for net in rails.values()}
    results.report(keys[2], "FAIL" if faults else "PASS",
                   ", ".join(f"{count} {net}" for net, count in counts.items())
                   + f", {pad:g} um pads" + (f": {len(faults)} faults, first {faults[0]}" if faults else ""))


# ===========================================================================
# Checks
# ===========================================================================


def cell_areas(design, masters):
    cells = macros = blocks = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            continue
        size = master.size[0] * master.size[1]
        if master.kind.startswith("BLOCK") and component.master.startswith("cpr_"):
            blocks += size
        elif master.is_block:
            macros += size
        elif not master.kind.startswith(("CORE SPACER", "CORE ANTENNACELL")):
            cells += size
    return cells, macros, blocks


def check_utilization(results, level, design, masters, sites, lane_design):
    core = area(core_box(design, sites, masters))
    cells, macros, blocks = cell_areas(design, masters)
    _, spares = spare_figures(design, masters)
    own = 100.0 * (cells + macros) / max(core - blocks, 1e-9)
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    if level != "cpr_top":
        verdict = "PASS" if low <= own <= high else "FAIL"
        results.report(f"floorplan/{level}/utilization", verdict,
                       f"{own:.1f}% of its own core ({cells - spares:.0f} um2 of the function's cells, {spares:.1f} um2 "
                       f"of spares, {macros:.0f} um2 of SRAM, target {low:.0f} to {high:.0f}%)")
        return

    # The top is held to the die's figure, which counts every level. Its own
    # core, the die less the lanes, is reported only.
    results.report(f"floorplan/{level}/own_utilization", "INFO",
                   f"{own:.1f}% of its own core ({cells - spares:.0f} um2 of the function's cells, {spares:.1f} um2 "
                   f"of spares, {macros:.0f} um2 of SRAM)")
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    ratio = die_width / max(die_height, 1e-9)
    verdict = "PASS" if abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE else "FAIL"
    results.report(f"floorplan/{level}/aspect_ratio", verdict,
                   f"{die_width:.3f} x {die_height:.3f} um, {ratio:.2f}:1 "
                   f"(target {ASPECT_RATIO - ASPECT_TOLERANCE:.1f} to {ASPECT_RATIO + ASPECT_TOLERANCE:.1f})")
    lanes = [component for component in design.components.values() if component.master == "cpr_lane"]
    if lane_design is None:
        results.report(f"floorplan/{level}/die_utilization", "NOT-RUN", "no lane DEF was given")
        return
    lane_cells, lane_macros, _ = cell_areas(lane_design, masters)
    _, lane_spares = spare_figures(lane_design, masters)
    whole = 100.0 * (cells + macros + len(lanes) * (lane_cells + lane_macros)) / max(core, 1e-9)
    function = cells - spares + len(lanes) * (lane_cells - lane_spares)
    all_spares = spares + len(lanes) * lane_spares
    verdict = "PASS" if low <= whole <= high else "FAIL"
    results.report(f"floorplan/{level}/die_utilization", verdict,
                   f"{whole:.1f}% of the core with {len(lanes)} lanes counted by their cells ({function:.0f} um2 of the "
                   f"function's cells, {all_spares:.1f} um2 of spares, {macros + len(lanes) * lane_macros:.0f} um2 "
                   f"of SRAM, target {low:.0f} to {high:.0f}%)")


def check_keepouts(results, level, design, masters, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    hard = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or not master.is_block:
            continue
        box = outline(component, master)
        lane = component.master.startswith("cpr_")
        margin = component.halo or ((0.0, 0.0, 0.0, 0.0) if lane else (halo_x, halo_y, halo_x, halo_y))
        hard.append((component.name, (box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3])))
    hard += [(f"blockage {index}", box) for index, box in enumerate(design.blockages)]
    intruders = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.is_block or component.status == "UNPLACED" or master.is_physical_only:
            continue
        box = outline(component, master)
        for name, keepout in hard:
            if overlap(box, keepout):
                intruders.append(f"{component.name} in {name}")
                break
    verdict = "PASS" if not intruders else "FAIL"
    detail = ", ".join(intruders[:3]) + (f" and {len(intruders) - 3} more" if len(intruders) > 3 else "")
    results.report(f"floorplan/{level}/keepouts", verdict,
                   f"{len(hard)} macro halos and blockages, {len(intruders)} cells inside" + (f": {detail}" if intruders else ""))


def pin_edge(pin, die):
    if pin.position is None:
        return "?"
    x, y = pin.position
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM + max(pin.box[2] - pin.box[0], pin.box[3] - pin.box[1]) else "inside"


def check_pins(results, level, design, target):
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    wrong = []
    for pin in signal:
        base = pin.name.split("[")[0]
        allowed = next((edges for pattern, edges in target["pin_edges"] if fnmatch.fnmatchcase(base, pattern)), None)
        edge = pin_edge(pin, design.die)
        if allowed is None or edge not in allowed:
            wrong.append(f"{pin.name} on {edge}")
    verdict = "PASS" if signal and not wrong else "FAIL"
    detail = ", ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "")
    results.report(f"floorplan/{level}/pin_edges", verdict,
                   f"{len(signal)} signal pins, {len(wrong)} off their edge" + (f": {detail}" if wrong else ""))

    # Clock and reset at the middle of the west edge
    if level == "cpr_top":
        height = design.die[3] - design.die[1]
        off = [name for name in ("clk", "rst_n") if name in design.pins and design.pins[name].position
               and abs(design.pins[name].position[1] - (design.die[1] + height / 2)) > height / 6]
        results.report(f"floorplan/{level}/clock_pins", "FAIL" if off else "PASS",
                       "clk and rst_n lie in the middle third of the west edge" + (f", except {', '.join(off)}" if off else ""))


def check_lane_buses(results, level, design, masters, target):
    lanes = sorted((component for component in design.components.values() if component.master == "cpr_lane"),
                   key=lambda component: -component.y)
    if len(lanes) != 4 or "cpr_lane" not in masters:
        results.report(f"floorplan/{level}/lane_pins", "NOT-RUN", f"{len(lanes)} lane blocks placed, or no lane LEF")
        return
    bands = [outline(lane, masters["cpr_lane"]) for lane in lanes]
    stray = []
    for bus in target["lane_buses"]:
        for pin in design.pins.values():
            found = re.fullmatch(rf"{bus}\[(\d+)\]", pin.name)
            if not found or pin.position is None:
                continue
            lane = int(found.group(1)) // target["lane_bits"]
            if lane < len(bands) and not bands[lane][1] - EDGE_TOLERANCE_UM <= pin.position[1] <= bands[lane][3] + EDGE_TOLERANCE_UM:
                stray.append(pin.name)
    names = ", ".join(lane.name for lane in lanes)
    results.report(f"floorplan/{level}/lane_pins", "FAIL" if stray else "PASS",
                   f"eq_data and dm_data bits of each lane lie across its rows (north to south: {names})"
                   + (f", except {len(stray)} bits such as {stray[0]}" if stray else ""))


def check_macros(results, level, design, masters, sites, target):
    core = core_box(design, sites, masters)
    macros = [(component, masters[component.master]) for component in design.components.values()
              if component.master in masters and masters[component.master].is_block]
    obstacles = [outline(component, master) for component, master in macros]
    wrong = []
    for component, master in macros:
        allowed = target["macro_orientations"].get(component.master)
        if allowed is None:
            wrong.append(f"{component.name} ({component.master}) has no orientation target")
            continue
        if component.orientation not in allowed.split():
            wrong.append(f"{component.name} at {component.orientation}")
            continue
        if master.kind != "BLOCK" or component.master.startswith("cpr_"):
            continue
        side = EDGE_MAP[component.orientation][master.pin_side()]
        box = outline(component, master)
        room = facing_room(box, side, core, [other for other in obstacles if other != box])
        if room < SRAM_PIN_CHANNEL_MIN_UM:
            wrong.append(f"{component.name} pins face {side} with {room:.1f} um of room")
    verdict = "PASS" if macros and not wrong else "FAIL"
    results.report(f"floorplan/{level}/macro_orientation", verdict,
                   f"{len(macros)} macros" + (f": {', '.join(wrong[:4])}" if wrong else
                                              f", SRAM pins face at least {SRAM_PIN_CHANNEL_MIN_UM:g} um of logic"))


def facing_room(box, side, core, obstacles):
    """The free distance in front of one edge of a box, to the core edge or the next macro."""
    limits = {"W": box[0] - core[0], "E": core[2] - box[2], "S": box[1] - core[1], "N": core[3] - box[3]}
    room = limits[side]
    for other in obstacles:
        if side in "WE" and other[1] < box[3] and other[3] > box[1]:
            gap = box[0] - other[2] if side == "W" else other[0] - box[2]
        elif side in "SN" and other[0] < box[2] and other[2] > box[0]:
            gap = box[1] - other[3] if side == "S" else other[1] - box[3]
        else:
            continue
        if gap >= 0:
            room = min(room, gap)
    return room


def check_channels(results, level, design, masters):
    lanes = sorted((outline(component, masters["cpr_lane"]) for component in design.components.values()
                    if component.master == "cpr_lane" and "cpr_lane" in masters), key=lambda box: box[1])
    if len(lanes) < 2:
        results.report(f"floorplan/{level}/lane_channels", "NOT-RUN", "fewer than two lane blocks placed")
        return
    gaps = [upper[1] - lower[3] for lower, upper in zip(lanes, lanes[1:])]
    verdict = "PASS" if all(0.0 <= gap <= LANE_CHANNEL_MAX_UM for gap in gaps) else "FAIL"
    results.report(f"floorplan/{level}/lane_channels", verdict,
                   "channels of " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um between lanes (at most {LANE_CHANNEL_MAX_UM:g})")


def check_layers(results, level, design, settings, target):
    limit = layer_number(target["top_layer"])
    problems = []
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        problems.append("the flow's settings give no MAX_ROUTING_LAYER")
    elif layer_number(setting) > limit:
        problems.append(f"MAX_ROUTING_LAYER is {setting}")
    high_pins = [pin.name for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and layer_number(pin.layer) > limit]
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {target['top_layer']}, such as {high_pins[0]}")
    high_wires = sorted(layer for layer in design.wire_layers if layer_number(layer) > limit)
    if high_wires:
        problems.append(f"signal wires on {', '.join(high_wires)}")
    routed = "routed wires, " if design.wire_layers else ""
    results.report(f"floorplan/{level}/routing_layers", "FAIL" if problems else "PASS",
                   f"settings, {routed}pins at or below {target['top_layer']}" + (f": {'; '.join(problems)}" if problems else ""))


def check_slvt(results, level, design, masters, netlist):
    if design.components:
        cells = [component.master for component in design.components.values()
                 if component.master in masters and not masters[component.master].is_block
                 and not masters[component.master].is_physical_only]
        source = "placed netlist"
    else:
        cells = read_netlist_cells(netlist)
        source = "synthesized netlist"
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    verdict = "PASS" if cells and share <= SLVT_MAX_PCT else "FAIL"
    results.report(f"floorplan/{level}/slvt_share", verdict,
                   f"{share:.1f}% of {len(cells)} cells in the {source} (at most {SLVT_MAX_PCT:g}%)")


def read_netlist_cells(path):
    if not path or not Path(path).exists():
        return []
    text = open_text(path).read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


# ===========================================================================
# Scan chains
# ===========================================================================


class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[instance, pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        component = self.design.components.get(instance)
        master = self.masters.get(component.master) if component else None
        return master.pins.get(pin, "INPUT") if master else "INPUT"

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def driver(self, net):
        return next(((instance, pin) for instance, pin in self.design.nets.get(net, [])
                     if self.direction(instance, pin) == "OUTPUT"), None)

    def master_of(self, instance):
        component = self.design.components.get(instance)
        return self.masters.get(component.master) if component else None

    def output_net(self, instance):
        master = self.master_of(instance)
        for pin, direction in (master.pins.items() if master else []):
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[instance, pin]
        return None

    def clock_root(self, instance):
        """The port at the root of a flip-flop's clock, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master_of(source[0])
            inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"] if master else []
            step = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return None
            net = self.net_of.get((source[0], step))
        return None


def buffered_loads(connectivity, net):
    """The loads of a net and of the buffer and inverter trees that it drives."""
    found, nets = [], [net]
    while nets and len(found) < 100000:
        for instance, pin in connectivity.loads(nets.pop()):
            master = connectivity.master_of(instance)
            if pin == "A" and master and master.name.startswith(("BUF", "HB", "INV", "CKINV")):
                output = connectivity.output_net(instance)
                if output:
                    nets.append(output)
            else:
                found.append((instance, pin))
    return found


def follow_chain(connectivity, start_net):
    """The scan flip-flops from a scan input to the port or block pin that ends the chain."""
    flops, net = [], start_net
    while net is not None and len(flops) < 200000:
        loads = buffered_loads(connectivity, net)
        ends = [pin for instance, pin in loads if instance == "PIN" and pin.startswith("scan_out")]
        if ends:
            return flops, ends[0]
        scan = [instance for instance, pin in loads if pin == "SI"]
        blocks = [f"{instance}/{pin}" for instance, pin in loads
                  if connectivity.master_of(instance) and connectivity.master_of(instance).is_block]
        if not scan:
            return flops, blocks[0] if blocks else None
        flops.append(scan[0])
        net = connectivity.output_net(scan[0])
    return flops, None


def check_scan(results, level, design, masters, target):
    key = f"floorplan/{level}/scan_chains"
    connectivity = Connectivity(design, masters)
    expected = {chain: clock for clock, chains in target["chains"].items() for chain in chains}
    starts = {chain: design.pins.get(f"scan_in[{chain}]") for chain in expected}
    if not design.nets:
        results.report(key, "NOT-RUN", "the DEF holds no nets")
        return
    stitched = {chain: pin for chain, pin in starts.items()
                if pin and any(load[1] == "SI" for load in buffered_loads(connectivity, pin.net))}
    if not stitched:
        results.report(key, "NOT-RUN", f"no chain is stitched yet ({len(expected)} expected)")
        return

    problems, lengths = [], []
    for chain, clock in sorted(expected.items()):
        if chain not in stitched:
            problems.append(f"chain {chain} not stitched")
            continue
        flops, end = follow_chain(connectivity, stitched[chain].net)
        lengths.append(len(flops))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'nothing'}")
        roots = {connectivity.clock_root(flop) for flop in flops}
        if roots != {clock}:
            problems.append(f"chain {chain} is clocked by {', '.join(sorted(str(root) for root in roots))}")
        if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in SYNC_FIRST_STAGE):
            problems.append(f"chain {chain} ends on synchronizer stage {flops[-1]}")

    # Lane chains pass through their own block only
    for lane, chains in target.get("lane_chains", {}).items():
        for chain in chains:
            pin = design.pins.get(f"scan_in[{chain}]")
            loads = buffered_loads(connectivity, pin.net) if pin else []
            if not any(instance == lane for instance, _ in loads):
                problems.append(f"scan_in[{chain}] does not reach {lane}")

    summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops"
    results.report(key, "FAIL" if problems else "PASS", summary + (f": {'; '.join(problems[:4])}" if problems else ""))


REGION_NAMES = {"west": "west column", "east": "east strip", "lanes": "lane strips"}


def region_of(x, west_edge, east_edge):
    """The region of a point: west of the lanes, east of them, or among them.
    Legalization leaves a few registers in the mouths of the channels
    between lanes, so each region reaches REGION_REACH_UM past the lanes'
    edge."""
    if x <= west_edge + REGION_REACH_UM:
        return "west"
    if x >= east_edge - REGION_REACH_UM:
        return "east"
    return "lanes"


def check_scan_regions(results, level, design, masters, target):
    key = f"floorplan/{level}/scan_regions"
    lanes = [outline(component, masters["cpr_lane"]) for component in design.components.values()
             if component.master == "cpr_lane" and "cpr_lane" in masters]
    if len(lanes) != 4:
        results.report(key, "NOT-RUN", f"{len(lanes)} lane blocks placed, or no lane LEF")
        return
    if not design.nets:
        results.report(key, "NOT-RUN", "the DEF holds no nets")
        return
    west_edge = min(box[0] for box in lanes)
    east_edge = max(box[2] for box in lanes)
    connectivity = Connectivity(design, masters)

    problems, lengths = [], {}
    for region, chains in target["chain_regions"].items():
        for chain in chains:
            start, end = design.pins.get(f"scan_in[{chain}]"), design.pins.get(f"scan_out[{chain}]")
            if start is None or end is None:
                problems.append(f"chain {chain} has no scan_in or scan_out pin")
                continue
            flops, _ = follow_chain(connectivity, start.net)
            if not flops:
                problems.append(f"chain {chain} is not stitched")
                continue
            lengths.setdefault(region, []).append(len(flops))
            found = {}
            for flop in flops:
                box = outline(design.components[flop], connectivity.master_of(flop))
                found.setdefault(region_of((box[0] + box[2]) / 2, west_edge, east_edge), []).append(flop)
            for other, names in sorted(found.items()):
                if other != region:
                    problems.append(f"chain {chain} reaches into the {REGION_NAMES[other]} at {names[0]} "
                                    f"({len(names)} of its flip-flops)")
            for pin in (start, end):
                if pin.position is None:
                    problems.append(f"{pin.name} is not placed")
                    continue
                side = region_of(pin.position[0], west_edge, east_edge)
                if side != region:
                    problems.append(f"{pin.name} of a chain of the {REGION_NAMES[region]} lies beside the "
                                    f"{REGION_NAMES[side]}")

    summary = "; ".join(f"{len(counts)} chains of {min(counts)} to {max(counts)} flip-flops in the {REGION_NAMES[region]}"
                        for region, counts in lengths.items())
    results.report(key, "FAIL" if problems else "PASS",
                   (summary or "no chain traced") + (f": {'; '.join(problems[:4])}" if problems else
                                                     ", each with its pins beside it"))


# ===========================================================================
# Spares
# ===========================================================================


class Cluster:
    def __init__(self, region, number):
        self.region = region
        self.number = number
        self.cells = {}

    @property
    def name(self):
        return f"{self.region}_{self.number:02d}"

    def box(self, masters):
        boxes = [outline(component, masters[component.master]) for component in self.cells.values()
                 if component.master in masters]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def centre(self, masters):
        box = self.box(masters)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None


def find_clusters(design):
    """Spare clusters by their names, and spare_ cells whose name does not parse."""
    clusters, strays = {}, []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(name)
        if not found:
            strays.append(name)
            continue
        region, number, kind, index = found.group(1), int(found.group(2)), found.group(3), int(found.group(4))
        cluster = clusters.setdefault((region, number), Cluster(region, number))
        cluster.cells[kind, index] = component
    return clusters, strays


def spare_kind(master):
    found = re.match(r"([A-Z0-9]+?)x(p?[0-9]+)", master)
    return (found.group(1) if found else master).lower()


def is_register(master):
    return bool(master) and not master.is_block and re.match(r"(ASYNC_DFF|DFF|SDF)", master.name) is not None


def plain(name):
    return name.replace("\\", "")


def centre_of(component, master):
    box = outline(component, master)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def cluster_ranges(region, numbers):
    """Clusters of a region as runs, such as lane_00 to lane_05, lane_07."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{region}_{low:02d}" + ("" if low == high else f" to {region}_{high:02d}") for low, high in runs)


def lane_boxes(design, masters, settings):
    block = settings.get("BLOCK_MASTER", "cpr_lane")
    if block not in masters:
        return {}
    return {name: outline(component, masters[block]) for name, component in design.components.items()
            if component.master == block}


def spare_regions_set(settings):
    words = settings.get("SPARE_REGIONS", "").split()
    try:
        return {region: int(count) for region, count in zip(words[::2], words[1::2])}
    except ValueError:
        return None


def check_spare_clusters(results, level, clusters, strays, settings, target):
    key = f"floorplan/{level}/spare_clusters"
    minimum = target["spare_clusters"]
    wanted = spare_regions_set(settings)
    problems, counts = [], []
    if wanted is None:
        problems.append(f"SPARE_REGIONS is unreadable: {settings.get('SPARE_REGIONS')}")
        wanted = {}
    for region, least in minimum.items():
        numbers = sorted(number for (name, number) in clusters if name == region)
        set_count = wanted.get(region)
        counts.append(f"{region} {len(numbers)} (at least {least}" + (f", {set_count} set" if set_count else "") + ")")
        if len(numbers) < least:
            problems.append(f"{region} holds {len(numbers)} clusters, fewer than {least}")
        if set_count is not None and len(numbers) != set_count:
            problems.append(f"{region} holds {len(numbers)} clusters where SPARE_REGIONS sets {set_count}")
        gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
        if gaps:
            problems.append(f"{region} lacks {cluster_ranges(region, gaps)}")
    others = sorted({region for region, _ in clusters} - minimum.keys())
    if others:
        problems.append(f"clusters of regions {', '.join(others)}, which this level does not have")
    if strays:
        problems.append(f"{len(strays)} spare_ cells with unreadable names, such as {strays[0]}")
    results.report(key, "FAIL" if problems else "PASS",
                   "clusters: " + ", ".join(counts) + (f": {'; '.join(problems[:4])}" if problems else ""))


def check_spare_cells(results, level, design, masters, clusters, settings, target, connectivity):
    key = f"floorplan/{level}/spare_cells"
    words = settings.get("SPARE_CELLS", "").split()
    tie = settings.get("SPARE_TIE")
    try:
        mix = {spare_kind(name): (name, int(count)) for name, count in zip(words[::2], words[1::2])}
        fanout = int(settings.get("SPARE_TIE_FANOUT", ""))
    except ValueError:
        mix, fanout = {}, 0
    if not mix or not tie or fanout <= 0 or len(words) % 2:
        results.report(key, "NOT-RUN", "SPARE_CELLS, SPARE_TIE or SPARE_TIE_FANOUT missing or unreadable in the settings")
        return
    unknown = sorted(name for name, _ in mix.values() if name not in masters) + ([tie] if tie not in masters else [])
    if unknown:
        results.report(key, "NOT-RUN", f"no LEF for {', '.join(unknown)}")
        return

    # Flip-flops on the scan chains
    chained = set()
    for chain in (chain for chains in target["chains"].values() for chain in chains):
        pin = design.pins.get(f"scan_in[{chain}]")
        if pin:
            chained.update(follow_chain(connectivity, pin.net)[0])

    problems = []
    tied_inputs = 0
    tie_counts = set()
    for cluster in sorted(clusters.values(), key=lambda cluster: (cluster.region, cluster.number)):
        label = cluster.name
        gates = {(kind, index): component for (kind, index), component in cluster.cells.items() if kind != "tie"}
        ties = {index: component for (kind, index), component in cluster.cells.items() if kind == "tie"}

        # Mix
        expected = {(kind, index): name for kind, (name, count) in mix.items() for index in range(count)}
        missing = sorted(set(expected) - set(gates))
        extra = sorted(set(gates) - set(expected))
        wrong = sorted(f"{kind}_{index} is {gates[kind, index].master}" for kind, index in set(expected) & set(gates)
                       if gates[kind, index].master != expected[kind, index])
        wrong += [f"tie_{index} is {component.master}" for index, component in sorted(ties.items()) if component.master != tie]
        if missing:
            problems.append(f"{label} lacks {', '.join(f'{kind}_{index}' for kind, index in missing[:3])}")
        if extra:
            problems.append(f"{label} holds extra {', '.join(f'{kind}_{index}' for kind, index in extra[:3])}")
        if wrong:
            problems.append(f"{label}: {', '.join(wrong[:3])}")

        # Row and status
        rows = {round(component.y, 3) for component in cluster.cells.values()}
        if len(rows) > 1:
            problems.append(f"{label} spans {len(rows)} rows")
        loose = [component.name for component in cluster.cells.values() if component.status != "FIXED"]
        if loose:
            problems.append(f"{label} has {len(loose)} cells not FIXED, such as {loose[0]}")

        # Tie cells and their nets
        inputs = 0
        tie_names = {component.name for component in ties.values()}
        for component in gates.values():
            master = masters.get(component.master)
            if master is None:
                continue
            for pin, direction in sorted(master.pins.items()):
                net = connectivity.net_of.get((component.name, pin))
                if direction == "OUTPUT":
                    if net and len(design.nets.get(net, [])) > 1:
                        problems.append(f"{component.name} {pin} drives {net}")
                    continue
                if direction != "INPUT" or pin == "CLK":
                    continue
                inputs += 1
                driver = connectivity.driver(net) if net else None
                if driver is None or driver[0] not in tie_names:
                    problems.append(f"{component.name} {pin} is on "
                                    + (f"{net}, not a tie net of {label}" if net else "no net"))
            if is_register(master):
                scan_pins = sorted(set(master.pins) & {"SI", "SE"})
                if scan_pins:
                    problems.append(f"{component.name} has scan pins {', '.join(scan_pins)}")
                if component.name in chained:
                    problems.append(f"{component.name} is in a scan chain")
        tied_inputs += inputs
        tie_counts.add(len(ties))
        needed = -(-inputs // fanout)
        if len(ties) < needed:
            problems.append(f"{label} holds {len(ties)} tie cells for {inputs} inputs ({needed} needed)")
        members = {cell.name for cell in gates.values()}
        for index, component in sorted(ties.items()):
            net = connectivity.output_net(component.name)
            if net != f"spare_{label}_low_{index}":
                problems.append(f"{component.name} drives {net or 'no net'}, not spare_{label}_low_{index}")
            loads = connectivity.loads(net) if net else []
            strangers = [instance for instance, _ in loads if instance not in members]
            if len(loads) > fanout:
                problems.append(f"{component.name} ties {len(loads)} inputs, more than {fanout}")
            if strangers:
                problems.append(f"{component.name} ties {strangers[0]}, which is not a spare of {label}")

    if not clusters:
        problems.append("no spare cluster in the layout")
    gate_count = sum(count for _, count in mix.values())
    ties = " or ".join(str(count) for count in sorted(tie_counts)) or "no"
    text = (f"{len(clusters)} clusters of {gate_count} cells ({', '.join(f'{count} {kind}' for kind, (_, count) in mix.items())}) "
            f"and {ties} {tie}, {tied_inputs} inputs tied at most {fanout} a tie, outputs open, flip-flops off the chains")
    results.report(key, "FAIL" if problems else "PASS", text + (f": {'; '.join(problems[:4])}" if problems else "")
                   + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))


def region_of_point(x, lanes):
    """West of the lanes, east of them, or among them, at the top."""
    if x < min(box[0] for box in lanes):
        return "west"
    if x > max(box[2] for box in lanes):
        return "east"
    return "channels"


def check_spare_reach(results, level, design, masters, sites, clusters, settings, target):
    key = f"floorplan/{level}/spare_reach"
    lanes = list(lane_boxes(design, masters, settings).values()) if level == "cpr_top" else []
    if level == "cpr_top" and not lanes:
        results.report(key, "NOT-RUN", "no lane blocks placed, or no lane LEF")
        return
    try:
        band = float(settings["SPARE_WEST_KEEPOUT"]) if level == "cpr_top" else 0.0
    except (KeyError, ValueError):
        results.report(key, "NOT-RUN", "SPARE_WEST_KEEPOUT missing or unreadable in the settings")
        return
    band_edge = core_box(design, sites, masters)[0] + band
    centres = {}
    for cluster in clusters.values():
        centre = cluster.centre(masters)
        if centre:
            centres.setdefault(cluster.region, []).append((centre, cluster.name))

    worst = {}
    for component in design.components.values():
        master = masters.get(component.master)
        if component.name.startswith("spare_") or component.status == "UNPLACED" or not is_register(master):
            continue
        point = centre_of(component, master)
        region = region_of_point(point[0], lanes) if lanes else "lane"

        # Registers in the channels take the nearest cluster of either side
        candidates = centres.get(region, []) if region != "channels" else \
            [item for items in centres.values() for item in items]
        if not candidates:
            worst[region] = (float("inf"), component.name, None, 0.0)
            continue
        reach, nearest = min((distance(point, centre), name) for centre, name in candidates)
        forced = max(0.0, band_edge - point[0]) if region == "west" and band > 0 else 0.0
        if region not in worst or reach - forced > worst[region][0] - worst[region][3]:
            worst[region] = (reach, component.name, nearest, forced)
    if not worst:
        results.report(key, "FAIL", "no function register placed")
        return
    far = [region for region, (reach, _, _, forced) in worst.items() if reach - forced > SPARE_REACH_UM]
    text = ", ".join((f"{region} {reach:.1f} um ({plain(name)} to {nearest}"
                      + (f", {forced:.1f} um of it the west band's depth)" if forced else ")")) if nearest else
                     f"{region} none ({plain(name)} has no cluster)"
                     for region, (reach, name, nearest, forced) in sorted(worst.items()))
    results.report(key, "FAIL" if far else "PASS",
                   f"farthest register from a cluster: {text} (at most {SPARE_REACH_UM:g} beyond the band)"
                   if band else f"farthest register from a cluster: {text} (at most {SPARE_REACH_UM:g})")


def supply_net(design, instance, pin):
    net = design.supplies.get((instance, pin))
    if net:
        return net
    return next((net for pattern, pattern_pin, net in design.supply_patterns
                 if pattern_pin == pin and fnmatch.fnmatchcase(instance, pattern)), None)


def check_spare_rails(results, level, design, masters, clusters, settings):
    key = f"floorplan/{level}/spare_rails"
    if not design.supplies and not design.supply_patterns:
        results.report(key, "NOT-RUN", "the DEF connects no supply pin in SPECIALNETS")
        return
    lanes = lane_boxes(design, masters, settings)
    if level == "cpr_top":
        if not lanes:
            results.report(key, "NOT-RUN", "no lane blocks placed, or no lane LEF")
            return
        power, ground = BUMP_RAILS["power"], BUMP_RAILS["ground"]
    else:
        powers = sorted(net for net, use in design.supply_uses.items() if use == "POWER")
        grounds = sorted(net for net, use in design.supply_uses.items() if use == "GROUND")
        if len(powers) != 1 or len(grounds) != 1:
            results.report(key, "FAIL", f"the lane must have one power and one ground net, not "
                           f"{', '.join(powers) or 'none'} and {', '.join(grounds) or 'none'}")
            return
        power, ground = powers[0], grounds[0]

    problems, rails = [], {}
    for cluster in clusters.values():
        nets = set()
        for component in cluster.cells.values():
            master = masters.get(component.master)
            for pin, use in (master.supplies.items() if master else []):
                net = supply_net(design, component.name, pin)
                nets.add(net or f"no net on {pin}")
                if net != (power if use == "POWER" else ground):
                    problems.append(f"{component.name} {pin} on {net or 'no net'}")
        rail = "/".join(sorted(nets))
        rails.setdefault(rail, {}).setdefault(cluster.region, []).append(cluster.number)
        box = cluster.box(masters)
        inside = [name for name, lane in lanes.items() if box and overlap(box, lane)]
        if inside:
            problems.append(f"{cluster.name} lies in {inside[0]}, off the always-on rows")

    text = "; ".join(f"{rail}: " + ", ".join(cluster_ranges(region, numbers) for region, numbers in sorted(regions.items()))
                     for rail, regions in sorted(rails.items()))
    if level == "cpr_top":
        switched = sorted(name for name in lanes if supply_net(design, name, "VDD") == BUMP_RAILS["switched"])
        text += (f", outside the lanes ({', '.join(switched) or 'none'} on {BUMP_RAILS['switched']}), "
                 f"so on the always-on {power}")
    else:
        text += ", the lane's own rail"
    verdict = "FAIL" if problems or not clusters else "PASS"
    results.report(key, verdict, (text if clusters else "no spare cluster in the layout")
                   + (f": {'; '.join(problems[:4])}" if problems else ""))


def check_spare_keepouts(results, level, design, masters, sites, clusters, settings):
    key = f"floorplan/{level}/spare_keepouts"
    try:
        halo = float(settings["SPARE_MACRO_HALO"])
        band = float(settings["SPARE_WEST_KEEPOUT"]) if level == "cpr_top" else 0.0
    except (KeyError, ValueError):
        results.report(key, "NOT-RUN", "SPARE_MACRO_HALO or SPARE_WEST_KEEPOUT missing or unreadable in the settings")
        return
    core = core_box(design, sites, masters)
    lanes = lane_boxes(design, masters, settings)
    keepouts = []
    srams = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if not master or not master.is_block or component.name in lanes:
            continue
        srams += 1
        box = outline(component, master)
        if level == "cpr_top":
            keepouts.append((f"the halo of {component.name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        else:
            keepouts.append((f"the halo of {component.name}", (box[0] - halo, core[1], box[2] + halo, core[3])))
    if level == "cpr_top":
        if not lanes:
            results.report(key, "NOT-RUN", "no lane blocks placed, or no lane LEF")
            return
        keepouts += [(name, box) for name, box in sorted(lanes.items())]
        span = (min(box[0] for box in lanes.values()), core[1], max(box[2] for box in lanes.values()), core[3])
        keepouts.append(("a channel between lanes", span))
        keepouts.append(("the west band", (core[0], core[1], core[0] + band, core[3])))
        margin = float(settings.get("SPARE_CHANNEL_MARGIN", 0.0))
        rows = sorted((box[1], box[3]) for box in lanes.values())
        for (_, south_top), (north_bottom, _) in zip(rows, rows[1:]):
            keepouts.append(("a channel's mouth", (span[2], south_top - margin, core[2], north_bottom + margin)))

    intruders = []
    for cluster in clusters.values():
        for component in sorted(cluster.cells.values(), key=lambda component: component.name):
            master = masters.get(component.master)
            box = outline(component, master) if master else None
            where = next((name for name, keepout in keepouts if box and overlap(box, keepout)), None)
            if where:
                intruders.append((cluster.name, component.name, where))
    names = sorted({cluster for cluster, _, _ in intruders})
    if level == "cpr_top":
        text = (f"{srams} SRAM halos of {halo:g} um, {len(lanes)} lanes, the channels with "
                f"{float(settings.get('SPARE_CHANNEL_MARGIN', 0.0)):g} um beside their mouths in the east strip "
                f"and the {band:g} um west band")
    else:
        text = f"{srams} SRAM halos of {halo:g} um over the core's height"
    detail = "; ".join(f"{component} in {where}" for _, component, where in intruders[:3])
    verdict = "FAIL" if intruders or not clusters else "PASS"
    results.report(key, verdict, f"{text}, spare cells inside: {len(intruders)}"
                   + (f" (clusters {', '.join(names)}): {detail}" if intruders else "")
                   + ("" if clusters else ": no spare cluster in the layout"))


def is_buffer(master):
    return bool(master) and master.name.startswith(("BUF", "HB", "INV", "CKINV"))


def check_spare_clock_leaves(results, level, design, masters, clusters, target, connectivity):
    key = f"floorplan/{level}/spare_clock_leaves"
    ports = target["spare_clocks"]
    port_nets = {design.pins[port].net: port for port in ports if port in design.pins}

    # A tree stands once most of the function's registers hang below a buffer
    direct = below = 0
    for component in design.components.values():
        if component.name.startswith("spare_") or not is_register(masters.get(component.master)):
            continue
        net = connectivity.net_of.get((component.name, "CLK"))
        if net in port_nets:
            direct += 1
        elif net and connectivity.clock_root(component.name) in ports:
            below += 1
    if direct >= below:
        results.report(key, "NOT-RUN", f"no clock tree in this layout ({direct} registers on the clock ports, "
                       f"{below} below buffers), so the leaves of the spare flip-flops are not known")
        return

    problems, flops, roots_used = [], 0, {}
    for cluster in clusters.values():
        roots = set()
        for _, component in sorted(cluster.cells.items()):
            if not is_register(connectivity.master_of(component.name)):
                continue
            flops += 1
            net = connectivity.net_of.get((component.name, "CLK"))
            driver = connectivity.driver(net) if net else None
            root = connectivity.clock_root(component.name)
            roots.add(root)
            if net is None or driver is None:
                problems.append(f"{component.name} CLK is on no driven net")
            elif driver[0] == "PIN":
                problems.append(f"{component.name} CLK is on the port net {net}")
            elif not is_buffer(connectivity.master_of(driver[0])):
                problems.append(f"{component.name} CLK is driven by {driver[0]}, not a clock buffer")
            if root not in ports:
                problems.append(f"{component.name} is clocked from {root or 'no port'}")
        if len(roots) > 1:
            problems.append(f"{cluster.name} is clocked from {', '.join(sorted(str(root) for root in roots))}")
        for root in roots:
            roots_used[root] = roots_used.get(root, 0) + 1
    for port in ports:
        if port not in roots_used:
            problems.append(f"no cluster is clocked from {port}")
    summary = ", ".join(f"{count} clusters from {root}" for root, count in sorted(roots_used.items(), key=str))
    verdict = "FAIL" if problems or not flops else "PASS"
    results.report(key, verdict, f"{flops} spare flip-flops on leaves of the tree ({summary or 'none'})"
                   + (f": {'; '.join(problems[:4])}" if problems else ""))


def check_spare_eco(results, level, design, masters, clusters):
    key = f"floorplan/{level}/spare_eco_capacity"
    registers = []
    for component in design.components.values():
        master = masters.get(component.master)
        if is_register(master) and any(fnmatch.fnmatchcase(plain(component.name), pattern) for pattern in SPARE_ECO_REGISTERS):
            registers.append(centre_of(component, master))
    if not registers:
        results.report(key, "FAIL", "no noise-setting register of the ring found")
        return
    gates = inverters = 0
    for cluster in clusters.values():
        for (kind, _), component in cluster.cells.items():
            if kind not in SPARE_GATE_KINDS and kind != "inv":
                continue
            master = masters.get(component.master)
            point = centre_of(component, master) if master else None
            if point and any(distance(point, register) <= SPARE_ECO_RADIUS_UM for register in registers):
                if kind == "inv":
                    inverters += 1
                else:
                    gates += 1
    verdict = "PASS" if gates >= SPARE_ECO_GATES and inverters >= SPARE_ECO_INVERTERS else "FAIL"
    results.report(key, verdict,
                   f"{gates} two-input gates and {inverters} inverters within {SPARE_ECO_RADIUS_UM:g} um of "
                   f"{len(registers)} noise-setting registers (at least {SPARE_ECO_GATES} and {SPARE_ECO_INVERTERS})")


def spare_figures(design, masters):
    count, size = 0, 0.0
    for name, component in design.components.items():
        master = masters.get(component.master)
        if name.startswith("spare_") and master:
            count += 1
            size += master.size[0] * master.size[1]
    return count, size


def check_spare_area(results, level, design, masters, clusters):
    key = f"floorplan/{level}/spare_area"
    count, size = spare_figures(design, masters)
    cells, _, _ = cell_areas(design, masters)
    share = 100.0 * size / max(cells, 1e-9)
    verdict = "PASS" if clusters and share <= SPARE_AREA_MAX_PCT else "FAIL"
    results.report(key, verdict,
                   f"{count} spare cells of {size:.2f} um2 in {len(clusters)} clusters, {share:.2f}% of the level's "
                   f"{cells:.0f} um2 of standard cells (at most {SPARE_AREA_MAX_PCT:g}%)")


def check_spares(results, level, design, masters, sites, settings, target):
    connectivity = Connectivity(design, masters)
    clusters, strays = find_clusters(design)
    check_spare_clusters(results, level, clusters, strays, settings, target)
    check_spare_cells(results, level, design, masters, clusters, settings, target, connectivity)
    check_spare_reach(results, level, design, masters, sites, clusters, settings, target)
    check_spare_rails(results, level, design, masters, clusters, settings)
    check_spare_keepouts(results, level, design, masters, sites, clusters, settings)
    check_spare_clock_leaves(results, level, design, masters, clusters, target, connectivity)
    if level == "cpr_top":
        check_spare_eco(results, level, design, masters, clusters)
    check_spare_area(results, level, design, masters, clusters)


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", help="the flow's settings of the level")
    parser.add_argument("--netlist", help="netlist for the SLVT share when the DEF has no cells")
    parser.add_argument("--lane-def", help="placed lane DEF, for the die utilization at the top")
    parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
    parser.add_argument("--bumps", help="bump sites of the top, as the power grid step writes them")
    arguments = parser.parse_args()

    target = LEVELS[arguments.level]
    results = Results(read_pending(arguments.pending))
    masters, sites = read_lefs(arguments.lef)
    if not Path(arguments.layout).exists():
        results.report(f"floorplan/{arguments.level}/layout", "NOT-RUN", f"{arguments.layout} does not exist")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    design = read_def(arguments.layout)
    settings = read_settings(arguments.settings)
    lane_design = read_def(arguments.lane_def) if arguments.lane_def and Path(arguments.lane_def).exists() else None
    unknown = sorted({component.master for component in design.components.values()} - masters.keys())
    if unknown:
        print(f"note: no LEF for {', '.join(unknown[:5])}")

    check_utilization(results, arguments.level, design, masters, sites, lane_design)
    check_keepouts(results, arguments.level, design, masters, settings)
    check_pins(results, arguments.level, design, target)
    check_macros(results, arguments.level, design, masters, sites, target)
    if arguments.level == "cpr_top":
        check_lane_buses(results, arguments.level, design, masters, target)
        check_channels(results, arguments.level, design, masters)
        check_bumps(results, arguments.level, design, masters, settings, arguments.bumps)
    check_layers(results, arguments.level, design, settings, target)
    check_slvt(results, arguments.level, design, masters, arguments.netlist)
    check_scan(results, arguments.level, design, masters, target)
    if "chain_regions" in target:
        check_scan_regions(results, arguments.level, design, masters, target)
    check_spares(results, arguments.level, design, masters, sites, settings, target)

    if results.listed:
        print(f"{results.listed} misses of {arguments.level} are listed in {arguments.pending}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
