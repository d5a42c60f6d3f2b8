#!/usr/bin/env python3
# ============================================================================
# handoff_equiv_bad.py -- netlist copy with one gate of another function
# ============================================================================

"""Give the cell that drives a register's D pin the opposite function.

The cell is found from the register's RTL name, so the case follows every
netlist without naming an instance.
"""

import argparse
import re
import sys

COMPLEMENTS = [("BUF", "INV"), ("AND", "OR"), ("NAND", "NOR"), ("AOI", "OAI"), ("XOR", "XNOR")]
OUTPUT_PINS = ("Y", "QN", "Q")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def complement(master, known):
    for first, second in COMPLEMENTS:
        for old, new in ((first, second), (second, first)):
            match = re.match(rf"^{old}([0-9x].*)$", master)
            if match and f"{new}{match.group(1)}" in known:
                return f"{new}{match.group(1)}"
    return None


def cells_of(lefs):
    known = set()
    for lef in lefs:
        with open(lef) as handle:
            known.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return known


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--register", required=True, help="RTL name of the register, e.g. u_regs.apb_prdata[3]")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, to check that the new cell exists")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Statements of the module body, each ending at its semicolon
    spans = []
    start = 0
    for match in re.finditer(r";", text):
        spans.append((start, match.end()))
        start = match.end()

    instances = []
    for begin, end in spans:
        body = text[begin:end - 1]
        match = STATEMENT.match(body)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        instances.append((match.group(1), match.group(2), pins, begin + match.start(1)))

    prefix = "\\" + args.register + "$"
    registers = [item for item in instances if item[1].startswith(prefix) and "D" in item[2]]
    if len(registers) != 1:
        sys.exit(f"error: {len(registers)} registers named {args.register}")
    d_net = registers[0][2]["D"]

    drivers = [item for item in instances
               if any(item[2].get(pin) == d_net for pin in OUTPUT_PINS) and item is not registers[0]]
    if len(drivers) != 1:
        sys.exit(f"error: {len(drivers)} cells drive net {d_net}")
    master, name, _, position = drivers[0]

    suffix = master[len(re.sub(r"_ASAP7_75t_\w+$", "", master)):]
    known = {cell[:-len(suffix)] for cell in cells_of(args.lef) if cell.endswith(suffix)}
    new_master = complement(master[:-len(suffix)], known)
    if new_master is None:
        sys.exit(f"error: no cell of the opposite function for {master}")

    assert text.startswith(master, position)
    text = text[:position] + new_master + suffix + text[position + len(master):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{name} drives {args.register}/D on {d_net}: {master} made {new_master}{suffix}")


if __name__ == "__main__":
    main()
