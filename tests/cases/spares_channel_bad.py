#!/usr/bin/env python3
# ============================================================================
# spares_channel_bad.py -- DEF without the lookup channel's spare cells
# ============================================================================

import argparse
import re
import sys

# The lookup channel between the hotness and successor macro pairs in
# release 1.0's floorplan (um)
CHANNEL = (46.8, 86.4, 58.0, 213.6)


def edit_section(text, name, edit):
    header = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = text.index("\nEND %s" % name, header.end())
    kept = []
    for statement in text[header.end():end + 1].split(";\n"):
        if statement.strip():
            statement = edit(statement)
            if statement is not None:
                kept.append(statement)
    body = "".join(statement + ";\n" for statement in kept)
    return text[:header.start()] + "%s %d ;\n" % (name, len(kept)) + body + text[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--channel", nargs=4, type=float, default=CHANNEL, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the channel's box in um")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (value * units for value in args.channel)
    removed = set()

    def drop_component(statement):
        match = re.match(r"\s*-\s+(spare_\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match and x0 <= int(match.group(2)) <= x1 and y0 <= int(match.group(3)) <= y1:
            removed.add(match.group(1))
            return None
        return statement

    def drop_connections(statement):
        cut = statement.find("+")
        head, tail = (statement, "") if cut < 0 else (statement[:cut], statement[cut:])
        for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", head):
            if instance in removed:
                head = re.sub(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)), "", head)
        if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
            return None
        return head.rstrip() + (" " + tail if tail else "")

    text = edit_section(text, "COMPONENTS", drop_component)
    if not removed:
        print("no spare cell lies in the lookup channel of %s" % args.source)
        return 1
    text = edit_section(text, "NETS", drop_connections)
    with open(args.target, "w") as handle:
        handle.write(text)
    print("%d spare cells of the lookup channel removed" % len(removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
