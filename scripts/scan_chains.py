#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py
# Scan chain tracing and shift bench generation
# ---------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# A path between two chain stages through more cells than this is reported
# as broken rather than searched further.
PASS_DEPTH = 64


class TraceError(Exception):
    pass


# ===========================================================================
# Cell functions
# ===========================================================================


class Function:
    """Boolean function of a Liberty pin, evaluated over its inputs."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = self.tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"function {text!r} not understood")
        self.inputs = sorted(self.names(self.tree))

    def tokenize(self, text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"function {text!r} not understood")
            tokens.append(match.group(1))
            position = match.end()
        return tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"function {self.text!r} not understood")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"function {self.text!r} not understood")
        return ("name", token)

    def names(self, node):
        kind, body = node
        if kind == "name":
            return {body}
        if kind == "const":
            return set()
        if kind == "not":
            return self.names(body)
        return set().union(*(self.names(child) for child in body))

    def evaluate(self, values, node=None):
        kind, body = node if node is not None else self.tree
        if kind == "name":
            return values[body]
        if kind == "const":
            return body
        if kind == "not":
            return 1 - self.evaluate(values, body)
        results = [self.evaluate(values, child) for child in body]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    def evaluate_unknown(self, values):
        """Value with unknown inputs ('x'), or 'x' where they decide it."""
        unknown = [name for name in self.inputs if values.get(name, "x") == "x"]
        known = {name: int(values[name]) for name in self.inputs if name not in unknown}
        results = set()
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            known.update(zip(unknown, choice))
            results.add(self.evaluate(known))
            if len(results) > 1:
                return "x"
        return str(results.pop())


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.widths = {}
        self.sequential = False
        self.state = []
        self.next_state = None
        self.clocked_on = None
        self.memo = {}

    def scan_pins(self):
        return self.sequential and {"SI", "SE"} <= set(self.directions)

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def value(self, pin, inputs):
        key = (pin, tuple(sorted(inputs.items())))
        if key not in self.memo:
            self.memo[key] = self.functions[pin].evaluate_unknown(inputs)
        return self.memo[key]


LIBERTY_LINE = re.compile(
    r"^\s*(cell|pin|direction|function|ff|latch|statetable|next_state|clocked_on|bus|bundle)"
    r"\s*(?:\(\s*\"?([^)\"]*)\"?\s*\)|:\s*\"?([^;\"]*)\"?\s*;)", re.M)


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            key, group, value = match.group(1), match.group(2), match.group(3)
            if key == "cell":
                cell = cells.setdefault(group.strip(), Cell(group.strip()))
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = group.strip()
            elif key in ("bus", "bundle"):
                pin = None
            elif key == "direction" and pin:
                cell.directions[pin] = value.strip()
            elif key == "function" and pin:
                cell.functions[pin] = Function(value)
            elif key in ("ff", "latch", "statetable"):
                cell.sequential = True
                if key == "ff":
                    cell.state = [name.strip() for name in group.split(",")]
            elif key == "next_state":
                cell.next_state = Function(value)
            elif key == "clocked_on":
                cell.clocked_on = value.strip()
    return cells


def stage_inversion(cell):
    """True when the scan flop's output is the complement of its SI."""
    if not cell.next_state or len(cell.state) != 2:
        raise TraceError(f"{cell.name} has no flop function to follow")
    values = {name: "x" for name in cell.next_state.inputs}
    values["SE"] = "1"
    values["SI"] = "0"
    low = cell.next_state.evaluate_unknown(values)
    values["SI"] = "1"
    high = cell.next_state.evaluate_unknown(values)
    if low == "x" or high == "x" or low == high:
        raise TraceError(f"{cell.name} does not load SI with SE high")
    output = cell.output_pins()
    if len(output) != 1 or output[0] not in cell.functions:
        raise TraceError(f"{cell.name} has no single output to follow")
    state = cell.functions[output[0]].text.strip()
    if state not in cell.state:
        raise TraceError(f"{cell.name} output {output[0]} is not a flop state")
    return (low == "1") != (state == cell.state[1])


