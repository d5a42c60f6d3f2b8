#!/usr/bin/env python3
# ============================================================================
# scan_chain_bad.py -- DEF with one scan flop rewired out of its chain
# ============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statements(text):
    header = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", header.end())
    return header.end(), end + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M))
    scan_flops = {name for name, master in masters.items()
                  if master.startswith(("SDFH", "SDFL")) and not name.startswith("spare_")}

    start, end = net_statements(text)
    statements = text[start:end].split(";\n")
    heads = []
    pin_net = {}
    for index, statement in enumerate(statements):
        cut = statement.find("+")
        head = statement if cut < 0 else statement[:cut]
        connections = CONNECTION.findall(head)
        heads.append(connections)
        for connection in connections:
            pin_net[connection] = index

    # A flop fed straight by another flop's QN, whose own QN feeds the SI of
    # exactly one next flop. The next flop's SI moves onto the first net and
    # the flop's own SI is left open, so the chain skips it.
    for index, connections in enumerate(heads):
        drivers = [instance for instance, pin in connections if pin == "QN" and instance in scan_flops]
        loads = [instance for instance, pin in connections if pin == "SI" and instance in scan_flops]
        if len(drivers) != 1 or len(loads) != 1:
            continue
        skipped = loads[0]
        after = pin_net.get((skipped, "QN"))
        if after is None:
            continue
        following = [instance for instance, pin in heads[after] if pin == "SI" and instance in scan_flops]
        if len(following) != 1:
            continue
        following = following[0]
        first = statements[index]
        second = statements[after]
        skip_pattern = r"\(\s*%s\s+SI\s*\)" % re.escape(skipped)
        follow_pattern = r"\s*\(\s*%s\s+SI\s*\)" % re.escape(following)
        statements[index] = re.sub(skip_pattern, lambda match: "( %s SI )" % following, first, count=1)
        statements[after] = re.sub(follow_pattern, "", second, count=1)
        break
    else:
        print("no flop of %s can be taken out of its chain" % args.source)
        return 1

    with open(args.target, "w") as handle:
        handle.write(text[:start] + ";\n".join(statements) + text[end:])
    print("%s taken out of its chain: its SI is open and %s follows %s" % (skipped, following, drivers[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
