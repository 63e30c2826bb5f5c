#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py
# SRAM LEF, Liberty and model held to one pin list
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
NM_PER_UM = 1000


def to_nm(text):
    return round(float(text) * NM_PER_UM)


def to_um(value):
    return f"{value / NM_PER_UM:.3f}"


def expand(base, high, low):
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


# ===========================================================================
# LEF
# ===========================================================================


def read_lef(path):
    """Name, size and signal pins (direction and shapes) of the one macro."""
    macros = []
    pin = None
    in_port = False
    layer = ""
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and pin is None and len(words) == 2 and not line.startswith(" "):
            macros.append({"name": words[1], "size": None, "pins": {}, "supplies": []})
        elif not macros:
            continue
        elif keyword == "SIZE" and pin is None:
            macros[-1]["size"] = (to_nm(words[1]), to_nm(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = DIRECTIONS.get(words[1], words[1].lower())
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            pin["shapes"].append((layer, tuple(to_nm(value) for value in words[1:5])))
        elif keyword == "END" and words[1:] == [pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                macros[-1]["supplies"].append(pin["name"])
            else:
                macros[-1]["pins"][pin["name"]] = pin
            pin = None
            in_port = False
        elif keyword == "END" and len(words) == 1:
            in_port = False
    return macros


# ===========================================================================
# Technology LEF
# ===========================================================================


@dataclass
class LayerRules:
    name: str
    direction: str = ""
    pitch: int = 0
    width: int = 0
    spacing: int = 0
    run_lengths: list = field(default_factory=list)
    table: list = field(default_factory=list)

    def required_spacing(self, width, run_length):
        """Least edge-to-edge space between two shapes that run side by side
        for run_length, the wider of them being width. A table row or
        column holds beyond its own value, and the first holds for all."""
        needed = self.spacing
        for index, (row_width, row) in enumerate(self.table):
            if index and width <= row_width:
                break
            for column, (length, value) in enumerate(zip(self.run_lengths, row)):
                if column == 0 or run_length > length:
                    needed = max(needed, value)
        return needed


def layer_rules(path, layer):
    """Pitch, width and spacing of one routing layer of a technology LEF.
    Quoted LEF58 properties are skipped, so their semicolons do not split
    the statements."""
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    text = re.sub(r'"[^"]*"', '""', text)
    match = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$",
                      text, flags=re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no layer {layer}")

    rules = LayerRules(layer)
    pitches = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DIRECTION":
            rules.direction = words[1]
        elif keyword == "PITCH":
            pitches = [to_nm(value) for value in words[1:]]
        elif keyword == "WIDTH":
            rules.width = to_nm(words[1])
        elif keyword == "SPACING" and len(words) == 2:
            rules.spacing = max(rules.spacing, to_nm(words[1]))
        elif keyword == "SPACINGTABLE" and words[1:2] == ["PARALLELRUNLENGTH"]:
            rows = " ".join(words[2:]).split("WIDTH")
            rules.run_lengths = [to_nm(value) for value in rows[0].split()]
            for row in rows[1:]:
                values = [to_nm(value) for value in row.split()]
                rules.table.append((values[0], values[1:]))

    # A pair of pitches is x then y, and a horizontal layer's tracks step in y.
    if not pitches:
        raise ValueError(f"{path}: layer {layer} has no PITCH")
    rules.pitch = pitches[-1] if rules.direction == "HORIZONTAL" else pitches[0]
    return rules


# ===========================================================================
# Liberty
# ===========================================================================


TOKEN = re.compile(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+')


def read_liberty(path):
    """Nested groups as (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
        elif word == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1][2][word] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (word, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
        else:
            raise ValueError(f"{path}: unexpected '{word}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_cells(path):
    root = read_liberty(path)
    cells = []
    for library in children(root, "library"):
        types = {}
        for kind in children(library, "type"):
            attributes = kind[2]
            types[kind[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        for cell in children(library, "cell"):
            pins = {}
            for pin in children(cell, "pin"):
                pins[pin[1][0]] = pin[2].get("direction", "")
            for bus in children(cell, "bus"):
                bus_type = bus[2].get("bus_type", "")
                if bus_type not in types:
                    raise ValueError(f"{path}: bus {bus[1][0]} has no known type")
                for bit in expand(bus[1][0], *types[bus_type]):
                    pins[bit] = bus[2].get("direction", "")
            memory = {}
            for group in children(cell, "memory"):
                memory = {key: int(value) for key, value in group[2].items() if key.endswith("_width")}
            area = float(cell[2]["area"]) if "area" in cell[2] else None
            cells.append({"name": cell[1][0], "library": library[1][0], "pins": pins, "memory": memory,
                          "area": area})
    return cells


# ===========================================================================
# Model
# ===========================================================================


def read_model(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise ValueError(f"{path}: no module header with ports")
    pins = {}
    direction, bits = "", None
    for declaration in match.group(2).split(","):
        port = re.fullmatch(
            r"\s*(?:(input|output|inout)\s+)?(?:(?:reg|wire|logic)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*",
            declaration)
        if not port:
            raise ValueError(f"{path}: port declaration '{declaration.strip()}' not understood")
        if port.group(1):
            direction = port.group(1)
            bits = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
        name = port.group(4)
        for bit in (expand(name, *bits) if bits else [name]):
            pins[bit] = direction
    return match.group(1), pins


# ===========================================================================
# Comparison
# ===========================================================================


def bus_widths(pins):
    widths = {}
    for name in pins:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    return widths


def compare(views, problems):
    """Every pair of views against each other, by bit and direction."""
    names = list(views)
    for first, second in zip(names, names[1:] + names[:1]):
        left, right = views[first], views[second]
        for pin in sorted(set(left) - set(right)):
            problems.append(f"{pin} is in the {first} but not in the {second}")
        for pin in sorted(set(left) & set(right)):
            if left[pin] != right[pin]:
                problems.append(f"{pin} is {left[pin]} in the {first} and {right[pin]} in the {second}")


def pin_shapes(macro):
    return [(layer, rect, pin["name"]) for pin in macro["pins"].values() for layer, rect in pin["shapes"]]


def check_geometry(macro, problems):
    width, height = macro["size"]
    outline = f"{to_um(width)} x {to_um(height)} um"
    shapes = []
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            problems.append(f"LEF pin {pin['name']} has no shape")
    for layer, (x0, y0, x1, y1), name in pin_shapes(macro):
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            problems.append(f"LEF pin {name} lies outside the {outline} outline")
        shapes.append((layer, y0, y1, x0, x1, name))
    shapes.sort()
    for below, above in zip(shapes, shapes[1:]):
        same_layer = below[0] == above[0]
        if same_layer and above[1] < below[2] and above[3] < below[4] and below[3] < above[4]:
            problems.append(f"LEF pins {below[5]} and {above[5]} overlap on {below[0]}")


def span(rect, axis):
    return rect[axis], rect[axis + 2]


def check_pin_rules(macro, tech_lef, problems):
    """Signal pins against their layer's width, spacing and track pitch."""
    by_layer = {}
    for layer, rect, name in pin_shapes(macro):
        by_layer.setdefault(layer, []).append((rect, name))

    for layer, shapes in by_layer.items():
        rules = layer_rules(tech_lef, layer)
        across = 1 if rules.direction == "HORIZONTAL" else 0
        along = 1 - across
        widest_rule = max([rules.spacing] + [value for _, row in rules.table for value in row])
        shapes.sort(key=lambda shape: span(shape[0], across))

        # Width
        for rect, name in shapes:
            low, high = span(rect, across)
            if high - low < rules.width:
                problems.append(f"LEF pin {name} is {to_um(high - low)} um wide, {layer} needs {to_um(rules.width)}")

        # Tracks, compared on doubled centres to stay in whole nanometres
        first_centre = sum(span(shapes[0][0], across))
        for rect, name in shapes:
            if (sum(span(rect, across)) - first_centre) % (2 * rules.pitch):
                problems.append(f"LEF pin {name} is off the {to_um(rules.pitch)} um {layer} tracks of the first pin")

        # Spacing
        for index, (rect, name) in enumerate(shapes):
            low, high = span(rect, across)
            start, end = span(rect, along)
            for other, other_name in shapes[index + 1:]:
                other_low, other_high = span(other, across)
                gap = other_low - high
                if gap >= widest_rule:
                    break
                other_start, other_end = span(other, along)
                run = min(end, other_end) - max(start, other_start)
                if gap < 0 or run < 0:
                    continue
                needed = rules.required_spacing(max(high - low, other_high - other_low), run)
                if gap < needed:
                    problems.append(f"LEF pins {name} and {other_name} are {to_um(gap)} um apart on {layer}, "
                                    f"which needs {to_um(needed)} um")


def main():
    parser = argparse.ArgumentParser(description="Compares an SRAM macro's LEF, Liberty and model.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    problems = []
    macros = read_lef(args.lef)
    cells = liberty_cells(args.lib)
    module, model_pins = read_model(args.model)
    if len(macros) != 1 or len(cells) != 1:
        sys.exit(f"check_views: expected one macro and one cell, found {len(macros)} and {len(cells)}")
    macro, cell = macros[0], cells[0]

    # Names
    name = macro["name"]
    for label, other in (("Liberty cell", cell["name"]), ("Liberty library", cell["library"]),
                         ("model", module), ("LEF file", Path(args.lef).stem),
                         ("Liberty file", Path(args.lib).stem)):
        if other != name:
            problems.append(f"{label} is named {other}, the LEF macro {name}")

    # Pins and directions
    lef_pins = {pin: entry["direction"] for pin, entry in macro["pins"].items()}
    views = {"LEF": lef_pins, "Liberty": cell["pins"], "model": model_pins}
    compare(views, problems)
    if not {"VDD", "VSS"} <= set(macro["supplies"]):
        problems.append(f"LEF supplies are {macro['supplies']}, not VDD and VSS")

    # Widths against the name and the memory group
    widths = {label: bus_widths(pins) for label, pins in views.items()}
    match = re.fullmatch(r".*_(\d+)x(\d+)", name)
    if not match:
        problems.append(f"macro name {name} does not give its words and bits")
    else:
        words, bits = int(match.group(1)), int(match.group(2))
        expected = {"rd_out": bits, "wd_in": bits, "addr_in": (words - 1).bit_length()}
        for label, found in widths.items():
            for bus, width in expected.items():
                if found.get(bus) != width:
                    problems.append(f"{bus} is {found.get(bus)} bits in the {label}, the name asks {width}")
        memory = cell["memory"]
        if memory.get("word_width") != bits or memory.get("address_width") != expected["addr_in"]:
            problems.append(f"Liberty memory group {memory} disagrees with {words} x {bits}")

    if macro["size"] is None:
        problems.append("LEF macro has no SIZE")
    else:
        check_geometry(macro, problems)
        check_pin_rules(macro, args.tech_lef, problems)

        # Liberty area against the footprint, to the Liberty's 0.001 um2
        footprint = macro["size"][0] * macro["size"][1] / 1e6
        if cell["area"] is None or abs(cell["area"] - footprint) > 1e-3:
            problems.append(f"Liberty area {cell['area']} um2 differs from the LEF footprint {footprint:.5f} um2")

    for problem in problems:
        print(f"MISMATCH {problem}")
    if problems:
        print(f"check_views: {name} fails with {len(problems)} mismatches")
        return 1
    width, height = macro["size"]
    print(f"check_views: {name} agrees in {len(lef_pins)} signal pins and the layer rules, "
          f"{widths['LEF']['rd_out']}-bit words, {to_um(width)} x {to_um(height)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
