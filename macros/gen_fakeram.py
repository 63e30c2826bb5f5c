#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_fakeram.py
# Wider SRAM views derived from the kit's macro
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

from check_views import layer_rules

# Lengths are held in integer nanometres, the kit's manufacturing grid, so
# that every derived coordinate stays on that grid.
NM_PER_UM = 1000


def to_nm(text):
    return round(float(text) * NM_PER_UM)


def to_um(value):
    return f"{value / NM_PER_UM:.3f}"


def fail(message):
    sys.exit(f"gen_fakeram: {message}")


def bus_base(name):
    return name.split("[")[0]


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# ===========================================================================
# LEF reading
# ===========================================================================


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = ""
    shape: str = ""
    layer: str = ""
    rects: list = field(default_factory=list)


@dataclass
class LefMacro:
    name: str
    header: list = field(default_factory=list)
    properties: list = field(default_factory=list)
    foreign: list = field(default_factory=list)
    symmetry: str = ""
    size: tuple = (0, 0)
    kind: str = ""
    pins: list = field(default_factory=list)
    obstructions: list = field(default_factory=list)


def lef_statements(path):
    """Lines of a LEF without comments, split into words and stripped of ';'."""
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if words:
            yield words


def read_lef(path):
    macro = None
    header = []
    in_definitions = False
    pin = None
    in_obstruction = False
    layer = ""

    for words in lef_statements(path):
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO" and not in_definitions:
                macro = LefMacro(words[1], header=header)
            else:
                header.append(words)
                if keyword == "PROPERTYDEFINITIONS":
                    in_definitions = True
                elif keyword == "END" and words[1:] == ["PROPERTYDEFINITIONS"]:
                    in_definitions = False
            continue

        if pin is not None:
            if keyword == "END" and words[1:] == [pin.name]:
                macro.pins.append(pin)
                pin = None
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "SHAPE":
                pin.shape = words[1]
            elif keyword == "LAYER":
                if pin.layer and pin.layer != words[1]:
                    fail(f"kit pin {pin.name} spans several layers")
                pin.layer = words[1]
            elif keyword == "RECT":
                pin.rects.append(tuple(to_nm(value) for value in words[1:5]))
            continue

        if in_obstruction:
            if keyword == "END":
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro.obstructions.append((layer, tuple(to_nm(value) for value in words[1:5])))
            continue

        if keyword == "PROPERTY":
            macro.properties.append((words[1], words[2]))
        elif keyword == "FOREIGN":
            macro.foreign = words[2:]
        elif keyword == "SYMMETRY":
            macro.symmetry = " ".join(words[1:])
        elif keyword == "SIZE":
            macro.size = (to_nm(words[1]), to_nm(words[3]))
        elif keyword == "CLASS":
            macro.kind = " ".join(words[1:])
        elif keyword == "PIN":
            pin = Pin(words[1])
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and words[1:] == [macro.name]:
            return macro

    fail(f"{path} holds no complete MACRO")


# ===========================================================================
# Pin plan
# ===========================================================================


@dataclass
class PinPlan:
    pitch: int
    first: int
    top_room: int
    pin_width: int
    pin_length: int
    layer: str
    order: list


def signal_pins(macro):
    return [pin for pin in macro.pins if pin.use not in ("POWER", "GROUND")]


def study_pins(macro):
    """Pitch, margins and order of the kit's signal pins on its left edge."""
    pins = sorted(signal_pins(macro), key=lambda pin: pin.rects[0][1])
    for pin in pins:
        if len(pin.rects) != 1 or pin.rects[0][0] != 0:
            fail(f"kit pin {pin.name} is not one shape on the left edge")
    if len({pin.layer for pin in pins}) != 1:
        fail("kit signal pins lie on more than one layer")
    shapes = {(rect[2] - rect[0], rect[3] - rect[1]) for rect in (pin.rects[0] for pin in pins)}
    if len(shapes) != 1:
        fail("kit signal pins differ in size")
    pin_length, pin_width = shapes.pop()

    bottoms = [pin.rects[0][1] for pin in pins]
    pitch = min(high - low for low, high in zip(bottoms, bottoms[1:]))
    for pin, bottom in zip(pins, bottoms):
        if (bottom - bottoms[0]) % pitch:
            fail(f"kit pin {pin.name} is off the pin tracks")

    # Each bus must be contiguous along the edge, so that the derived macro
    # can keep the kit's order of buses.
    order = []
    for pin in pins:
        base = bus_base(pin.name)
        if not order or order[-1] != base:
            if base in order:
                fail(f"kit bus {base} is split along the pin edge")
            order.append(base)

    return PinPlan(
        pitch=pitch,
        first=bottoms[0],
        top_room=macro.size[1] - bottoms[-1],
        pin_width=pin_width,
        pin_length=pin_length,
        layer=pins[0].layer,
        order=order,
    )


