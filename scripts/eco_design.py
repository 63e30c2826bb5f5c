#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py
# Design description of an ECO's patched source copy
# ---------------------------------------------------------------------------

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def in_copy(path):
    copied = os.path.join(args.copy, path)
    if not os.path.exists(copied):
        raise SystemExit(f"eco_design: {copied} is missing from the patched copy")
    return copied


# RTL, bench and vectors come from the copy. The bench opens its vectors
# from the project's root, so each run is told where the copy keeps them.
design["files"] = [in_copy(path) for path in design["files"]]
design["inc"] = [in_copy(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [in_copy(path) for path in bench["files"]]
bench["inc"] = [in_copy(path) for path in bench["inc"]]
bench["data"] = [in_copy(path) for path in bench["data"]]
cases = in_copy("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}/" for entry in bench["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
