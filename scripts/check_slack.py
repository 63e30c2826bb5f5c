#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slack.py
# Flow slack held against the pending list
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def read_summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack of a flow stage that the pending list does not name.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--reports", required=True, help="folder of the stage's summary files")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    passed = failed = 0
    for mode in arguments.modes:
        summary = Path(arguments.reports) / f"{arguments.stage}_{mode}.summary.tsv"
        if not summary.exists():
            print(f"FAIL    {arguments.level} {mode}: {summary} is missing")
            failed += 1
            continue
        values = read_summary(summary)
        for side, figure in (("setup", "wns_ps"), ("hold", "hold_ps")):
            slack = float(values.get(figure, "nan"))
            # A row names sign-off's check, such as cpr_top:slack, or the
            # flow's own figure, such as flow/cpr_top/setup, or a part of either
            keys = (f"{arguments.level}:slack:{side}/{mode}/slow", f"flow/{arguments.level}/{side}/{mode}")
            listed = [row for row in pending
                      if any(fnmatch.fnmatchcase(key, row) or key.startswith(row + ":") or key.startswith(row + "/")
                             for key in keys)]
            if slack >= 0:
                verdict = "PASS"
                passed += 1
            elif listed:
                verdict = "PENDING"
                passed += 1
            else:
                verdict = "FAIL"
                failed += 1
            note = f" (listed as {listed[0]})" if listed and slack < 0 else ""
            print(f"{verdict:<8}{arguments.level} {mode} {side} slack {slack:.1f} ps after {arguments.stage}{note}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
