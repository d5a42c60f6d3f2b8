#!/usr/bin/env python3
# ============================================================================
# trace_runs.py -- W and C-LP traces compared up to the hold
# ============================================================================

"""Usage: REF_SIM=COMMAND NEW_SIM=COMMAND trace_runs.py unit|ports FOLDER RUN...

Each run goes to C-LP's simulation (REF_SIM) and to W's (NEW_SIM) at once,
with the run's plusargs added to the command. A unit run is a case name,
given as +case=NAME. A ports run is one line of the bench's plusargs, read
from --runs-file. The TRACE lines of a unit run, or the PORTS lines of a
bench run, are compared up to the first cycle at which either design shows
a HOLD line, and whole where neither does. A run fails when a simulation
exits non-zero, ends without its end marker (and, for the bench, without
BENCH PASS) or has no line to compare."""

import argparse
import os
import re
import subprocess
import sys

DESIGNS = (("ref", "C-LP", "REF_SIM"), ("new", "W", "NEW_SIM"))


class Mode:
    def __init__(self, name):
        self.name = name
        if name == "unit":
            self.line = re.compile(r"^TRACE (\S+) (\S+) (\d+) ")
            self.hold = re.compile(r"^HOLD \S+ (\d+)$")
            self.key_group = 3
            self.unit = "cycle"
        else:
            self.line = re.compile(r"^PORTS (\d+) (\d+) [0-9a-fx]+$")
            self.hold = re.compile(r"^HOLD (\d+) (\d+)$")
            self.key_group = 2
            self.unit = "ps"

    def plusargs(self, run):
        return ["+case=" + run] if self.name == "unit" else run.split()

    def missing_end(self, run, text):
        if self.name == "unit":
            if not re.search(r"^TRACE %s end \d+ END$" % re.escape(run), text, re.M):
                return "gave no end marker"
        elif not re.search(r"^PORTS END \d+$", text, re.M):
            return "gave no end marker"
        elif not re.search(r"^BENCH PASS$", text, re.M):
            return "did not pass the bench"
        return None


def label(run):
    return run.replace("+", "").replace(" ", ",")


def start(command, arguments, log_path):
    log = open(log_path, "w")
    process = subprocess.Popen(command + " " + " ".join("'%s'" % a for a in arguments),
                               shell=True, stdout=log, stderr=subprocess.STDOUT)
    return process, log


def read_trace(mode, text):
    lines = []
    hold = None
    for line in text.splitlines():
        match = mode.line.match(line)
        if match:
            lines.append((int(match.group(mode.key_group)), line))
            continue
        match = mode.hold.match(line)
        if match and hold is None:
            hold = (int(match.group(1)), line)
    return lines, hold


def hold_text(mode, hold):
    if hold is None:
        return "never"
    fields = hold[1].split()
    if mode.name == "unit":
        return "cycle %s" % fields[2]
    return "mclk cycle %s (%.3f ns)" % (fields[2], int(fields[1]) / 1000.0)


def compare(mode, run, results):
    name = label(run)
    ok = True
    traces = {}
    for key, title, _ in DESIGNS:
        status, text = results[key]
        if status != 0:
            print("%s: the %s run failed (exit %d)" % (name, title, status))
            for line in text.splitlines():
                if re.search(r"error|fatal|assert", line, re.I):
                    print("  " + line)
                    break
            ok = False
        elif mode.missing_end(run, text):
            print("%s: the %s run %s" % (name, title, mode.missing_end(run, text)))
            ok = False
        traces[key] = read_trace(mode, text)
    if not ok:
        return False

    holds = [traces[key][1] for key, _, _ in DESIGNS if traces[key][1] is not None]
    cut = min(hold[0] for hold in holds) if holds else None
    held = "hold in C-LP %s, in W %s" % (hold_text(mode, traces["ref"][1]), hold_text(mode, traces["new"][1]))

    reference = [line for key, line in traces["ref"][0] if cut is None or key <= cut]
    design = [line for key, line in traces["new"][0] if cut is None or key <= cut]
    if not reference:
        print("%s: no trace line to compare (%s)" % (name, held))
        return False
    for index in range(max(len(reference), len(design))):
        left = reference[index] if index < len(reference) else "none"
        right = design[index] if index < len(design) else "none"
        if left != right:
            print("%s: traces differ at line %d (%s)" % (name, index + 1, held))
            print("  C-LP: %s" % left)
            print("  W:    %s" % right)
            return False
    if cut is None:
        print("%s: traces equal over the whole run, %d lines (%s)" % (name, len(reference), held))
    else:
        whole = [line for _, line in traces["ref"][0]] == [line for _, line in traces["new"][0]]
        print("%s: traces equal up to %s %d, %d of %d lines%s (%s)"
              % (name, mode.unit, cut, len(reference), len(traces["ref"][0]),
                 ", and beyond it to the end" if whole else "", held))
    return True


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("mode", choices=("unit", "ports"))
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="*", help="case names (unit)")
    parser.add_argument("--runs-file", help="one run's plusargs a line (ports)")
    arguments = parser.parse_args()

    mode = Mode(arguments.mode)
    runs = list(arguments.runs)
    if arguments.runs_file:
        with open(arguments.runs_file) as handle:
            runs += [line.strip() for line in handle if line.strip()]
    if not runs:
        sys.exit("trace_runs.py: no run given")
    commands = {}
    for key, title, variable in DESIGNS:
        commands[key] = os.environ.get(variable)
        if not commands[key]:
            sys.exit("trace_runs.py: %s is not set" % variable)
    os.makedirs(arguments.folder, exist_ok=True)

    failed = []
    for run in runs:
        name = label(run)
        jobs = {}
        for key, _, _ in DESIGNS:
            log_path = os.path.join(arguments.folder, "%s.%s.log" % (name, key))
            jobs[key] = (start(commands[key], mode.plusargs(run), log_path), log_path)
        results = {}
        for key, ((process, log), log_path) in jobs.items():
            status = process.wait()
            log.close()
            with open(log_path, errors="replace") as handle:
                results[key] = (status, handle.read())
        if not compare(mode, run, results):
            failed.append(name)
        sys.stdout.flush()

    if failed:
        print("TRACES DIFFER: %s" % " ".join(failed))
        sys.exit(1)
    print("TRACES EQUAL: %d runs" % len(runs))


if __name__ == "__main__":
    main()