# ===========================================================================
# Verilog reading
# ===========================================================================

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z_0-9$]*)|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z_0-9$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            name = value[1:]
            tokens.append(("word", name if SIMPLE_NAME.match(name) else value, line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return list(format(int(text), "032b"))
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return bits[-width:]


def is_constant(bit):
    return bit.startswith("'")


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.nets = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.nets.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    """Structural Verilog, as the layout tool writes its netlists."""

    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text(), path)
        self.position = 0
        self.modules = {}

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def word(self):
        kind, value, _ = self.tokens[self.position]
        if kind != "word":
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def integer(self):
        kind, value, _ = self.tokens[self.position]
        if kind != "number" or "'" in value:
            self.fail(f"expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def parse(self):
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"unparsed text {self.peek()!r} outside a module")
            self.parse_module()
        return self.modules

    def parse_range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def parse_module(self):
        self.take("module")
        module = Module(self.word())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() in ("wire", "reg", "logic"):
                        self.take()
                    width = self.parse_range() if self.peek() == "[" else (None, None)
                    name = self.word()
                    module.ports[name] = direction
                    module.nets[name] = width
                    module.port_order.append(name)
                else:
                    module.port_order.append(self.word())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.parse_declaration(module)
            elif keyword == "assign":
                self.parse_assign(module)
            elif keyword is None:
                self.fail("module without endmodule")
            elif self.tokens[self.position][0] == "word":
                self.parse_instance(module)
            else:
                self.fail(f"unparsed statement starting with {keyword!r}")
        self.take("endmodule")
        self.modules[module.name] = module

    def parse_declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        width = self.parse_range() if self.peek() == "[" else (None, None)
        while True:
            name = self.word()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if name not in module.nets or width != (None, None):
                module.nets[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def parse_assign(self, module):
        self.take("assign")
        left = self.parse_expression(module)
        self.take("=")
        right = self.parse_expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        module.assigns.append((left, right, self.tokens[self.position - 1][2]))

    def parse_instance(self, module):
        line = self.tokens[self.position][2]
        master = self.word()
        if self.peek() == "#":
            self.fail("parameters on an instance")
        instance = Instance(master, self.word(), line)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by order on {instance.name}")
            self.take(".")
            pin = self.word()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} connected twice on {instance.name}")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def parse_expression(self, module):
        """Bits of a connection, most significant first, constants as '0 to 'z."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.tokens[self.position]
        if kind == "number":
            self.position += 1
            return ["'" + bit for bit in constant_bits(value)]
        name = self.word()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        if self.peek() == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


HEADER = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z_0-9$]*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*(?=;|\)|\b(?:input|output|inout)\b|$)", re.S)


def read_headers(path):
    """Ports of every module of a Verilog model, body left unread."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    headers = {}
    for name, port_list, body in HEADER.findall(text):
        ansi = re.search(r"\b(input|output|inout)\b", port_list or "")
        source = port_list if ansi else body
        order = []
        directions = {}
        widths = {}
        for direction, msb, lsb, names in DECLARATION.findall(source):
            for port in names.split(","):
                port = port.strip()
                if not port:
                    continue
                if not SIMPLE_NAME.match(port):
                    raise TraceError(f"{path}: port {port!r} of {name} not understood")
                directions[port] = direction
                widths[port] = (int(msb), int(lsb)) if msb else (None, None)
                order.append(port)
        if not ansi and port_list:
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            missing = [port for port in order if port not in directions]
            if missing:
                raise TraceError(f"{path}: ports {missing} of {name} have no direction")
        headers[name] = (order, directions, widths)
    return headers


def read_module_headers(paths, cells):
    """Pin directions and widths of macros, and the cells without Liberty."""
    for path in paths:
        for name, (order, directions, widths) in read_headers(path).items():
            if name in cells:
                continue
            cell = cells[name] = Cell(name)
            cell.directions = directions
            cell.widths = widths
    return cells


def pin_bits(cell, pin, count):
    msb, lsb = cell.widths.get(pin, (None, None))
    if msb is None:
        return [pin] if count == 1 else None
    step = -1 if msb >= lsb else 1
    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
    return names if len(names) == count else None


# ===========================================================================
# Connectivity
# ===========================================================================


class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.physical = 0
        self.roots = {}
        self.connect()

    def connect(self):
        for name, direction in self.module.ports.items():
            for bit in self.module.bits(name):
                if direction == "input":
                    self.drivers[bit].append(("port", bit))
                elif direction == "output":
                    self.loads[bit].append(("port", bit))
                else:
                    raise TraceError(f"port {name} is {direction}, which the trace does not follow")

        for index, (left, right, line) in enumerate(self.module.assigns):
            for bit, (target, source) in enumerate(zip(left, right)):
                self.drivers[target].append(("assign", (index, bit)))
                if not is_constant(source):
                    self.loads[source].append(("assign", (index, bit)))

        for instance in self.module.instances:
            cell = self.cells.get(instance.master)
            if cell is None:
                raise TraceError(f"{self.module.name}: line {instance.line}: cell {instance.master} "
                                 f"of {instance.name} has no library view")
            if not cell.directions:
                if instance.pins:
                    raise TraceError(f"{self.module.name}: line {instance.line}: {instance.name} "
                                     f"connects pins of {instance.master}, which has none")
                self.physical += 1
                continue
            instance.bits = {}
            for pin, bits in instance.pins.items():
                if pin not in cell.directions:
                    raise TraceError(f"{self.module.name}: line {instance.line}: {instance.master} "
                                     f"has no pin {pin}")
                if not bits:
                    continue
                names = pin_bits(cell, pin, len(bits))
                if names is None:
                    raise TraceError(f"{self.module.name}: line {instance.line}: pin {pin} of "
                                     f"{instance.name} has {len(bits)} bits")
                direction = cell.directions[pin]
                for name, net in zip(names, bits):
                    instance.bits[name] = net
                    if is_constant(net):
                        if direction != "input":
                            raise TraceError(f"{self.module.name}: line {instance.line}: output "
                                             f"{name} of {instance.name} tied to a constant")
                        continue
                    if direction == "input":
                        self.loads[net].append(("pin", (instance, name)))
                    elif direction == "output":
                        self.drivers[net].append(("pin", (instance, name)))
                    else:
                        raise TraceError(f"{instance.name}: pin {name} is {direction}")

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise TraceError(f"{self.module.name}: net {net} has {len(drivers)} drivers")

    # ===== Constants of the mode =====

    def propagate(self, fixed):
        self.values = dict(fixed)
        queue = deque()
        for instance in self.module.instances:
            cell = self.cells[instance.master]
            if cell.functions and not cell.sequential and cell.directions:
                queue.append(instance)
        queue.extend(range(len(self.module.assigns)))
        queued = set(self.key(item) for item in queue)

        while queue:
            item = queue.popleft()
            queued.discard(self.key(item))
            changed = []
            if isinstance(item, int):
                left, right, _ = self.module.assigns[item]
                for target, source in zip(left, right):
                    value = self.value(source)
                    if value != "x" and target not in self.values:
                        self.values[target] = value
                        changed.append(target)
            else:
                cell = self.cells[item.master]
                inputs = self.input_values(item, cell)
                for pin in cell.output_pins():
                    net = item.bits.get(pin)
                    if net is None or net in self.values or pin not in cell.functions:
                        continue
                    value = cell.value(pin, inputs)
                    if value != "x":
                        self.values[net] = value
                        changed.append(net)
            for net in changed:
                for kind, load in self.loads.get(net, []):
                    if kind == "port":
                        continue
                    target = load[0]
                    if kind == "pin":
                        cell = self.cells[target.master]
                        if not cell.functions or cell.sequential:
                            continue
                    if self.key(target) not in queued:
                        queued.add(self.key(target))
                        queue.append(target)

    @staticmethod
    def key(item):
        return ("assign", item) if isinstance(item, int) else id(item)

    def input_values(self, instance, cell):
        values = {}
        for pin, direction in cell.directions.items():
            if direction != "input":
                continue
            net = instance.bits.get(pin)
            if net is None:
                values[pin] = "x"
            else:
                values[pin] = self.value(net)
        return values

    def value(self, net):
        if is_constant(net):
            return net[1] if net in ("'0", "'1") else "x"
        return self.values.get(net, "x")

    # ===== Paths between stages =====

    def passes(self, instance, pin):
        """Outputs that follow one input of a cell under the mode's constants."""
        cell = self.cells[instance.master]
        if cell.sequential or not cell.functions:
            return []
        inputs = self.input_values(instance, cell)
        results = []
        for output in cell.output_pins():
            net = instance.bits.get(output)
            if net is None or output not in cell.functions:
                continue
            if pin not in cell.functions[output].inputs:
                continue
            inputs[pin] = "0"
            low = cell.value(output, inputs)
            inputs[pin] = "1"
            high = cell.value(output, inputs)
            if low != "x" and high != "x" and low != high:
                results.append((net, low == "1"))
        return results

    def clock_root(self, net):
        """Port that clocks a net, back through the tree and its clock gates."""
        path = []
        root = None
        for _ in range(PASS_DEPTH):
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                break
            kind, item = drivers[0]
            if kind == "port":
                root = item
                break
            if kind == "assign":
                index, bit = item
                net = self.module.assigns[index][1][bit]
                continue
            instance, _ = item
            cell = self.cells[instance.master]
            if "GCLK" in cell.directions:
                pins = ["CLK"]
            elif cell.sequential:
                break
            else:
                pins = [pin for pin, direction in cell.directions.items()
                        if direction == "input" and self.passes(instance, pin)]
            if len(pins) != 1 or instance.bits.get(pins[0]) is None:
                break
            net = instance.bits[pins[0]]
        for visited in path:
            self.roots[visited] = root
        return root

    def reach(self, start, scan_out_bits, block_inputs):
        """Chain stages reached from a net through buffers and open gates."""
        found = {}
        seen = {start}
        queue = deque([(start, 0, 0)])
        while queue:
            net, inversions, depth = queue.popleft()
            for kind, load in self.loads.get(net, []):
                if kind == "port":
                    if load in scan_out_bits:
                        found.setdefault(("out", load), inversions)
                    continue
                if kind == "assign":
                    index, bit = load
                    target = self.module.assigns[index][0][bit]
                    steps = [(target, False)]
                else:
                    instance, pin = load
                    cell = self.cells[instance.master]
                    if cell.scan_pins():
                        if pin == "SI":
                            found.setdefault(("flop", instance), inversions)
                        continue
                    if instance.master in self.blocks:
                        if pin in block_inputs.get(instance.master, {}):
                            found.setdefault(("block", (instance, pin)), inversions)
                        continue
                    steps = self.passes(instance, pin)
                for target, inverting in steps:
                    if target in seen:
                        continue
                    seen.add(target)
                    if depth + 1 > PASS_DEPTH:
                        raise TraceError(f"path from {start} passes more than {PASS_DEPTH} cells")
                    queue.append((target, inversions + int(inverting), depth + 1))
        return found


# ===========================================================================
# Placement
# ===========================================================================

REGION_NAMES = {"west": "west column", "east": "east strip", "blocks": "block strips", "core": "core"}

# Legalization leaves a few registers in the mouths of the channels between
# the blocks, so each side reaches this far past the blocks' edge.
REGION_REACH_UM = 5.0


def block_widths(paths, names):
    """Widths of the hardened blocks from their LEF views."""
    widths = {}
    for path in paths:
        for name, width in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY", Path(path).read_text(),
                                      re.S | re.M):
            if name in names:
                widths[name] = float(width)
    missing = sorted(set(names) - set(widths))
    if missing:
        raise TraceError(f"no LEF gives the size of {', '.join(missing)}")
    return widths


