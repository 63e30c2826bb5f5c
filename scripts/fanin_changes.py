#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fanin_changes.py
# Endpoints whose fan-in changed between two DEFs
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque

CLOCK_PINS = {"CLK", "clk"}

# ===========================================================================
# Inputs
# ===========================================================================


def read_lef(paths):
    """Master to {pin: direction}, and the masters that hold state"""
    pins, sequential = {}, set()
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master, pin = fields[1], None
                    pins[master] = {}
                elif master and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    sequential.add(master)
                elif master and fields[0] == "PIN":
                    pin = fields[1]
                    pins[master][pin] = "INPUT"
                    if pin in CLOCK_PINS:
                        sequential.add(master)
                elif master and pin and fields[0] == "DIRECTION":
                    pins[master][pin] = fields[1]
                elif master and pin and fields[0] == "USE" and fields[1] == "CLOCK":
                    sequential.add(master)
                elif master and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    if not pins:
        sys.exit("fanin_changes: no cells read from the LEF files")
    return pins, sequential


def read_def(path):
    """Components (name to master), input ports, and each net's pins"""
    components, inputs, nets = {}, set(), []
    section = None
    current = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            text = line.strip()

            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "PINS" and text.startswith("- "):
                fields = text.split()
                if "INPUT" in fields:
                    inputs.add(fields[1].replace("\\", ""))
            elif section == "NETS":
                if text.startswith("- "):
                    current = []
                    nets.append(current)
                if current is not None and not text.startswith(("+", "NEW")):
                    for instance, pin in pair.findall(text.split("+")[0]):
                        if instance != "*" and not re.match(r"^-?\d+$", instance):
                            current.append((instance.replace("\\", ""), pin.replace("\\", "")))
                if text.endswith(";") or text.startswith("+"):
                    current = None
    if not components or not nets:
        sys.exit("fanin_changes: no components or nets read from %s" % path)
    return components, inputs, nets


# ===========================================================================
# Netlist
# ===========================================================================


class Netlist:
    def __init__(self, path, pins, sequential):
        self.components, self.inputs, nets = read_def(path)
        self.pins, self.sequential = pins, sequential
        self.driver = {}
        self.sinks = {}
        unknown = set()
        for net in nets:
            drivers = [item for item in net if self.is_driver(item, unknown)]
            if len(drivers) != 1:
                continue
            loads = frozenset(item for item in net if item != drivers[0])
            self.sinks[drivers[0]] = loads
            for item in loads:
                self.driver[item] = drivers[0]
        if unknown:
            sys.exit("fanin_changes: no LEF for %d masters in %s, such as %s" % (len(unknown), path, min(unknown)))

    def is_driver(self, item, unknown):
        instance, pin = item
        if instance == "PIN":
            return pin in self.inputs
        master = self.components.get(instance)
        if master not in self.pins:
            unknown.add(master)
            return False
        return self.pins[master].get(pin) == "OUTPUT"

    def outputs(self, instance):
        master = self.components[instance]
        return [(instance, pin) for pin, direction in self.pins[master].items() if direction == "OUTPUT"]


def end_name(item):
    instance, pin = item
    return pin if instance == "PIN" else instance + "/" + pin


def changed_ends(stage, final):
    """Data ends reached from any change, and registers whose clock changed"""
    seeds = set()
    ends, clocks = set(), set()
    counts = {"new or remastered": 0, "new driver": 0, "new load": 0}

    def reach(item):
        instance, pin = item
        if instance == "PIN":
            ends.add(end_name(item))
        elif final.components[instance] in final.sequential:
            if pin in CLOCK_PINS:
                clocks.add(instance)
            else:
                ends.add(end_name(item))
        else:
            seeds.add(instance)

    for instance, master in final.components.items():
        if stage.components.get(instance) != master and final.outputs(instance):
            counts["new or remastered"] += 1
            seeds.add(instance)
            if master in final.sequential:
                ends.update(end_name((instance, pin)) for pin, direction in final.pins[master].items()
                            if direction == "INPUT" and pin not in CLOCK_PINS)
    for item, driver in final.driver.items():
        if stage.driver.get(item) != driver:
            counts["new driver"] += 1
            reach(item)
    for driver, loads in final.sinks.items():
        if stage.sinks.get(driver) != loads and driver[0] != "PIN":
            counts["new load"] += 1
            seeds.add(driver[0])

    queue = deque(seeds)
    while queue:
        instance = queue.popleft()
        for output in final.outputs(instance):
            for item in final.sinks.get(output, ()):
                before = len(seeds)
                reach(item)
                if len(seeds) > before:
                    queue.append(item[0])
    return ends, clocks, counts, len(seeds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", required=True, help="DEF of the stage")
    parser.add_argument("--final", required=True, help="DEF of the final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, sequential = read_lef(args.lef)
    stage = Netlist(args.stage, pins, sequential)
    final = Netlist(args.final, pins, sequential)
    ends, clocks, counts, cells = changed_ends(stage, final)
    with open(args.out, "w") as table:
        for name in sorted(ends):
            table.write("data\t%s\n" % name)
        for name in sorted(clocks):
            table.write("clock\t%s\n" % name)

    for label, count in counts.items():
        print("%s\t%d" % (label, count))
    print("cells with changed output\t%d" % cells)
    print("ends with changed fan-in\t%d" % len(ends))
    print("registers with changed clock\t%d" % len(clocks))


if __name__ == "__main__":
    main()
