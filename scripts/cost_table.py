#!/usr/bin/env python3
# ============================================================================
# cost_table.py -- two builds side by side, from sign-off and the own checks
# ============================================================================

"""Prints RST tables of two builds side by side: the worst setup and hold slack
of every mode and corner, die and core area, cell area and counts, spare
cells, utilization, wire length, threshold voltage shares, hold buffers,
full-load and idle power, leakage, IR drop, and insertion delay and skew of
every clock at every corner. Each build is given as LABEL:REPORT:CHECKS:DEF,
where REPORT is sign-off's report.json of its whole run, CHECKS the folder of
its own target checks and DEF its final layout. A figure that cannot be read
stops the script: none is left blank."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECK_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLOCKS = {"func": ["mclk", "hclk", "fclk", "pclk"], "shift": ["scan_clk"]}


def fail(text):
    raise SystemExit("cost_table: " + text)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail("missing %s" % path)
    return path.read_text()


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("%s: no line matching %r" % (where, pattern))
    return match


class Build:
    def __init__(self, spec):
        parts = spec.split(":")
        if len(parts) != 4:
            fail("a build is LABEL:REPORT:CHECKS:DEF, not %s" % spec)
        self.label, report, checks, self.layout = parts
        self.report = json.loads(read_text(report))
        if self.report.get("verdict") is None:
            fail("%s has no verdict" % report)
        self.figures = self.report["figures"]
        self.checks = Path(checks)

    def figure(self, name):
        if name not in self.figures:
            fail("%s: sign-off figure %s missing" % (self.label, name))
        return self.figures[name]

    def slack(self, kind, mode, corner):
        return 1000.0 * self.figure("%s_slack_%s_%s_ns" % (kind, mode, corner))

    def vt_shares(self):
        result = subprocess.run([sys.executable, "scripts/check_vt_mix", self.layout],
                                capture_output=True, text=True)
        shares = {}
        for vt in ("RVT", "LVT", "SLVT"):
            match = search(r"^\s+%s\s+(\d+)\s+([0-9.]+)%%" % vt, result.stdout, "vt mix of " + self.layout)
            shares[vt] = (int(match.group(1)), float(match.group(2)))
        return shares

    def spare_cells(self):
        text = read_text(self.layout)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail("%s: no COMPONENTS section" % self.layout)
        return len(re.findall(r"^\s*- spare_\S+ ", section.group(1), re.M))

    def hold_buffers(self):
        text = read_text(self.checks / "hold_func_slow.log")
        count = int(search(r"^\s+Hold buffers\s+(\d+)", text, "hold check").group(1))
        share = float(search(r"^\s+Share of standard-cell area\s+([0-9.]+)%", text, "hold check").group(1))
        return count, share

    def power(self):
        text = read_text(self.checks / "power" / "power.log")
        cells = search(r"^\s+Cells, total\s+([0-9.]+)\s+([0-9.]+)", text, "power check")
        macros = search(r"^\s+Macro\s+([0-9.]+)\s+([0-9.]+)", text, "power check")
        ratio = float(search(r"^Idle standard-cell power: ([0-9.]+)%", text, "power check").group(1))
        return float(cells.group(1)), float(cells.group(2)), float(macros.group(1)), float(macros.group(2)), ratio

    def tree(self, mode, corner, clock):
        text = read_text(self.checks / ("clock_tree_%s_%s.log" % (mode, CHECK_CORNERS[corner])))
        match = search(r"^%s\s+%s\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s" % (clock, CHECK_CORNERS[corner]),
                       text, "clock tree check %s %s" % (mode, corner))
        return float(match.group(2)), float(match.group(3))


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value):
    return "%+.1f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="LABEL:REPORT:CHECKS:DEF of the reference build")
    parser.add_argument("after", help="LABEL:REPORT:CHECKS:DEF of the build to compare")
    args = parser.parse_args()
    builds = [Build(args.before), Build(args.after)]
    labels = [build.label for build in builds]

    print(".. Generated by scripts/cost_table.py; do not edit.\n")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                values = [build.slack(kind, mode, corner) for build in builds]
                rows.append([mode, corner, kind] + [signed(value) for value in values]
                            + [signed(values[1] - values[0])])
    print(table(["Mode", "Corner", "Check"] + ["%s (ps)" % label for label in labels] + ["Change (ps)"], rows))
    print()

    rows = []
    rows.append(["period of mclk (ns)"] + ["%.3f" % build.figure("period_mclk_ns") for build in builds])
    rows.append(["die area (um2)"] + ["{:,.0f}".format(build.figure("die_area_um2")) for build in builds])
    rows.append(["core area (um2)"] + ["{:,.0f}".format(build.figure("core_area_um2")) for build in builds])
    rows.append(["standard-cell area (um2)"] + ["{:,.1f}".format(build.figure("cell_area_um2")) for build in builds])
    rows.append(["placed standard cells"] + ["{:,}".format(int(build.figure("placed_cells"))) for build in builds])
    rows.append(["logic cells"] + ["{:,}".format(int(build.figure("logic_cells"))) for build in builds])
    rows.append(["spare cells"] + ["{:,}".format(build.spare_cells()) for build in builds])
    rows.append(["utilization, sign-off"] + ["%.1f%%" % build.figure("utilisation_pct") for build in builds])
    rows.append(["wire length (um)"] + ["{:,.0f}".format(build.figure("wire_length_um")) for build in builds])
    shares = [build.vt_shares() for build in builds]
    for vt in ("LVT", "SLVT"):
        rows.append(["%s share of cells" % vt] + ["%.1f%% (%s)" % (share[vt][1], "{:,}".format(share[vt][0]))
                                                  for share in shares])
    holds = [build.hold_buffers() for build in builds]
    rows.append(["hold buffers, share of cell area"] + ["%.2f%% (%s)" % (hold[1], "{:,}".format(hold[0]))
                                                       for hold in holds])
    powers = [build.power() for build in builds]
    rows.append(["workload power, sign-off, TT (mW)"] + ["%.2f" % build.figure("power_mw") for build in builds])
    rows.append(["leakage, sign-off, TT (mW)"] + ["%.3f" % build.figure("leakage_power_mw") for build in builds])
    rows.append(["cells, full load, own check, TT (mW)"] + ["%.2f" % power[0] for power in powers])
    rows.append(["cells, idle, own check, TT (mW)"] + ["%.2f" % power[1] for power in powers])
    rows.append(["idle share of full load"] + ["%.1f%%" % power[4] for power in powers])
    rows.append(["macros, full load and idle (mW)"] + ["%.2f and %.2f" % (power[2], power[3]) for power in powers])
    rows.append(["IR drop, worst rail"] + ["%.3f%% (%.2f mV)" % (build.figure("ir_drop_pct"), build.figure("ir_drop_mv"))
                                           for build in builds])
    print(table(["Figure"] + labels, rows))
    print()

    rows = []
    for mode in MODES:
        for clock in CLOCKS[mode]:
            for corner in CORNERS:
                trees = [build.tree(mode, corner, clock) for build in builds]
                rows.append([clock, corner] + ["%.1f, skew %.1f" % tree for tree in trees]
                            + [signed(trees[1][0] - trees[0][0])])
    print(table(["Clock", "Corner"] + ["%s (ps)" % label for label in labels] + ["Insertion change (ps)"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