def read_regions(path, lef_paths, blocks):
    """Region of each placed cell of a DEF: west of the hardened blocks, east
    of them or among them, or the core where the level has no block."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        raise TraceError(f"{path} holds no units or no COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for name, master, x in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)",
                                      text[start:end], re.M):
        places[name.replace("\\", "")] = (master, int(x) / scale)
    spans = [(x, master) for master, x in places.values() if master in blocks]
    if not spans:
        return {name: "core" for name in places}
    widths = block_widths(lef_paths, {master for _, master in spans})
    west_edge = min(x for x, _ in spans)
    east_edge = max(x + widths[master] for x, master in spans)
    regions = {}
    for name, (master, x) in places.items():
        if x <= west_edge + REGION_REACH_UM:
            regions[name] = "west"
        elif x >= east_edge - REGION_REACH_UM:
            regions[name] = "east"
        else:
            regions[name] = "blocks"
    return regions


# ===========================================================================
# Tracing
# ===========================================================================


def read_shift_mode(path):
    """Case analysis and clock ports of the shift constraints."""
    fixed = {}
    clocks = []
    text = Path(path).read_text()
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text):
        fixed[port] = value
    for port in re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text):
        clocks.append(port)
    if not clocks:
        raise TraceError(f"{path} creates no clock on a port")
    return fixed, clocks


def trace(arguments):
    cells = read_liberty(arguments.lib, {})
    read_module_headers(arguments.model, cells)

    blocks = {}
    block_inputs = {}
    for path in arguments.block:
        record = json.loads(Path(path).read_text())
        if record.get("errors"):
            raise TraceError(f"{path} holds a failed trace of {record['top']}")
        name = record["top"]
        blocks[name] = record
        cell = cells.setdefault(name, Cell(name))
        cell.directions = {port["name"]: port["direction"] for port in record["ports"]}
        cell.widths = {port["name"]: (port["msb"], port["lsb"]) for port in record["ports"]}
        block_inputs[name] = {chain["scan_in"]: chain for chain in record["chains"]}

    modules = Parser(arguments.netlist).parse()
    if arguments.top not in modules:
        raise TraceError(f"{arguments.netlist} has no module {arguments.top}")
    for name in modules:
        if name != arguments.top:
            raise TraceError(f"{arguments.netlist} holds module {name} besides {arguments.top}")
    module = modules[arguments.top]

    fixed, clocks = read_shift_mode(arguments.sdc)
    for port in list(fixed) + clocks:
        if port not in module.ports:
            raise TraceError(f"{arguments.sdc} names port {port}, which {arguments.top} lacks")

    design = Design(module, cells, blocks)
    design.propagate(fixed)
    regions = read_regions(arguments.def_file, arguments.lef, blocks) if arguments.def_file else {}

    scan_in_bits = module.bits(arguments.scan_in)
    scan_out_bits = set(module.bits(arguments.scan_out))
    errors = []
    chains = []
    owner = {}
    ends = {}

    for scan_in in sorted(scan_in_bits, key=bit_index):
        chain = {"scan_in": scan_in, "scan_out": None, "clock": None, "region": None, "flops": 0,
                 "inversions": 0, "first": None, "last": None, "blocks": []}
        net = scan_in
        try:
            while True:
                found = design.reach(net, scan_out_bits, block_inputs)
                if not found:
                    where = f"after flop {chain['flops']} ({chain['last']})" if chain["last"] else "at the port"
                    raise TraceError(f"chain from {scan_in} stops {where}")
                if len(found) > 1:
                    names = ", ".join(sorted(stage_name(stage) for stage in found))
                    raise TraceError(f"chain from {scan_in} forks after {chain['flops']} flops into {names}")
                (kind, item), inversions = next(iter(found.items()))
                chain["inversions"] += inversions
                if kind == "out":
                    chain["scan_out"] = item
                    break
                if kind == "flop":
                    if item.name in owner:
                        raise TraceError(f"chain from {scan_in} meets {item.name} of the chain from "
                                         f"{owner[item.name]}")
                    owner[item.name] = scan_in
                    cell = cells[item.master]
                    if design.value(item.bits.get("SE", "'x")) != "1":
                        raise TraceError(f"{item.name} on the chain from {scan_in} has SE not held high")
                    if cell.clocked_on != "CLK":
                        raise TraceError(f"{item.name} on the chain from {scan_in} is clocked on "
                                         f"{cell.clocked_on}, and only rising-edge chains are simulated")
                    clock_stage(chain, design.clock_root(item.bits.get("CLK", "'x")), item.name)
                    if regions:
                        region_stage(chain, regions.get(item.name.lstrip("\\").rstrip()), item.name)
                    chain["flops"] += 1
                    chain["inversions"] += int(stage_inversion(cell))
                    chain["first"] = chain["first"] or item.name
                    chain["last"] = item.name
                    output = cell.output_pins()[0]
                    net = item.bits.get(output)
                    if net is None:
                        raise TraceError(f"chain from {scan_in} stops at {item.name}, whose "
                                         f"{output} is open")
                    continue
                instance, pin = item
                inner = block_inputs[instance.master][pin]
                stage = f"{instance.name}.{pin}"
                if stage in owner:
                    raise TraceError(f"chain from {scan_in} meets {stage} of the chain from {owner[stage]}")
                owner[stage] = scan_in
                clock = instance.bits.get(inner["clock"], "'x")
                clock_stage(chain, design.clock_root(clock), stage)
                if regions:
                    region_stage(chain, instance.name, stage)
                chain["flops"] += inner["flops"]
                chain["inversions"] += inner["inversions"]
                chain["blocks"].append({"instance": instance.name, "scan_in": pin,
                                        "scan_out": inner["scan_out"], "flops": inner["flops"]})
                net = instance.bits.get(inner["scan_out"])
                if net is None:
                    raise TraceError(f"{instance.name}.{inner['scan_out']} is open")
        except TraceError as error:
            errors.append(str(error))
            chain["error"] = str(error)
        if chain["scan_out"]:
            if chain["scan_out"] in ends:
                errors.append(f"chains from {ends[chain['scan_out']]} and {scan_in} both end at "
                              f"{chain['scan_out']}")
            ends[chain["scan_out"]] = scan_in
        chain["invert"] = chain["inversions"] % 2 == 1
        chains.append(chain)

    for scan_out in sorted(scan_out_bits - set(ends), key=bit_index):
        errors.append(f"no chain ends at {scan_out}")
    unchained = [instance.name for instance in module.instances
                 if cells[instance.master].scan_pins() and instance.name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    ports = []
    for name in module.port_order:
        msb, lsb = module.nets.get(name, (None, None))
        ports.append({"name": name, "direction": module.ports[name], "msb": msb, "lsb": lsb})
    record = {
        "top": arguments.top,
        "netlist": str(arguments.netlist),
        "ports": ports,
        "clocks": clocks,
        "fixed": fixed,
        "scan_in": arguments.scan_in,
        "scan_out": arguments.scan_out,
        "chains": chains,
        "blocks": {name: {key: record[key] for key in ("ports", "clocks", "fixed", "chains")}
                   for name, record in blocks.items()},
        "cells": len(module.instances) - design.physical,
        "errors": errors,
    }
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(record, indent=1) + "\n")

    print_table(record)
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


def clock_stage(chain, root, name):
    if root is None:
        raise TraceError(f"clock of {name} on the chain from {chain['scan_in']} leads to no port")
    if chain["clock"] not in (None, root):
        raise TraceError(f"chain from {chain['scan_in']} moves from {chain['clock']} to {root} at {name}")
    chain["clock"] = root


def region_stage(chain, region, name):
    if region is None:
        raise TraceError(f"{name} on the chain from {chain['scan_in']} is not placed in the DEF")
    if chain["region"] not in (None, region):
        raise TraceError(f"chain from {chain['scan_in']} moves from {REGION_NAMES.get(chain['region'], chain['region'])} "
                         f"to {REGION_NAMES.get(region, region)} at {name}")
    chain["region"] = region


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return (bit[:match.start()], int(match.group(1))) if match else (bit, -1)


def stage_name(stage):
    kind, item = stage
    if kind == "out":
        return item
    if kind == "flop":
        return item.name
    return f"{item[0].name}.{item[1]}"


def print_table(record):
    print(f"{record['top']}: {len(record['chains'])} chains traced in {record['netlist']}")
    print(f"{'chain':>5}  {'scan in':<13} {'scan out':<13} {'clock':<9} {'region':<11} {'flops':>6} "
          f"{'inversions':>10}  polarity  through")
    for index, chain in enumerate(record["chains"]):
        through = ", ".join(block["instance"] for block in chain["blocks"]) or "-"
        if chain.get("error"):
            polarity = "broken"
        else:
            polarity = "inverted" if chain["invert"] else "true"
        print(f"{index:>5}  {chain['scan_in']:<13} {str(chain['scan_out'] or '-'):<13} "
              f"{str(chain['clock'] or '-'):<9} {str(chain.get('region') or '-'):<11} {chain['flops']:>6} "
              f"{chain['inversions']:>10}  "
              f"{polarity:<8}  {through}")


# ===========================================================================
# Bench sources
# ===========================================================================


def port_declaration(port):
    width = "" if port["msb"] is None else f" [{port['msb']}:{port['lsb']}]"
    return f"  {port['direction']}{width} {port['name']};"


def port_width(port):
    return 1 if port["msb"] is None else abs(port["msb"] - port["lsb"]) + 1


def write_stub(name, block, lines):
    """A hardened block as shift registers of its traced chains."""
    ports = block["ports"]
    enable = [port for port, value in block["fixed"].items() if value == "1"]
    hold = " & ".join(enable) if enable else "1'b1"
    lines.append(f"module {name} ({', '.join(port['name'] for port in ports)});")
    lines += [port_declaration(port) for port in ports]
    lines.append("")

    driven = set()
    for index, chain in enumerate(block["chains"]):
        length = chain["flops"]
        stages = f"chain_{index}"
        shift_in = f"{{{stages}[{length - 2}:0], {chain['scan_in']}}}" if length > 1 else chain["scan_in"]
        lines.append(f"  reg [{length - 1}:0] {stages};")
        lines.append(f"  always @(posedge {chain['clock']})")
        lines.append(f"    {stages} <= ({hold}) ? {shift_in} : {{{length}{{1'bx}}}};")
        lines.append(f"  assign {chain['scan_out']} = {stages}[{length - 1}] ^ 1'b{int(chain['invert'])};")
        lines.append("")
        driven.add(chain["scan_out"])

    for port in ports:
        if port["direction"] != "output":
            continue
        if port["msb"] is None:
            bits = [port["name"]]
        else:
            low, high = sorted((port["msb"], port["lsb"]))
            bits = [f"{port['name']}[{index}]" for index in range(low, high + 1)]
        if not driven.intersection(bits):
            lines.append(f"  assign {port['name']} = {{{len(bits)}{{1'bx}}}};")
            continue
        for bit in bits:
            if bit not in driven:
                lines.append(f"  assign {bit} = 1'bx;")
    lines.append("endmodule")
    lines.append("")


def bench(arguments):
    record = json.loads(Path(arguments.chains).read_text())
    if record["errors"] and not arguments.allow_broken:
        raise TraceError(f"{arguments.chains} holds a failed trace, so no bench is written")
    chains = [chain for chain in record["chains"] if chain["scan_out"]]
    if not chains:
        raise TraceError(f"{arguments.chains} holds no complete chain")
    ports = record["ports"]
    scan_in = next(port for port in ports if port["name"] == record["scan_in"])
    scan_out = next(port for port in ports if port["name"] == record["scan_out"])
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + arguments.margin

    lines = ["// Generated from " + arguments.chains, ""]
    lines.append("package scan_shift_chains;")
    lines.append(f"  localparam int SCAN_W  = {port_width(scan_in)};")
    lines.append(f"  localparam int CHAINS  = {len(chains)};")
    lines.append(f"  localparam int CYCLES  = {cycles};")
    for label, values in (
            ("CHAIN_IN", [bit_index(chain["scan_in"])[1] for chain in chains]),
            ("CHAIN_OUT", [bit_index(chain["scan_out"])[1] for chain in chains]),
            ("CHAIN_FLOPS", [chain["flops"] for chain in chains]),
            ("CHAIN_INVERSIONS", [chain["inversions"] for chain in chains]),
            ("CHAIN_INVERT", [int(chain["invert"]) for chain in chains])):
        lines.append(f"  localparam int {label:<16} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")
    regions = ", ".join(f'"{chain.get("region") or "-"}"' for chain in chains)
    lines.append(f"  localparam string CHAIN_REGION [CHAINS] = '{{{regions}}};")
    lines.append("endpackage")
    lines.append("")

    for name, block in record["blocks"].items():
        lines.append(f"// {name} stands in as one shift register for each of its traced chains")
        write_stub(name, block, lines)

    # Every input other than the clocks, the scan ports and the mode's
    # constants stays unknown, so that any leak into a chain shows as X.
    lines.append("module scan_shift_dut (clk, scan_in, scan_out);")
    lines.append("  input clk;")
    lines.append(f"  input [{scan_in['msb']}:{scan_in['lsb']}] scan_in;")
    lines.append(f"  output [{scan_out['msb']}:{scan_out['lsb']}] scan_out;")
    lines.append("")
    connections = []
    for port in ports:
        name = port["name"]
        if name == record["scan_in"]:
            source = "scan_in"
        elif name == record["scan_out"]:
            source = "scan_out"
        elif name in record["clocks"]:
            source = "clk"
        elif name in record["fixed"]:
            source = f"1'b{record['fixed'][name]}"
        elif port["direction"] == "input":
            source = f"{{{port_width(port)}{{1'bx}}}}"
        else:
            source = ""
        connections.append(f"    .{name}({source})")
    lines.append(f"  {record['top']} u_design (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def models(arguments):
    """Cells of the other threshold flavours as wrappers of the kit's models."""
    headers = {}
    for path in arguments.model:
        headers.update(read_headers(path))
    lines = ["// Generated from the kit's cell models", ""]
    for name, (ports, directions, widths) in sorted(headers.items()):
        if not name.endswith(arguments.suffix):
            continue
        stem = name[:-len(arguments.suffix)]
        for flavour in arguments.flavour:
            lines.append(f"module {stem}{flavour} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions[port]} {port};")
            if ports:
                pins = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {name} u_cell ({pins});")
            lines.append("endmodule")
            lines.append("")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))
    return 0


