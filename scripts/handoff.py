#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff.py
# Hand-off folder and its manifest
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Reasons for marking a view as an estimate
SRAM_TIMING = ("delay-line SRAM timed from the generated fakeram7_64x320 view "
               "(derived from the kit's typical-only model)")
SRAM_FOOTPRINT = "placed around the generated fakeram7_64x320 footprint"
SRAM_LAYOUT = "SRAMs are empty cells (fakeram7_64x320 and fakeram_256x64 have no layout)"


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unversioned"


def views(build, block, top, modes):
    """Rows of (file, view, level, mode, corner, estimate, source)."""
    rows = [
        (f"{block}.lef", "abstract with signal and supply pins and obstructions", block, "", "",
         SRAM_FOOTPRINT, build / block / f"{block}.lef"),
        (f"{block}.gds", "layout", block, "", "", SRAM_LAYOUT, build / block / "final.gds"),
        (f"{block}.def", "routed database", block, "", "", SRAM_FOOTPRINT, build / block / "final.def"),
        (f"{top}.def", "routed database", top, "", "", SRAM_FOOTPRINT, build / top / "final.def"),
        (f"{top}.odb", "routed database of the layout tool", top, "", "", SRAM_FOOTPRINT,
         build / top / "final.odb"),
        (f"{top}.gds", f"layout merged with the four {block} layouts", top, "", "", SRAM_LAYOUT,
         build / top / "final.gds"),
        (f"{top}.upf", "power intent", top, "", "", "", Path("upf") / f"{top}.upf"),
        (f"{top}.bumps.tsv", "bump sites (rail and pad centre on M9)", top, "", "", "", build / top / "feeds.tsv"),
    ]
    for corner in CORNERS:
        rows.append((f"{block}.{corner}.lib", "Liberty timing model", block, "func", corner, SRAM_TIMING,
                     build / block / f"{block}.{corner}.lib"))
    for level in (block, top):
        rows.append((f"{level}.v", "routed netlist", level, "", "", "", build / level / "final.v"))
        rows.append((f"{level}.power.v", "routed netlist with supply pins", level, "", "", "",
                     build / level / "final_power.v"))
        for corner in CORNERS:
            rows.append((f"{level}.{corner}.spef", "parasitics from the kit's RC rules (one process corner)", level, "", corner,
                         "", build / level / "handoff" / f"{level}.{corner}.spef"))
        for mode in modes[level]:
            for corner in CORNERS:
                rows.append((f"{level}.{mode}.{corner}.sdc", "constraints with resolved port budgets", level, mode,
                             corner, "", build / level / "handoff" / f"{level}.{mode}.{corner}.sdc"))
    return rows


def abstract_faults(path, macro):
    """What the block's LEF lacks of supply pins and obstructions"""
    text = Path(path).read_text()
    faults = []
    for use in ("POWER", "GROUND"):
        if not re.search(r"^\s+PIN \S+\n(?:(?!^\s+END ).*\n)*?\s+USE %s ;" % use, text, re.M):
            faults.append(f"no {use.lower()} pin")
    if not re.search(r"^\s+OBS\b", text, re.M):
        faults.append("no obstruction")
    if not re.search(r"^MACRO %s\b" % re.escape(macro), text, re.M):
        faults.append(f"no macro {macro}")
    return faults


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def copy_sdc(source, target, level, mode, corner, run, commit):
    banner = [
        "# " + "-" * 75,
        f"# {target.name}",
        f"# {level} budgets, {mode} mode, {corner} corner, run {run}",
        "# " + "-" * 75,
        f"# Resolved on the routed {level} of commit {commit} from constraints/{level}.{mode}.sdc.",
        "# The budgets count from the clock arrival at the reference pin.",
        "",
    ]
    target.write_text("\n".join(banner) + "\n" + source.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--block", default="cpr_lane")
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--block-modes", nargs="+", required=True)
    parser.add_argument("--top-modes", nargs="+", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    modes = {args.block: args.block_modes, args.top: args.top_modes}
    rows = views(build, args.block, args.top, modes)

    missing = [str(row[-1]) for row in rows if not row[-1].is_file() or row[-1].stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"FAIL: hand-off view {path} is missing or empty")
        return 1

    faults = abstract_faults(build / args.block / f"{args.block}.lef", args.block)
    if faults:
        print(f"FAIL: {args.block}.lef has " + ", ".join(faults))
        return 1

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    with open(out / "manifest.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["file", "view", "level", "mode", "corner", "estimate", "source", "run", "commit",
                         "sha256"])
        for name, view, level, mode, corner, estimate, source in rows:
            target = out / name
            if name.endswith(".sdc"):
                copy_sdc(source, target, level, mode, corner, args.run, described)
            else:
                shutil.copyfile(source, target)
            writer.writerow([name, view, level, mode or "all", corner or "all", estimate or "no", str(source),
                             args.run, commit + ("-dirty" if described.endswith("-dirty") else ""),
                             digest(target)])

    estimates = sum(1 for row in rows if row[5])
    print(f"handoff: {len(rows)} views in {out}, {estimates} marked as estimates, run {args.run}, "
          f"commit {described}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
