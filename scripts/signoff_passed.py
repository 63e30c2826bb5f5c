#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_passed.py
# Exit status from one check of a sign-off report
# ---------------------------------------------------------------------------

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_passed.py REPORT.json CHECK")
        return 2
    report, check = Path(sys.argv[1]), sys.argv[2]
    if not report.exists():
        return 1
    status = json.loads(report.read_text()).get("checks", {}).get(check, {}).get("status")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
