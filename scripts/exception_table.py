#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# exception_table.py
# Timing exceptions and their endpoints from sign-off
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PATH_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups"}


def reason_above(lines, number):
    """First sentence of the comment block right above an SDC line."""
    comment = []
    index = number - 2
    while index >= 0 and not lines[index].strip().startswith("#"):
        if lines[index].strip():
            index -= 1
            continue
        index -= 1
    while index >= 0 and lines[index].strip().startswith("#"):
        text = lines[index].strip().lstrip("#").strip()
        if text.startswith("====="):
            break
        comment.insert(0, text)
        index -= 1
    text = " ".join(comment)
    if not text:
        sys.exit(f"exception_table: no reason above line {number}")
    return re.split(r"(?<=\.)\s", text)[0]


def section_above(lines, number):
    for index in range(number - 2, -1, -1):
        match = re.match(r"#\s*=====\s*(.+?)\s*=====", lines[index].strip())
        if match:
            return match.group(1)
    return ""


def read_audit(path):
    covers = {}
    cases = defaultdict(int)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "covers":
            if len(fields) != 4:
                sys.exit(f"exception_table: unparsed line in {path}: {line.strip()}")
            command, site, count = fields[1], fields[2], int(fields[3])
            covers[site] = (command, count)
        elif fields[0] == "sdc" and fields[1] == "set_case_analysis":
            target = re.sub(r"\[\d+\]", "[*]", fields[3])
            target = re.sub(r"g_switched\[\d\]\.g_(\w+)_clamp\[\*\]", r"g_switched[*].g_\1_clamp[*]", target)
            target = re.sub(r"u_lane\d_clock_gate", "u_lane*_clock_gate", target)
            cases[(fields[2], target)] += 1
    return covers, cases


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulate the SDC exceptions and the endpoints that sign-off found under each.")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    per_mode = {}
    for mode in arguments.modes:
        path = Path(arguments.timing) / mode / arguments.corner / "audit.tsv"
        if not path.exists():
            sys.exit(f"exception_table: {path} is missing")
        per_mode[mode] = read_audit(path)

    sites = sorted({site for covers, _ in per_mode.values() for site in covers},
                   key=lambda site: (site.rsplit(":", 1)[0], int(site.rsplit(":", 1)[1])))
    if not sites:
        sys.exit("exception_table: no exception covers any endpoint in the audit")
    rows = []
    totals = defaultdict(int)
    for site in sites:
        file_name, number = site.rsplit(":", 1)
        sdc = Path("constraints") / Path(file_name).name
        lines = sdc.read_text().splitlines()
        number = int(number)
        command = lines[number - 1].split()[0]
        if command not in PATH_COMMANDS:
            sys.exit(f"exception_table: {sdc}:{number} is not a path exception")
        counts = []
        for mode in arguments.modes:
            covers = per_mode[mode][0]
            count = covers[site][1] if site in covers else 0
            totals[mode] += count
            counts.append(f"{count:,}")
        check = "hold only" if "-hold" in lines[number - 1] else ("setup only" if "-setup" in lines[number - 1] else "")
        rows.append([f"{sdc.name}:{number}", f"``{command}``" + (f" ({check})" if check else ""),
                     section_above(lines, number), *counts])
    rows.append(["Total", "", "", *(f"{totals[mode]:,}" for mode in arguments.modes)])

    reasons = []
    for site in sites:
        file_name, number = site.rsplit(":", 1)
        sdc = Path("constraints") / Path(file_name).name
        reasons.append([f"{sdc.name}:{number}", reason_above(sdc.read_text().splitlines(), int(number))])

    case_rows = []
    for mode in arguments.modes:
        for (value, target), count in sorted(per_mode[mode][1].items(), key=lambda item: item[0][1]):
            case_rows.append([mode, target.replace("ports:", "port ").replace("pins:", "pins "), value, f"{count:,}"])

    out = [
        "..",
        "   " + "-" * 75,
        "   " + Path(arguments.out).name,
        "   Timing exceptions and their endpoints at sign-off",
        "   " + "-" * 75,
        "",
        f"   Generated by scripts/exception_table.py (make exception-table) from the sign-off",
        f"   run {arguments.run}, commit {arguments.commit}, at the {arguments.corner} corner. Do not edit.",
        "",
        ".. exceptions start",
        "",
        *table(["SDC line", "Exception", "Group", *(f"{mode} ends" for mode in arguments.modes)], rows),
        "",
        ".. exceptions end",
        "",
        ".. reasons start",
        "",
        *table(["SDC line", "Reason (first sentence of its comment)"], reasons),
        "",
        ".. reasons end",
        "",
        ".. cases start",
        "",
        *table(["Mode", "Held", "Value", "Pins"], case_rows),
        "",
        ".. cases end",
        "",
    ]
    Path(arguments.out).write_text("\n".join(out))


if __name__ == "__main__":
    main()