def bus_widths(macro):
    widths = {}
    for pin in signal_pins(macro):
        base = bus_base(pin.name)
        widths[base] = max(widths.get(base, 0), bus_index(pin.name) + 1)
    return widths


def is_bus(macro, base):
    return any(pin.name.startswith(base + "[") for pin in signal_pins(macro))


# ===========================================================================
# Derived LEF
# ===========================================================================


def check_pin_pitch(plan, tech_lef):
    """The kit's pins must sit on the layer's tracks, and two pins on
    neighbouring tracks must meet the layer's width and spacing."""
    rules = layer_rules(tech_lef, plan.layer)
    if rules.direction != "HORIZONTAL":
        fail(f"pin layer {plan.layer} is not horizontal")
    if plan.pitch % rules.pitch:
        fail(f"kit pin pitch {to_um(plan.pitch)} um is not a whole number of {plan.layer} tracks")
    space = rules.pitch - plan.pin_width
    needed = rules.required_spacing(plan.pin_width, plan.pin_length)
    if plan.pin_width < rules.width or space < needed:
        fail(f"pins {to_um(plan.pin_width)} um wide on one {to_um(rules.pitch)} um track each break "
             f"the {plan.layer} width {to_um(rules.width)} or spacing {to_um(needed)}")
    plan.pitch = rules.pitch


def pin_order(plan, widths, buses):
    names = []
    for base in plan.order:
        if base in buses:
            names += [f"{base}[{bit}]" for bit in range(widths[base])]
        else:
            names.append(base)
    return names


