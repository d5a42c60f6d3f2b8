#!/usr/bin/env python3
# ============================================================================
# cost_table.py -- two builds side by side, from sign-off and the own checks
# ============================================================================

"""Prints RST tables of two builds side by side: the worst setup and hold slack
of every mode and corner, die and core area, macros and their halos, cell
area and counts, flops, spare cells, utilization, wire length, threshold
voltage shares, hold buffers, full-load and idle power, leakage, IR drop,
insertion delay and skew of every clock at every corner, and with --power
the Liberty power by kind and unit. Each build is given as
LABEL:REPORT:CHECKS:DEF, where REPORT is sign-off's report.json of its run,
CHECKS the folder of its own target checks and DEF its final layout. A figure
that cannot be read stops the script: none is left blank."""

import argparse
import importlib.machinery
import importlib.util
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECK_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLOCKS = {"func": ["mclk", "hclk", "fclk", "pclk"], "shift": ["scan_clk"]}

MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO_LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


def breakdown_module():
    """scripts/power_breakdown, which has no .py suffix, loaded as a module."""
    path = Path(__file__).with_name("power_breakdown")
    loader = importlib.machinery.SourceFileLoader("power_breakdown", str(path))
    spec = importlib.util.spec_from_loader("power_breakdown", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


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
        self.report_path = Path(report)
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

    def components(self):
        """(name, cell, halo in um or None) of every component of the DEF."""
        text = read_text(self.layout)
        units = int(search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, self.layout).group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail("%s: no COMPONENTS section" % self.layout)
        found = []
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
            halo = tuple(int(value) / units for value in halo.groups()) if halo else None
            found.append((match.group(1), match.group(2), halo))
        if not found:
            fail("%s: no components" % self.layout)
        return found

    def macros(self):
        """Count, area and halo area of the macros, from the DEF and the kit's LEFs."""
        count = 0
        area = 0.0
        halo_area = 0.0
        for name, cell, halo in self.components():
            if not MACRO_CELL.match(cell):
                continue
            lef = read_text(MACRO_LEF_DIR / ("%s.lef" % cell))
            size = search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, "LEF of " + cell)
            width, height = float(size.group(1)), float(size.group(2))
            if halo is None:
                fail("%s: macro %s has no halo" % (self.layout, name))
            left, bottom, right, top = halo
            count += 1
            area += width * height
            halo_area += (width + left + right) * (height + bottom + top) - width * height
        if not count:
            fail("%s: no macros" % self.layout)
        return count, area, halo_area

    def flops(self):
        """Flip-flops in the DEF, spares left out."""
        return sum(1 for name, cell, halo in self.components()
                   if FLOP_CELL.match(cell) and not name.startswith("spare_"))

    def liberty_power(self, module):
        path = self.report_path.parent / "power" / "instances.tsv"
        if not path.is_file():
            fail("missing %s" % path)
        try:
            return module.breakdown(module.read_instances(str(path)), str(path))
        except module.CheckError as error:
            fail("%s: %s" % (path, error))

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


def power_tables(builds, labels):
    """Liberty power of each build by kind and by unit, from power/instances.tsv."""
    module = breakdown_module()
    results = [build.liberty_power(module) for build in builds]
    header = ["Kind"] + ["%s (mW)" % label for label in labels] + ["Change (mW)"]
    rows = []
    masters = sorted(set(master for result in results for master in result["macros"]))
    for master in masters:
        for part in ("clocked", "leakage"):
            values = [result["macros"].get(master, {}).get(part, 0.0) for result in results]
            counts = [result["macros"].get(master, {}).get("count", 0) for result in results]
            rows.append(["%s x%s, %s" % (master, "/".join(str(count) for count in counts), part)]
                        + ["%.3f" % value for value in values] + ["%+.3f" % (values[1] - values[0])])
    for key, label in module.KINDS:
        values = [result["kinds"].get(key, (0, 0.0))[1] for result in results]
        rows.append([label.split(" (")[0]] + ["%.3f" % value for value in values]
                    + ["%+.3f" % (values[1] - values[0])])
    totals = [result["total"] for result in results]
    rows.append(["Liberty power, total"] + ["%.3f" % value for value in totals] + ["%+.3f" % (totals[1] - totals[0])])
    power_mw = [build.figure("power_mw") for build in builds]
    rows.append(["power_mw, with macro_mw"] + ["%.2f" % value for value in power_mw]
                + ["%+.2f" % (power_mw[1] - power_mw[0])])
    print(table(header, rows))
    print()

    units = sorted(set(unit for result in results for unit in result["units"]))
    rows = []
    for unit in units:
        values = [sum(result["units"].get(unit, {}).values()) for result in results]
        rows.append([unit] + ["%.3f" % value for value in values] + ["%+.3f" % (values[1] - values[0])])
    tops = [sum(entry[1] for entry in result["top"].values()) for result in results]
    rows.append(["top level"] + ["%.3f" % value for value in tops] + ["%+.3f" % (tops[1] - tops[0])])
    print(table(["Unit"] + ["%s (mW)" % label for label in labels] + ["Change (mW)"], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="LABEL:REPORT:CHECKS:DEF of the reference build")
    parser.add_argument("after", help="LABEL:REPORT:CHECKS:DEF of the build to compare")
    parser.add_argument("--power", action="store_true",
                        help="Liberty power by kind and unit, from power/instances.tsv beside each report")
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
    if args.power:
        macros = [build.macros() for build in builds]
        rows.append(["macros"] + ["%d" % macro[0] for macro in macros])
        rows.append(["macro area (um2)"] + ["{:,.0f}".format(macro[1]) for macro in macros])
        rows.append(["halo area (um2)"] + ["{:,.0f}".format(macro[2]) for macro in macros])
    rows.append(["standard-cell area (um2)"] + ["{:,.1f}".format(build.figure("cell_area_um2")) for build in builds])
    rows.append(["placed standard cells"] + ["{:,}".format(int(build.figure("placed_cells"))) for build in builds])
    rows.append(["logic cells"] + ["{:,}".format(int(build.figure("logic_cells"))) for build in builds])
    if args.power:
        rows.append(["flip-flops, spares left out"] + ["{:,}".format(build.flops()) for build in builds])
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

    if args.power:
        power_tables(builds, labels)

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
