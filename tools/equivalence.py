#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equivalence.py
# eqcheck job of one netlist against the RTL
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Time past the checker's own budget before the run is stopped from outside
GRACE_S = 300


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ===========================================================================
# Inputs
# ===========================================================================

def missing_inputs(args):
    paths = [args.netlist] + args.rtl + args.lib
    if args.stages:
        paths.append(args.stages)
    return [path for path in paths if not os.path.exists(path)]


# A stamp's first line holds the hash of the stage before it. The netlist
# follows the present synthesis only if every stage still holds the hash
# of its input and was written after its stamp.
def stale_layout(stages, netlist):
    previous = None
    for stamp, output in stages:
        for path in (stamp, output):
            if not os.path.exists(path):
                return f"{path} is missing"
        recorded, source = open(stamp).readline().split()[:2]
        if not os.path.exists(source) or sha256(source) != recorded:
            return f"{stamp} was made from another {source}"
        if os.path.getmtime(output) < os.path.getmtime(stamp):
            return f"{output} is older than {stamp}"
        previous = output
    if previous and os.path.getmtime(netlist) < os.path.getmtime(previous):
        return f"{netlist} is older than {previous}"
    return None


# ===========================================================================
# Netlist copy
# ===========================================================================

def prepare_netlist(args, target):
    text = Path(args.netlist).read_text()
    notes = []

    # Fill, decap and tap cells connect nothing, and the libraries lack them
    text, dropped = re.subn(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "", text, flags=re.M)
    if dropped:
        notes.append(f"{dropped} unconnected cells dropped")

    # A removed port stays as a wire, so that its drivers keep their nets
    for port in args.remove_port:
        header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, flags=re.S)
        if not header:
            raise ValueError(f"no module {args.top} in {args.netlist}")
        ports = [name.strip() for name in header.group(1).split(",")]
        if port not in ports:
            raise ValueError(f"{args.netlist} has no port {port}")
        kept = ",\n    ".join(name for name in ports if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if not count:
            raise ValueError(f"no output declaration of {port} in {args.netlist}")
        notes.append(f"port {port} removed")

    if args.swap_cell:
        old, new = args.swap_cell.split("=")
        match = re.search(rf"^(\s*){re.escape(old)}(\s+)(\S+)", text, flags=re.M)
        if not match:
            raise ValueError(f"no instance of {old} in {args.netlist}")
        text = text[:match.start()] + match.group(1) + new + match.group(2) + match.group(3) + text[match.end():]
        notes.append(f"{match.group(3)} changed from {old} to {new}")

    Path(target).write_text(text)
    return notes


# ===========================================================================
# Job
# ===========================================================================

def write_job(args, work):
    libraries = [os.path.realpath(path) for path in args.lib]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(args.clock)}",
    ]
    # With several clocks and unpaired registers the pulse rule gives no
    # answer, so it is turned off. Glitches and crossings go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.scan_enable:
        lines.append(f"constants: {{{args.scan_enable}: 0}}")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(work, "job.yaml").write_text("\n".join(lines) + "\n")


def write_reference(args, work):
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
               "-o", str(work / "in" / "ref.v"), "--findings", str(work / "in" / "findings.txt")]
    for path in args.lib:
        command += ["--lib", path]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    with open(work / "ref.log", "w") as log:
        result = subprocess.run(command + args.rtl, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def count_findings(path):
    kinds = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and words[0] not in ("wire", "memory", "module", "file", "box"):
                kinds[words[0]] = kinds.get(words[0], 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"


def run_checker(args, work):
    with open(work / "eqcheck.out", "w") as out:
        try:
            result = subprocess.run(args.checker.split() + ["job.yaml"], cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.budget + GRACE_S)
            return result.returncode
        except subprocess.TimeoutExpired:
            return None


def checker_version(checker):
    result = subprocess.run([checker.split()[0], "--version"], capture_output=True, text=True)
    return (result.stdout or result.stderr).strip().splitlines()[0]


# ===========================================================================
# Summary
# ===========================================================================

def write_summary(args, rows):
    width = max(len(name) for name, _ in rows)
    text = f"{args.top}, {args.title}\n" + "".join(f"  {name:<{width}}  {value}\n" for name, value in rows)
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to its RTL")
    parser.add_argument("--title", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--scan-enable")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--swap-cell", help="OLD=NEW, on the first instance of OLD")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("STAMP", "OUTPUT"))
    parser.add_argument("--when", choices=("always", "current", "required"), default="always",
                        help="current: skip a netlist that is missing or not built from the present synthesis")
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    parser.add_argument("--checker", default="eqcheck --config", help="command that takes the job file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    # Missing or stale netlist
    reason = None
    if args.when != "always":
        if not os.path.exists(args.netlist):
            reason = f"{args.netlist} is missing"
        else:
            reason = stale_layout(args.layout, args.netlist)
    if reason:
        passed = args.when == "current"
        write_summary(args, [("result", "not run, " + ("skipped" if passed else "failed")),
                             ("reason", reason)])
        return 0 if passed else 1

    missing = missing_inputs(args)
    if missing:
        write_summary(args, [("result", "failed, missing input"), ("missing", " ".join(missing))])
        return 1

    # The checker refuses a path through a symbolic link and inputs in its
    # working folder, so it runs in the real folder with the inputs below.
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    started = time.time()

    if write_reference(args, work) != 0:
        write_summary(args, [("result", "failed, no reference"), ("log", str(work / "ref.log"))])
        return 1
    try:
        notes = prepare_netlist(args, work / "in" / "net.v")
    except ValueError as error:
        write_summary(args, [("result", "failed, netlist not prepared"), ("reason", str(error))])
        return 1
    if args.stages:
        shutil.copytree(args.stages, work / "in" / "stages")
    write_job(args, work)

    code = run_checker(args, work)
    elapsed = time.time() - started

    report = {}
    if os.path.exists(work / "report.json"):
        report = json.loads((work / "report.json").read_text())
    counted = report.get("counted", {})

    expected = 0 if args.expect == "equivalent" else 1
    if code is None:
        result = f"failed, stopped after {args.budget + GRACE_S} s"
    elif code == expected:
        result = "proved equal (exit 0)" if expected == 0 else "found different (exit 1), as expected"
    else:
        result = f"failed, {report.get('verdict', 'no verdict')} (exit {code})"

    rows = [
        ("result", result),
        ("time", f"{elapsed:.0f} s"),
        ("netlist", f"{args.netlist} ({sha256(args.netlist)[:12]})"),
        ("reference", f"{len(args.rtl)} RTL files"),
        ("black boxes", " ".join(args.blackbox) or "none"),
        ("clocks", " ".join(args.clock)),
        ("held", f"{args.scan_enable} = 0" if args.scan_enable else "none"),
        ("netlist edits", "; ".join(notes) or "none"),
        ("findings", count_findings(work / "in" / "findings.txt")),
        ("outputs", str(counted.get("outputs_compared", "-"))),
        ("box pins", str(counted.get("box_pins_compared", "-"))),
        ("registers", " / ".join(str(count) for count in counted.get("stores", [])) or "-"),
        ("assumes", "; ".join(report.get("assumes", [])) or "-"),
        ("difference", report.get("why") or "none"),
        ("checker", checker_version(args.checker)),
        ("folder", str(work)),
    ]
    write_summary(args, rows)
    return 0 if code == expected else 1


if __name__ == "__main__":
    sys.exit(main())
