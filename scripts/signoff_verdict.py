#!/usr/bin/env python3
"""Verdict of a sign-off report: PASS, or OPEN with every open item a 'tool:' row of the pending list."""

import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_verdict.py REPORT.json ...")
    failed = 0
    for path in sys.argv[1:]:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            print(f"signoff_verdict: cannot read {path}: {error}")
            failed = 1
            continue
        verdict = report.get("verdict")
        if verdict == "PASS":
            print(f"signoff_verdict: {path}: PASS")
            continue
        if verdict != "OPEN":
            print(f"signoff_verdict: {path}: {verdict}")
            failed = 1
            continue
        listed = []
        others = []
        for name, check in report.get("checks", {}).items():
            for item in check.get("items", []):
                if item.get("status") in ("pass", "n/a", None):
                    continue
                text = item.get("text", "")
                (listed if "[open: tool:" in text else others).append(f"{name}:{item.get('name')}")
        if others or not listed:
            print(f"signoff_verdict: {path}: OPEN with items that are no 'tool:' row: {' '.join(others) or 'none found'}")
            failed = 1
        else:
            print(f"signoff_verdict: {path}: OPEN, only on 'tool:' rows of the pending list: {' '.join(listed)}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