def fit_height(kit, plan, count):
    """The kit's height while the pins fit there at one a track, else the
    least whole number of tracks that holds them with the kit's margins."""
    needed = plan.first + (count - 1) * plan.pitch + plan.top_room
    if needed <= kit.size[1]:
        return kit.size[1]
    return -(-needed // plan.pitch) * plan.pitch


def free_tracks(plan, height):
    return (height - plan.top_room - plan.first) // plan.pitch + 1


def place_pins(plan, names, height):
    """Bottom of each pin, spread evenly over the free tracks in the kit's
    order, so that neighbours are one or more whole tracks apart."""
    count = len(names)
    slots = free_tracks(plan, height)
    if count > slots:
        fail(f"{count} pins do not fit in {slots} tracks")

    # Nearest track, halves rounded up
    placed = []
    for index, name in enumerate(names):
        track = (2 * index * (slots - 1) + count - 1) // (2 * (count - 1)) if count > 1 else 0
        placed.append((name, plan.first + track * plan.pitch))
    return placed


def site_width(path):
    """Width of the first core site of a cell library's LEF."""
    site = None
    for words in lef_statements(path):
        if words[0] == "SITE" and site is None:
            site = words[1]
        elif site and words[0] == "SIZE":
            return to_nm(words[1])
    fail(f"no site in {path}")


def fit_width(kit, kit_bits, bits, site):
    """The kit's width, or the bits at the kit's own bit pitch rounded up
    to whole sites, whichever is wider. No macro of the kit stores a bit in
    less width than its 256-bit macros."""
    needed = -(-kit.size[0] * bits // kit_bits)
    if needed <= kit.size[0]:
        return kit.size[0]
    return -(-needed // site) * site


def supply_stripes(kit, width, height):
    """Each supply pin's stripes at the kit's pitch and inset, over the new
    height, keeping every stripe that fits inside the macro."""
    kit_width = kit.size[0]
    stripes = []
    for pin in kit.pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        rects = sorted(pin.rects, key=lambda rect: rect[1])
        left, low, right, high = rects[0]
        thickness = high - low
        pitch = rects[1][1] - rects[0][1] if len(rects) > 1 else height
        for index, rect in enumerate(rects):
            expected = (left, low + index * pitch, right, low + index * pitch + thickness)
            if rect != expected:
                fail(f"kit supply {pin.name} is not a regular set of stripes")
        right_inset = kit_width - right

        rows = []
        bottom = low
        while bottom + thickness <= height:
            rows.append((left, bottom, width - right_inset, bottom + thickness))
            bottom += pitch
        stripes.append((pin, rows))
    return stripes


def write_lef(kit, name, words, bits, plan, width, height, placed, stripes, path):
    lines = [f"# {name}, derived from {kit.name} by gen_fakeram.py"]
    for statement in kit.header:
        indent = "  " if statement[0] == "MACRO" else ""
        end = "" if statement[0] in ("PROPERTYDEFINITIONS", "END") else " ;"
        lines.append(indent + " ".join(statement) + end)

    values = {"width": str(bits), "depth": str(words)}
    lines.append(f"MACRO {name}")
    for key, value in kit.properties:
        lines.append(f"  PROPERTY {key} {values.get(key, value)} ;")
    lines.append(f"  FOREIGN {name} {' '.join(kit.foreign)} ;")
    lines.append(f"  SYMMETRY {kit.symmetry} ;")
    lines.append(f"  SIZE {to_um(width)} BY {to_um(height)} ;")
    lines.append(f"  CLASS {kit.kind} ;")

    kit_pin = {bus_base(pin.name): pin for pin in signal_pins(kit)}
    for pin_name, bottom in placed:
        source = kit_pin[bus_base(pin_name)]
        lines += [
            f"  PIN {pin_name}",
            f"    DIRECTION {source.direction} ;",
            f"    USE {source.use} ;",
        ]
        if source.shape:
            lines.append(f"    SHAPE {source.shape} ;")
        lines += [
            "    PORT",
            f"      LAYER {plan.layer} ;",
            f"      RECT {to_um(0)} {to_um(bottom)} {to_um(plan.pin_length)} {to_um(bottom + plan.pin_width)} ;",
            "    END",
            f"  END {pin_name}",
        ]

    for pin, rows in stripes:
        lines += [
            f"  PIN {pin.name}",
            f"    DIRECTION {pin.direction} ;",
            f"    USE {pin.use} ;",
            "    PORT",
            f"      LAYER {pin.layer} ;",
        ]
        lines += [f"      RECT {' '.join(to_um(value) for value in row)} ;" for row in rows]
        lines += ["    END", f"  END {pin.name}"]

    lines.append("  OBS")
    for layer, rect in kit.obstructions:
        if rect != (0, 0) + kit.size:
            fail(f"kit obstruction on {layer} does not cover the whole macro")
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"    RECT {to_um(0)} {to_um(0)} {to_um(width)} {to_um(height)} ;")
    lines.append("  END")
    lines += [f"END {name}", "", "END LIBRARY", ""]

    path.write_text("\n".join(lines))


# ===========================================================================
# Liberty reading and writing
# ===========================================================================


@dataclass
class Group:
    kind: str
    args: list
    body: list = field(default_factory=list)


@dataclass
class Attribute:
    name: str
    values: list
    is_complex: bool


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " \n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(0), line


def parse_liberty(tokens, index=0):
    body = []
    while index < len(tokens):
        word, line = tokens[index]
        index += 1
        if word == "}":
            return body, index
        if word == ";":
            continue
        mark = tokens[index][0]

        if mark == ":":
            index += 1
            values = []
            while index < len(tokens) and tokens[index][0] != ";" and tokens[index][1] == line:
                values.append(tokens[index][0])
                index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            body.append(Attribute(word, values, False))
            continue

        if mark != "(":
            raise ValueError(f"Liberty line {line}: unexpected '{mark}' after '{word}'")
        index += 1
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                args.append(tokens[index][0])
            index += 1
        index += 1

        if index < len(tokens) and tokens[index][0] == "{":
            group = Group(word, args)
            group.body, index = parse_liberty(tokens, index + 1)
            body.append(group)
        else:
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            body.append(Attribute(word, args, True))
    return body, index


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    body, _ = parse_liberty(tokens)
    libraries = [item for item in body if isinstance(item, Group) and item.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path} must hold exactly one library group")
    return libraries[0]


def format_liberty(item, depth=0):
    indent = "  " * depth
    if isinstance(item, Group):
        lines = [f"{indent}{item.kind} ({', '.join(item.args)}) {{"]
        for child in item.body:
            lines += format_liberty(child, depth + 1)
        lines.append(f"{indent}}}")
        return lines
    if not item.is_complex:
        return [f"{indent}{item.name} : {' '.join(item.values)} ;"]
    if len(item.values) > 1 and all(value.startswith('"') for value in item.values):
        lines = [f"{indent}{item.name} ( \\"]
        rows = [f"{indent}  {value}," for value in item.values]
        rows[-1] = rows[-1][:-1]
        lines += [row + " \\" for row in rows]
        lines.append(f"{indent}) ;")
        return lines
    return [f"{indent}{item.name} ({', '.join(item.values)}) ;"]


def groups(item, kind):
    return [child for child in item.body if isinstance(child, Group) and child.kind == kind]


def attribute(item, name):
    for child in item.body:
        if isinstance(child, Attribute) and child.name == name:
            return child
    return None


def set_value(item, name, value):
    found = attribute(item, name)
    if found is None:
        fail(f"Liberty group {item.kind} ({', '.join(item.args)}) has no {name}")
    found.values = [value]


def number(value):
    """Five decimals at most and three at least, as the kit writes them."""
    text = f"{value:.5f}"
    while text.endswith("0") and len(text.split(".")[1]) > 3:
        text = text[:-1]
    return text


def scale_values(item, ratio):
    """Every number of every 'values' table below the item."""
    for child in item.body:
        if isinstance(child, Group):
            scale_values(child, ratio)
        elif child.name == "values":
            child.values = [
                '"' + ", ".join(number(float(entry) * ratio) for entry in value.strip('"').split(",")) + '"'
                for value in child.values
            ]


def rename(item, old, new):
    pattern = re.compile(re.escape(old) + r"(?![0-9])")
    if isinstance(item, Group):
        item.args = [pattern.sub(new, arg) for arg in item.args]
        for child in item.body:
            rename(child, old, new)
    else:
        item.values = [pattern.sub(new, value) for value in item.values]


# ===========================================================================
# Derived Liberty
# ===========================================================================


def derive_liberty(library, kit_name, name, kit_bits, bits, data_buses, area):
    ratio = bits / kit_bits
    rename(library, kit_name, name)

    # The kit's generation date would be a false record for this file.
    library.body = [child for child in library.body
                    if not (isinstance(child, Attribute) and child.name == "date")]

    cells = groups(library, "cell")
    if len(cells) != 1:
        fail("kit Liberty must hold exactly one cell")
    cell = cells[0]

    data_types = set()
    for bus in groups(cell, "bus"):
        if bus.args[0] in data_buses:
            data_types.add(attribute(bus, "bus_type").values[0])
    for kind in groups(library, "type"):
        if kind.args[0] in data_types:
            set_value(kind, "bit_width", str(bits))
            set_value(kind, "bit_from", str(bits - 1))
            set_value(kind, "bit_to", "0")

    for memory in groups(cell, "memory"):
        set_value(memory, "word_width", str(bits))

    # The area is the LEF footprint. Leakage and the access energy of the
    # word-wide inputs grow with the bit count, and data pins keep their
    # energy per bit.
    set_value(cell, "area", number(area))
    leakage = attribute(cell, "cell_leakage_power")
    if leakage is not None:
        set_value(cell, "cell_leakage_power", number(float(leakage.values[0]) * ratio))
    for pin in groups(cell, "pin") + groups(cell, "bus"):
        if pin.args[0] in data_buses:
            continue
        for power in groups(pin, "internal_power"):
            scale_values(power, ratio)


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Derives a wider SRAM view pair from a kit macro.")
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site-lef", required=True)
    parser.add_argument("--words", type=int, required=True)
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    kit = read_lef(args.kit_lef)
    match = re.fullmatch(r"(.*_)(\d+)x(\d+)", kit.name)
    if not match:
        fail(f"kit macro name {kit.name} is not PREFIX_WORDSxBITS")
    prefix, kit_words, kit_bits = match.group(1), int(match.group(2)), int(match.group(3))

    # The word count fixes the array's width and its decoder, which only the
    # kit's own macro describes.
    if args.words != kit_words:
        fail(f"the word count must be the kit macro's {kit_words}")
    if args.bits < 1:
        fail("the bit count must be positive")
    name = f"{prefix}{args.words}x{args.bits}"

    plan = study_pins(kit)
    widths = bus_widths(kit)
    data_buses = [base for base, width in widths.items() if width == kit_bits]
    buses = [base for base in widths if is_bus(kit, base)]
    if len(data_buses) != 2:
        fail(f"kit macro has {len(data_buses)} buses of {kit_bits} bits, not a read and a write bus")
    for base in data_buses:
        widths[base] = args.bits

    check_pin_pitch(plan, args.tech_lef)
    names = pin_order(plan, widths, buses)
    width = fit_width(kit, kit_bits, args.bits, site_width(args.site_lef))
    height = fit_height(kit, plan, len(names))
    placed = place_pins(plan, names, height)
    stripes = supply_stripes(kit, width, height)

    library = read_liberty(args.kit_lib)
    derive_liberty(library, kit.name, name, kit_bits, args.bits, data_buses, width * height / NM_PER_UM ** 2)

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_lef(kit, name, args.words, args.bits, plan, width, height, placed, stripes, out_dir / f"{name}.lef")
    (out_dir / f"{name}.lib").write_text("\n".join(format_liberty(library)) + "\n")

    steps = [high - low for (_, low), (_, high) in zip(placed, placed[1:])] or [plan.pitch]
    print(f"{name}: {to_um(width)} x {to_um(height)} um, {len(names)} signal pins on "
          f"{free_tracks(plan, height)} tracks of {to_um(plan.pitch)} um, "
          f"{to_um(min(steps))} to {to_um(max(steps))} um apart, "
          f"{to_um(min(steps) - plan.pin_width)} um spacing at the closest")


if __name__ == "__main__":
    main()
