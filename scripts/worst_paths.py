#!/usr/bin/env python3
# ============================================================================
# worst_paths.py -- worst setup and hold paths from sign-off reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"^Startpoint: (\S+)")
END_POINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    current = {}
    with open(report) as handle:
        for line in handle:
            match = PATH_START.match(line)
            if match:
                current = {"start": match.group(1)}
                continue
            match = END_POINT.match(line)
            if match and current:
                current["end"] = match.group(1)
                continue
            match = GROUP.match(line)
            if match and current:
                current["group"] = match.group(1).strip()
                continue
            match = SLACK.match(line)
            if match and current:
                current["slack_ps"] = 1000.0 * float(match.group(1))
                if not {"start", "end", "group"} <= current.keys():
                    raise ValueError("%s: slack without start, end or group" % report)
                paths.append(current)
                current = {}
    return paths


def main():
    parser = argparse.ArgumentParser(description="worst path of each group, mode and corner")
    parser.add_argument("timing_dir", help="sign-off run's timing folder (MODE/CORNER/setup.rpt)")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--by", choices=["group", "corner"], default="group")
    args = parser.parse_args()

    reports = sorted(Path(args.timing_dir).glob("*/*/%s.rpt" % args.check))
    if not reports:
        print("WORST PATHS FAILED: no %s reports under %s" % (args.check, args.timing_dir))
        return 1

    worst = {}
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        paths = read_paths(report)
        if not paths:
            print("WORST PATHS FAILED: %s holds no path" % report)
            return 1
        for path in paths:
            key = (mode, path["group"]) if args.by == "group" else (mode, corner)
            if key not in worst or path["slack_ps"] < worst[key][0]["slack_ps"]:
                worst[key] = (path, corner)

    print("%-6s %-12s %-6s %9s  %s -> %s" % ("Mode", "Group" if args.by == "group" else "Corner", "Corner",
                                               "Slack", "start", "end"))
    for (mode, name), (path, corner) in sorted(worst.items()):
        print("%-6s %-12s %-6s %+9.1f  %s -> %s" % (mode, name, corner, path["slack_ps"], path["start"], path["end"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
