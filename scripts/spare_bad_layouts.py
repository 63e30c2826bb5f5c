#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_bad_layouts.py
# Layouts with one spare cluster lost or misplaced
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

# ===========================================================================
# Choice of clusters
# ===========================================================================


def most_crowded(clusters, masters, region=None):
    """The cluster nearest another of its region, whose loss the reach feels least."""
    best = None
    for cluster in clusters.values():
        if region and cluster.region != region:
            continue
        centre = cluster.centre(masters)
        others = [other.centre(masters) for other in clusters.values()
                  if other is not cluster and other.region == cluster.region]
        if not others:
            continue
        gap = min(floorplan.distance(centre, other) for other in others)
        if best is None or gap < best[0]:
            best = (gap, cluster.name, cluster)
    return best[2] if best else None


def keepout_move(level, design, masters, sites, clusters, settings):
    """A cluster and the shift in um that puts it 1 um deep into a keep-out."""
    core = floorplan.core_box(design, sites, masters)
    if level == "cpr_top":
        band = float(settings["SPARE_WEST_KEEPOUT"])
        west = [cluster for cluster in clusters.values() if cluster.region == "west"]
        cluster = min(west, key=lambda cluster: (cluster.box(masters)[0], cluster.name))
        box = cluster.box(masters)
        return cluster, core[0] + band - 1.0 - box[0], "the west band"

    # Beside the nearer edge of the nearest SRAM
    halo = float(settings["SPARE_MACRO_HALO"])
    srams = [(name, floorplan.outline(component, masters[component.master]))
             for name, component in design.components.items()
             if component.master in masters and masters[component.master].is_block]
    best = None
    for cluster in clusters.values():
        box = cluster.box(masters)
        for name, sram in srams:
            if box[2] <= sram[0]:
                shift = sram[0] - halo + 1.0 - box[2]
            else:
                shift = sram[2] + halo - 1.0 - box[0]
            if best is None or abs(shift) < abs(best[1]):
                best = (cluster, shift, f"the halo of {name}")
    return best


# ===========================================================================
# DEF editing
# ===========================================================================


def statements_of(lines):
    """Header, statements and END line of each section, with the lines between."""
    sections = ("COMPONENTS", "NETS", "SPECIALNETS")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0] not in sections:
            yield None, lines[index], []
            index += 1
            continue
        name, header = words[0], lines[index]
        index += 1
        body, current = [], []
        while not lines[index].split()[:2] == ["END", name]:
            current.append(lines[index])
            if lines[index].rstrip().endswith(";"):
                body.append(current)
                current = []
            index += 1
        if current:
            body.append(current)
        yield name, header, body
        yield None, lines[index], []
        index += 1


def write_layout(source, target, dropped, shift_dbu=0):
    """A copy of the DEF without the instances and nets in dropped, or with them moved by shift_dbu."""
    instances, nets = dropped
    token = re.compile(r"\( (?:" + "|".join(re.escape(name) for name in sorted(instances)) + r") \S+ \) ?")
    lines = Path(source).read_text().splitlines(keepends=True)
    out = []
    for section, header, body in statements_of(lines):
        if section is None:
            out.append(header)
            continue
        kept = []
        for statement in body:
            words = statement[0].split()
            name = words[1] if len(words) > 1 and words[0] == "-" else None
            if shift_dbu:
                if section == "COMPONENTS" and name in instances:
                    statement = [re.sub(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                                        lambda found: f"{found.group(1)}{int(found.group(2)) + shift_dbu}{found.group(3)}",
                                        line) for line in statement]
                kept.append(statement)
                continue
            if section == "COMPONENTS" and name in instances:
                continue
            if section == "NETS" and name in nets:
                continue
            if section in ("NETS", "SPECIALNETS"):
                edited = []
                for line in statement:
                    changed = token.sub("", line) if "spare_" in line else line
                    if changed.strip() or not line.strip():
                        edited.append(changed)
                statement = edited
            kept.append(statement)
        out.append(re.sub(r"\d+", str(len(kept)), header, count=1))
        out.extend(line for statement in kept for line in statement)
    Path(target).write_text("".join(out))


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="Write layouts that the spare checks must fail.")
    parser.add_argument("--level", required=True, choices=sorted(floorplan.LEVELS))
    parser.add_argument("--def", dest="layout", required=True, help="good routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings of the level")
    parser.add_argument("--missing", required=True, help="DEF to write with one cluster removed")
    parser.add_argument("--moved", required=True, help="DEF to write with one cluster in a keep-out")
    arguments = parser.parse_args()

    masters, sites = floorplan.read_lefs(arguments.lef)
    design = floorplan.read_def(arguments.layout)
    settings = floorplan.read_settings(arguments.settings)
    clusters, _ = floorplan.find_clusters(design)
    if not clusters:
        print(f"{arguments.layout} holds no spare cluster", file=sys.stderr)
        return 1
    needed = ["SPARE_MACRO_HALO"] + (["SPARE_WEST_KEEPOUT"] if arguments.level == "cpr_top" else [])
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"{arguments.settings} sets no {', '.join(missing)}", file=sys.stderr)
        return 1

    # One cluster removed, taken far from the ring at the top
    region = "east" if arguments.level == "cpr_top" else None
    lost = most_crowded(clusters, masters, region)
    instances = {component.name for component in lost.cells.values()}
    tie_nets = {f"spare_{lost.name}_low_{index}" for kind, index in lost.cells if kind == "tie"}
    write_layout(arguments.layout, arguments.missing, (instances, tie_nets))
    print(f"missing {lost.name} {len(instances)} cells and {len(tie_nets)} tie nets removed")

    # One cluster moved into a keep-out along its row
    moved, shift, keepout = keepout_move(arguments.level, design, masters, sites, clusters, settings)
    step = min((step_x for _, _, _, _, _, step_x, _ in design.rows if step_x > 0), default=0.054)
    shift_dbu = round(round(shift / step) * step * design.units)
    instances = {component.name for component in moved.cells.values()}
    write_layout(arguments.layout, arguments.moved, (instances, set()), shift_dbu)
    print(f"moved {moved.name} {shift_dbu / design.units:+.3f} um into {keepout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
