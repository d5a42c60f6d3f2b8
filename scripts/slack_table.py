#!/usr/bin/env python3
# ============================================================================
# slack_table.py -- slack of two sign-off runs, by mode and corner
# ============================================================================

import argparse
import json
import re
import sys


def slacks(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            found[(match.group(2), match.group(3), match.group(1))] = value * 1000.0
    if not found:
        sys.exit(f"error: no slack figures in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Slack of two sign-off runs, by mode and corner")
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    args = parser.parse_args()

    before = slacks(args.before)
    after = slacks(args.after)
    if set(before) != set(after):
        sys.exit("error: the runs give slack for different modes or corners")

    rows = [("Mode", "Corner", "Check", "Before (ps)", "After (ps)", "Change (ps)")]
    corners = {"SS": 0, "TT": 1, "FF": 2}
    for mode, corner, check in sorted(before, key=lambda key: (key[0], corners[key[1]], key[2] != "setup")):
        old = before[(mode, corner, check)]
        new = after[(mode, corner, check)]
        rows.append((mode, corner, check, f"{old:+.1f}", f"{new:+.1f}", f"{new - old:+.1f}"))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
