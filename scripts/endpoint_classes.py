#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py -- failing setup endpoints by path class
# ============================================================================

"""Sorts the ENDPOINT lines of failing_endpoints.tcl into the path classes of
the speed grade plan and prints, for each class, the count of endpoints under
zero slack and the worst slack among the endpoints listed (the session lists
those under its CHECK_SLACK_MAX). An endpoint that fits no class is listed as
"other" with its names, and a log without its closing line is an error."""

import argparse
import re
import sys

WEST_PORTS = re.compile(r"^(miss_|nt_|vd_)")

# (class, test on startpoint, endpoint, cell, kind); the first match wins
CLASSES = [
    ("crossing and reset bounds", lambda s, e, c, k: k == "bound"),
    ("west-edge ports", lambda s, e, c, k: bool(WEST_PORTS.match(s) or WEST_PORTS.match(e))),
    ("clock-gate enables", lambda s, e, c, k: c.startswith("ICG") and e.endswith("/ENA")),
    ("statistics counters", lambda s, e, c, k: e.startswith(("u_regs.counter", "u_regs.events"))),
    ("slot check", lambda s, e, c, k: s.startswith("u_slot_table.") and e.startswith("u_candidate_queue.")),
    ("lookup and macro paths", lambda s, e, c, k: s.startswith(("u_hotness.", "u_successor."))
        or e.startswith(("u_hotness.", "u_successor.")) or ".u_macro/" in s or ".u_macro/" in e),
]
ORDER = [name for name, _ in CLASSES] + ["other"]


def read(log):
    ends = []
    done = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("CHECK ERROR"):
                raise SystemExit("%s: %s" % (log, line.strip()))
            if line.startswith("ENDPOINTS DONE"):
                done = int(line.split()[2])
                continue
            if not line.startswith("ENDPOINT "):
                continue
            fields = line.split()
            # The path group's name may hold spaces ("path delay").
            if len(fields) < 7:
                raise SystemExit("%s: unparsed line: %s" % (log, line.strip()))
            slack, group = fields[1], " ".join(fields[2:-4])
            start, end, cell, kind = fields[-4:]
            if kind not in ("check", "bound", "output"):
                raise SystemExit("%s: unparsed line: %s" % (log, line.strip()))
            ends.append({"slack": float(slack), "group": group, "start": start, "end": end,
                         "cell": cell, "kind": kind})
    if done is None:
        raise SystemExit("%s: no ENDPOINTS DONE line; the session did not finish" % log)
    if done != len(ends):
        raise SystemExit("%s: %d endpoints read, the session listed %d" % (log, len(ends), done))
    return ends


def classify(end):
    for name, test in CLASSES:
        if test(end["start"], end["end"], end["cell"], end["kind"]):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of failing_endpoints.tcl")
    parser.add_argument("--label", default="", help="heading of the table")
    parser.add_argument("--others", type=int, default=10, help="unclassed endpoints to list")
    args = parser.parse_args()

    ends = read(args.log)
    table = {name: [] for name in ORDER}
    for end in ends:
        table[classify(end)].append(end)

    if args.label:
        print(args.label)
    print("%-28s %7s %12s  %s" % ("class", "failing", "worst (ps)", "worst endpoint"))
    for name in ORDER:
        members = table[name]
        failing = sum(1 for end in members if end["slack"] < 0.0)
        if not members:
            print("%-28s %7d %12s" % (name, 0, "-"))
            continue
        worst = min(members, key=lambda end: end["slack"])
        print("%-28s %7d %12.1f  %s from %s" % (name, failing, worst["slack"], worst["end"], worst["start"]))
    print("%-28s %7d   (of %d endpoints listed)" % ("all", sum(1 for end in ends if end["slack"] < 0.0), len(ends)))
    for end in sorted(table["other"], key=lambda end: end["slack"])[:args.others]:
        print("other: %.1f %s from %s" % (end["slack"], end["end"], end["start"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
