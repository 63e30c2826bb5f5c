#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_port_slack.py
# Same port slack from a mode's SDC and its resolved copy
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

# Slack printed to 1 fs, so equal budgets agree to the last digit
TOLERANCE_PS = 0.0015


def read_table(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL: {path} holds no port")
    return {(row["port"], row["direction"]): row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="port slack with the mode's SDC")
    parser.add_argument("--resolved", required=True, help="port slack with the resolved SDC")
    parser.add_argument("--sdc", required=True, help="the resolved SDC")
    args = parser.parse_args()

    # The resolved SDC must not lean on a procedure or a file of another installation
    text = Path(args.sdc).read_text()
    leaning = [line for line in text.splitlines()
               if re.match(r"\s*(source|at_mean_arrival|mean_clock_arrival)\b", line)
               or "at_mean_arrival" in line]
    if leaning:
        sys.exit(f"FAIL: {args.sdc} still needs: {leaning[0].strip()}")

    source = read_table(args.source)
    resolved = read_table(args.resolved)
    faults = []
    for key in sorted(set(source) | set(resolved)):
        if key not in source or key not in resolved:
            faults.append(f"{key[0]} ({key[1]}) is in one table only")
            continue
        for column in ("setup_ps", "hold_ps"):
            before, after = source[key][column], resolved[key][column]
            if before == "none" or after == "none":
                if before != after:
                    faults.append(f"{key[0]} {column}: {before} against {after}")
                continue
            if abs(float(before) - float(after)) > TOLERANCE_PS:
                faults.append(f"{key[0]} {column}: {before} ps against {after} ps")

    timed = sum(1 for row in source.values() if row["setup_ps"] != "none")
    if timed == 0:
        faults.append("no port has a timed path")

    name = Path(args.sdc).name
    if faults:
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        return 1
    print(f"{name}: {timed} port groups timed, setup and hold slack as with the mode's SDC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
