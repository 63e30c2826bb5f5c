#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py
# SRAM LEF, Liberty and model held to one pin list
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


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
            macros[-1]["size"] = (float(words[1]), float(words[3]))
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
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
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
            cells.append({"name": cell[1][0], "library": library[1][0], "pins": pins, "memory": memory})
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


def check_geometry(macro, problems):
    width, height = macro["size"]
    shapes = []
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            problems.append(f"LEF pin {pin['name']} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                problems.append(f"LEF pin {pin['name']} lies outside the {width} x {height} um outline")
            shapes.append((layer, y0, y1, x0, x1, pin["name"]))
    shapes.sort()
    for below, above in zip(shapes, shapes[1:]):
        same_layer = below[0] == above[0]
        if same_layer and above[1] < below[2] and above[3] < below[4] and below[3] < above[4]:
            problems.append(f"LEF pins {below[5]} and {above[5]} overlap on {below[0]}")


def main():
    parser = argparse.ArgumentParser(description="Compares an SRAM macro's LEF, Liberty and model.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--model", required=True)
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

    for problem in problems:
        print(f"MISMATCH {problem}")
    if problems:
        print(f"check_views: {name} fails with {len(problems)} mismatches")
        return 1
    width, height = macro["size"]
    print(f"check_views: {name} agrees in {len(lef_pins)} signal pins, "
          f"{widths['LEF']['rd_out']}-bit words, {width:.3f} x {height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
