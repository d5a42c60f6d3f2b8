#!/usr/bin/env python3
# ============================================================================
# compare_traces.py -- released and revised bench traces, run by run
# ============================================================================

"""Usage: compare_traces.py FOLDER RUN...

Reads RUN.released.log, RUN.revised.log and their .status files in FOLDER."""

import argparse
import os
import re
import sys

SIDES = ("released", "revised")
CHANGE = re.compile(r"^TRACE (\d+) (\d+) ([0-9a-f]{16})$")
END = re.compile(r"^TRACE END (\d+) (\d+)$")


class Run:
    def __init__(self):
        self.changes = []
        self.end_ps = None
        self.problems = []


def read_run(folder, name, side):
    run = Run()
    base = os.path.join(folder, "%s.%s" % (name, side))

    try:
        with open(base + ".log", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        run.problems.append("%s log missing (%s.log)" % (side, base))
        return run

    try:
        with open(base + ".status") as handle:
            status = handle.read().strip()
        if status != "0":
            run.problems.append("%s run exited with %s" % (side, status or "no status"))
    except OSError:
        run.problems.append("%s run has no exit status (%s.status)" % (side, base))

    bench_last = None
    bench_failed = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE"):
            bench_last = line
            if line.startswith("BENCH FAIL"):
                bench_failed = True
                run.problems.append("%s run did not pass (%s)" % (side, line))
            continue
        if run.end_ps is not None:
            run.problems.append("%s log line %d: trace line after the end line" % (side, number))
            break
        match = CHANGE.match(line)
        if match:
            index, time_ps, value = int(match.group(1)), int(match.group(2)), match.group(3)
            if index != len(run.changes) + 1:
                run.problems.append("%s log line %d: change %d out of order" % (side, number, index))
                break
            if run.changes and time_ps < run.changes[-1][0]:
                run.problems.append("%s log line %d: time goes back" % (side, number))
                break
            run.changes.append((time_ps, value))
            continue
        match = END.match(line)
        if match:
            run.end_ps = int(match.group(2))
            if int(match.group(1)) != len(run.changes):
                run.problems.append("%s end line counts %s changes, the trace has %d"
                                    % (side, match.group(1), len(run.changes)))
            elif run.changes and run.end_ps < run.changes[-1][0]:
                run.problems.append("%s run ends before its last change" % side)
            continue
        run.problems.append("%s log line %d: unparsed trace line" % (side, number))
        break

    if run.end_ps is None:
        run.problems.append("%s trace has no end line" % side)
    if not run.changes:
        run.problems.append("%s trace is empty" % side)
    if bench_last != "BENCH PASS" and not bench_failed:
        run.problems.append("%s run does not end with BENCH PASS (last line: %s)" % (side, bench_last))
    return run


# First differing time and the changes equal before it
def first_difference(released, revised):
    for index, (old, new) in enumerate(zip(released.changes, revised.changes)):
        if old != new:
            return min(old[0], new[0]), index
    count = len(released.changes)
    if len(revised.changes) < count:
        return released.changes[len(revised.changes)][0], len(revised.changes)
    if len(revised.changes) > count and revised.changes[count][0] < released.end_ps:
        return revised.changes[count][0], count
    if revised.end_ps < released.end_ps:
        return revised.end_ps, count
    return None


def verdict(folder, name):
    released, revised = (read_run(folder, name, side) for side in SIDES)
    problems = released.problems + revised.problems
    if problems:
        return False, "%s: ERROR %s" % (name, "; ".join(problems))

    difference = first_difference(released, revised)
    if difference:
        time_ps, count = difference
        noun = "change" if count == 1 else "changes"
        return False, "%s: DIFFER at %d ps, %d %s equal before it" % (name, time_ps, count, noun)

    extra = len(revised.changes) - len(released.changes)
    return True, ("%s: EQUAL, %d changes compared to %d ps, the revised run adds %d changes to %d ps"
                  % (name, len(released.changes), released.end_ps, extra, revised.end_ps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    differ = []
    for name in arguments.runs:
        equal, line = verdict(arguments.folder, name)
        print(line)
        if not equal:
            differ.append(name)

    if differ:
        print("BENCH TRACES DIFFER: %s" % " ".join(differ))
        return 1
    print("BENCH TRACES EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
