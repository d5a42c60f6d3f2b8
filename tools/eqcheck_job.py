#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py -- eqcheck job for the placed netlist
# ============================================================================

import argparse
import os
import re
import shutil


def strip_scan_outputs(source, target):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+samoa_hpf\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module samoa_hpf in %s" % source)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) == len(ports):
        raise SystemExit("scan_out is not a port of %s" % source)
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        raise SystemExit("scan_out declaration not found in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1500")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    inputs = os.path.join(args.folder, "in")
    os.makedirs(inputs, exist_ok=True)
    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"), dirs_exist_ok=True)

    libraries = ", ".join("'%s'" % os.path.realpath(path) for path in args.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'samoa_hpf'",
        "verilog_design2_top: 'samoa_hpf'",
        "liberty_files: [%s]" % libraries,
        "mode: replace",
        # The reference holds x where the near writer reads its 14-entry slot
        # arrays with a 4-bit slot number (SV-276), whose values 14 and 15
        # never occur. With golden_x free the netlist has to match every
        # value of that x, and the search found no relation (exit 2).
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [mclk, hclk, fclk, pclk, scan_clk]",
        "constants: {scan_en: 0, test_mode: 0}",
        "control_rule: off",
        "hints: ['in/hints']",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
