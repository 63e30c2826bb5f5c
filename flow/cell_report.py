#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_report.py
# Cell counts, area and Vt shares of a netlist
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
VT_SUFFIX = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def count_masters(netlist, top):
    counts = collections.Counter()
    in_top = False
    statement = ""
    with open(netlist) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                in_top = words[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if words[0] == "endmodule":
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
            statement = ""
    return counts


def vt_of(master):
    for suffix, vt in VT_SUFFIX:
        if master.endswith(suffix):
            return vt
    return None


def summarize(counts, sizes, blocks):
    cells = sum(n for master, n in counts.items() if master not in blocks and vt_of(master))
    macros = {master: n for master, n in counts.items() if not vt_of(master) and master not in blocks}
    by_vt = collections.Counter()
    area = 0.0
    flops = 0
    for master, n in counts.items():
        vt = vt_of(master)
        if vt:
            by_vt[vt] += n
            area += n * sizes.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                flops += n
    return cells, area, flops, by_vt, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block instantiated in the top")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    blocks = dict(item.split("=", 1) for item in args.block)
    counts = count_masters(args.netlist, args.top)
    cells, area, flops, by_vt, macros = summarize(counts, sizes, blocks)

    rows = [("Standard cells", f"{cells:,}"),
            ("Flip-flops", f"{flops:,}"),
            ("Cell area (um2)", f"{area:,.0f}")]
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / cells if cells else 0.0
        rows.append((f"{vt} cells", f"{by_vt[vt]:,} ({share:.1f}%)"))
    for master, n in sorted(macros.items()):
        rows.append((f"Macro {master}", f"{n}"))

    whole = cells
    for name, netlist in blocks.items():
        copies = counts.get(name, 0)
        block_cells = summarize(count_masters(netlist, name), sizes, {})[0]
        rows.append((f"Block {name}", f"{copies} x {block_cells:,}"))
        whole += copies * block_cells
    if blocks:
        rows.append(("Whole design", f"{whole:,}"))

    width = max(len(label) for label, _ in rows)
    rule = "=" * width + " " + "=" * 24
    print(f"Cells of {args.top}\n")
    print(rule)
    for label, value in rows:
        print(f"{label:<{width}} {value}")
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
