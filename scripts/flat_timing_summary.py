#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing_summary.py
# Flat timing table, held against the pending list
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slack import read_pending, read_summary

COLUMNS = [
    "mode", "corner",
    "setup_wns_ps", "setup_tns_ps", "setup_failing_ends",
    "hold_wns_ps", "hold_tns_ps", "hold_failing_ends",
    "lane_setup_wns_ps", "lane_hold_wns_ps",
    "setup_start", "setup_end", "hold_start", "hold_end",
    "setup_wns_joint_ps", "setup_failing_ends_joint", "hold_wns_joint_ps", "lane_setup_wns_joint_ps",
    "spef", "seconds",
]

# Figures of the reading where inputs that switch together have a delay of
# their own, which sign-off's static timing does not give. They are shown
# and tabled, and not judged.
JOINT = ["setup_wns_joint_ps", "setup_failing_ends_joint", "hold_wns_joint_ps", "lane_setup_wns_joint_ps"]

# Figures of the flow's own report against the flat ones, the worse corner
# of each side
COMPARED = [
    ("setup_wns_ps", "wns_ps", min),
    ("setup_tns_ps", "tns_ps", min),
    ("setup_failing_ends", "failing_ends", max),
    ("hold_wns_ps", "hold_ps", min),
]


def listed(pending, level, item):
    """Rows that cover a slack item, as NAME:CHECK covers every item of CHECK."""
    keys = [f"{level}:slack:{item}", f"flat_timing:{item}"]
    return [row for row in pending
            if any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key, row + ":*") for key in keys)]


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def write_table(path, columns, rows):
    lines = ["\t".join(columns)]
    lines += ["\t".join(str(row.get(column, "-")) for column in columns) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing runs and fail on negative slack that the pending list does not name.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--runs", required=True, help="folder of the runs' MODE_CORNER.tsv files")
    parser.add_argument("--flow-reports", help="folder of the level's own stage summaries")
    parser.add_argument("--netlist", help="the level's netlist, which a compared summary must not predate")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--summary", help="table to write; default summary.tsv in the runs' folder")
    arguments = parser.parse_args()

    runs = Path(arguments.runs)
    pending = read_pending(arguments.pending)
    rows = []
    passed = failed = 0

    # Runs and their slack
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = runs / f"{mode}_{corner}.tsv"
            if not path.exists():
                print(f"FAIL    {arguments.level} {mode} {corner}: {path} is missing")
                failed += 1
                continue
            values = read_summary(path)
            rows.append(values)
            for side in ("setup", "hold"):
                slack = number(values.get(f"{side}_wns_ps"))
                item = f"{side}/{mode}/{corner}"
                covered = listed(pending, arguments.level, item)
                if slack is None:
                    verdict = "FAIL"
                elif slack >= 0:
                    verdict = "PASS"
                elif covered:
                    verdict = "PENDING"
                else:
                    verdict = "FAIL"
                if verdict == "FAIL":
                    failed += 1
                else:
                    passed += 1
                shown = "unread" if slack is None else f"{slack:.1f} ps"
                note = f" (listed as {covered[0]})" if verdict == "PENDING" else ""
                print(f"{verdict:<8}{arguments.level} {mode} {corner} {side} slack {shown}, "
                      f"{values.get(f'{side}_failing_ends', '-')} failing ends{note}")
            joint = [values.get(key, "-") for key in JOINT]
            if all(value == "-" for value in joint):
                print(f"note: {arguments.level} {mode} {corner} has no reading with joint inputs")
            else:
                print(f"note: {arguments.level} {mode} {corner} with joint inputs (not judged): setup {joint[0]} ps "
                      f"at {joint[1]} ends, hold {joint[2]} ps, lanes' setup {joint[3]} ps")

    summary = Path(arguments.summary) if arguments.summary else runs / "summary.tsv"
    summary.parent.mkdir(parents=True, exist_ok=True)
    write_table(summary, COLUMNS, rows)

    # Flow's own report of the stage, with the lanes as timing views
    if arguments.flow_reports:
        compared = []
        for mode in arguments.modes:
            flow = Path(arguments.flow_reports) / f"{arguments.stage}_{mode}.summary.tsv"
            flat = [row for row in rows if row.get("mode") == mode]
            if not flow.exists() or not flat:
                continue
            if arguments.netlist and flow.stat().st_mtime < Path(arguments.netlist).stat().st_mtime:
                print(f"note: {flow} predates {arguments.netlist} and is not compared")
                continue
            flow_values = read_summary(flow)
            for figure, flow_figure, worse in COMPARED:
                flat_values = [number(row.get(figure)) for row in flat]
                flat_value = worse(value for value in flat_values if value is not None) \
                    if any(value is not None for value in flat_values) else None
                flow_value = number(flow_values.get(flow_figure))
                difference = "-" if None in (flat_value, flow_value) else f"{flat_value - flow_value:.1f}"
                compared.append({"mode": mode, "figure": figure,
                                 "flow": "-" if flow_value is None else f"{flow_value:g}",
                                 "flat": "-" if flat_value is None else f"{flat_value:g}",
                                 "difference": difference})
        write_table(summary.with_name("comparison.tsv"), ["mode", "figure", "flow", "flat", "difference"], compared)

    spefs = {row.get("spef") for row in rows}
    if len(spefs) == 1 and len({row.get("corner") for row in rows}) > 1:
        print(f"note: every corner read the same parasitics ({spefs.pop()}), one extraction a level")
    print(f"{passed} passed, {failed} failed; table in {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
