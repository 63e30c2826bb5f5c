#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_isolation.py
# Switched-lane outputs reach always-on logic only through clamps
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cells that pass a value through unchanged or inverted, such as the router's
# repair buffers between a lane pin and its clamp
PASS_CELLS = ("BUFx*", "HB*", "INVx*", "INVxp*")

# Output pins of the kit's cells, which drive a net and never load it
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


# ===========================================================================
# Netlist reading
# ===========================================================================


def read_directions(lef_path, macro):
    """Pin directions of one macro in a LEF file."""
    directions = {}
    inside = False
    pin = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
        elif inside and pin and words[0] == "DIRECTION":
            directions[base_name(pin)] = words[1]
    if not directions:
        raise SystemExit(f"FAIL: no pins of {macro} in {lef_path}")
    return directions


def split_bits(expression):
    """Nets of a connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [word.strip() for word in inner.split(",") if word.strip()]
    return [expression] if expression else []


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"FAIL: no module {top} in {path}")
    body = match.group(1)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            pins[pin] = split_bits(expression)
        instances.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        outputs.update(name.strip() for name in declaration.split(","))
    return instances, assigns, outputs


def base_name(net):
    return net.split("[")[0].strip()


# ===========================================================================
# Check
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Fail where an output of a switched lane reaches logic other than a clamp.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--block", default="cpr_lane")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--switched", nargs="+", default=["u_lane2", "u_lane3"])
    parser.add_argument("--clamp", default="*u_clamp.u_cell")
    parser.add_argument("--clamp-input", default="A")
    parser.add_argument("--clamp-enable", default="B")
    parser.add_argument("--strict", action="store_true", help="fail on any cell between a lane pin and its clamp")
    arguments = parser.parse_args()

    directions = read_directions(arguments.block_lef, arguments.block)
    instances, assigns, outputs = read_netlist(arguments.netlist, arguments.top)

    loads = defaultdict(list)
    drivers = {}
    by_name = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    for target, source in assigns:
        loads[source].append(("assign " + target, "="))

    problems = []
    counted = 0
    clamps = 0
    passes = 0
    for lane in arguments.switched:
        if lane not in by_name:
            problems.append(f"no instance {lane}")
            continue
        master, pins = by_name[lane]
        if master != arguments.block:
            problems.append(f"{lane} is a {master}, not a {arguments.block}")
            continue
        for pin, nets in pins.items():
            if directions.get(pin) != "OUTPUT":
                continue
            for bit, net in enumerate(reversed(nets)):
                counted += 1
                port = f"{lane}/{pin}[{bit}]"
                if net.startswith(("1'b", "1'h")) or not net:
                    continue
                front = [net]
                seen = set()
                while front:
                    current = front.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if base_name(current) in outputs:
                        problems.append(f"{port} drives the top's output {current} unclamped")
                    for name, load_pin in loads[current]:
                        if name == lane or load_pin in OUTPUT_PINS:
                            continue
                        if name.startswith("assign "):
                            problems.append(f"{port} is assigned to {name[7:]} unclamped")
                            continue
                        load_master, load_pins = by_name[name]
                        if fnmatch.fnmatchcase(name, arguments.clamp) and load_pin == arguments.clamp_input:
                            clamps += 1
                            enable = load_pins.get(arguments.clamp_enable, [""])[0]
                            driven_by_lane = [other for other, _ in loads[enable] if other in arguments.switched]
                            if driven_by_lane:
                                problems.append(f"clamp {name} takes its enable from {driven_by_lane[0]}")
                            continue
                        if any(fnmatch.fnmatchcase(load_master, pattern) for pattern in PASS_CELLS):
                            passes += 1
                            if arguments.strict:
                                problems.append(f"{port} passes {name} ({load_master}) before its clamp")
                            for out_pin in ("Y",):
                                front.extend(load_pins.get(out_pin, []))
                            continue
                        problems.append(f"{port} reaches {name}/{load_pin} ({load_master}) with no clamp")

    print(f"{counted} output bits of {', '.join(arguments.switched)}, {clamps} clamp inputs, {passes} buffers or inverters ahead of a clamp")
    if counted == 0:
        problems.append("no output of a switched lane was found")
    for problem in problems[:20]:
        print(f"FAIL isolation: {problem}")
    if len(problems) > 20:
        print(f"FAIL isolation: and {len(problems) - 20} more")
    if problems:
        return 1
    print(f"PASS isolation/{arguments.top}/clamps every output bit of the switched lanes reaches only clamp inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