# ===========================================================================
# Broken copy
# ===========================================================================


def break_chain(arguments):
    """Copy of a netlist with the SI pin of one flop tied low."""
    record = json.loads(Path(arguments.chains).read_text())
    chain = record["chains"][arguments.chain]
    modules = Parser(arguments.netlist).parse()
    module = modules[record["top"]]
    cells = read_liberty(arguments.lib, {})

    # The flop halfway along the chain, found by following SI back from the
    # last flop through the nets of the netlist.
    output_of = {}
    flops = {}
    for instance in module.instances:
        cell = cells.get(instance.master)
        if cell is not None and cell.scan_pins():
            flops[instance.name] = instance
            for pin in cell.output_pins():
                for net in instance.pins.get(pin, []):
                    output_of[net] = instance
    drivers = {}
    for instance in module.instances:
        cell = cells.get(instance.master)
        if cell is None or cell.sequential or not cell.directions:
            continue
        for pin in cell.output_pins():
            for net in instance.pins.get(pin, []):
                drivers[net] = instance

    def previous(instance):
        net = instance.pins["SI"][0]
        for _ in range(PASS_DEPTH):
            if net in output_of:
                return output_of[net]
            driver = drivers.get(net)
            if driver is None or len(driver.pins) != 2:
                return None
            net = next(bits[0] for pin, bits in driver.pins.items()
                       if cells[driver.master].directions[pin] == "input")
        return None

    target = flops[chain["last"]]
    for _ in range(chain["flops"] // 2):
        before = previous(target)
        if before is None:
            break
        target = before

    lines = Path(arguments.netlist).read_text().splitlines(keepends=True)
    start = target.line - 1
    for index in range(start, min(start + 64, len(lines))):
        changed, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[index], count=1)
        if count:
            lines[index] = changed
            break
    else:
        raise TraceError(f"no SI pin found for {target.name} near line {target.line}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(lines))
    print(f"{arguments.out}: SI of {target.name} on the chain from {chain['scan_in']} tied low")
    return 0


# ===========================================================================
# Command line
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains of a routed netlist and write its shift bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain from scan_in to scan_out")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--sdc", required=True, help="shift-mode constraints")
    command.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    command.add_argument("--model", nargs="*", default=[], help="Verilog models of the macros")
    command.add_argument("--block", nargs="*", default=[], help="traces of hardened blocks")
    command.add_argument("--def", dest="def_file", help="placed DEF, for the region of each chain")
    command.add_argument("--lef", nargs="*", default=[], help="LEF views of the hardened blocks")
    command.add_argument("--scan-in", default="scan_in")
    command.add_argument("--scan-out", default="scan_out")
    command.add_argument("--out", required=True)

    command = commands.add_parser("bench", help="write the chain table, block stubs and design wrapper")
    command.add_argument("--chains", required=True)
    command.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    command.add_argument("--allow-broken", action="store_true")
    command.add_argument("--out", required=True)

    command = commands.add_parser("models", help="wrap the kit's models for other threshold flavours")
    command.add_argument("--model", nargs="+", required=True)
    command.add_argument("--suffix", default="_ASAP7_75t_R")
    command.add_argument("--flavour", nargs="+", default=["_ASAP7_75t_L", "_ASAP7_75t_SL"])
    command.add_argument("--out", required=True)

    command = commands.add_parser("break", help="copy a netlist with one chain cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--lib", nargs="+", required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"trace": trace, "bench": bench, "models": models, "break": break_chain}
    try:
        return handlers[arguments.command](arguments)
    except TraceError as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
