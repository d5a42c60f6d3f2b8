#!/usr/bin/env python3
# ============================================================================
# outline_small.py -- a small placed DEF for the outline band cases
# ============================================================================

import argparse
import sys

UNITS = 1000
SITE = 54
ROW_HEIGHT = 270
MARGIN = 2160
CHAINS = 16

# Master, width and height in um, as in the kit's LEFs
MACROS = [("fakeram_256x128", 16.72, 84.0)] * 4 + [("fakeregfile_128x64", 8.36, 33.6)] * 8 \
    + [("fakeram_256x64", 16.72, 42.0)] * 4
FLOP = ("SDFHx1_ASAP7_75t_R", 1.35)
FILL = ("BUFx24_ASAP7_75t_R", 1.62)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--utilization", type=float, required=True, help="cell and macro area over the core, in %")
    args = parser.parse_args()

    core_width = args.sites * SITE
    core_height = args.rows * ROW_HEIGHT
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    out = sys.stdout

    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN outline_small ;\n")
    out.write("UNITS DISTANCE MICRONS %d ;\n" % UNITS)
    out.write("DIEAREA ( 0 0 ) ( %d %d ) ;\n" % (die_width, die_height))
    for row in range(args.rows):
        out.write("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;\n"
                  % (row, MARGIN, MARGIN + row * ROW_HEIGHT, "FS" if row % 2 else "N", args.sites, SITE))

    # Macros in two bands, the tall ones above
    components = []
    blocked = []
    x = MARGIN
    y = MARGIN + core_height // 2
    for index, (master, width, height) in enumerate(MACROS):
        if index == 12:
            x = MARGIN
            y = MARGIN + 10 * UNITS
        components.append("- macro_%d %s + FIXED ( %d %d ) N + HALO 1000 1000 1000 1000 ;" % (index, master, x, y))
        blocked.append((x - UNITS, y - UNITS, x + round(width * UNITS) + UNITS, y + round(height * UNITS) + UNITS))
        x += round(width * UNITS) + UNITS

    # One flop to a chain, then buffers to the requested area, row by row
    # around the macros
    area = sum(width * height for _, width, height in MACROS) + CHAINS * FLOP[1] * ROW_HEIGHT / UNITS
    fill_count = round((args.utilization / 100 * core_width * core_height / UNITS / UNITS - area)
                       / (FILL[1] * ROW_HEIGHT / UNITS))
    if fill_count < 0:
        sys.exit("the macros alone exceed %.1f%%" % args.utilization)
    cells = [("chain_%d_flop" % chain, FLOP) for chain in range(CHAINS)]
    cells += [("fill_%d" % index, FILL) for index in range(fill_count)]
    row = 0
    x = MARGIN
    for name, (master, width) in cells:
        step = round(width * UNITS)
        while True:
            if row >= args.rows:
                sys.exit("the cells do not fit in the rows")
            y = MARGIN + row * ROW_HEIGHT
            if x + step > MARGIN + core_width:
                row += 1
                x = MARGIN
                continue
            hit = next((box for box in blocked
                        if x < box[2] and x + step > box[0] and y < box[3] and y + ROW_HEIGHT > box[1]), None)
            if hit is None:
                break
            x = (hit[2] - MARGIN + SITE - 1) // SITE * SITE + MARGIN
        components.append("- %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, "FS" if row % 2 else "N"))
        x += step

    out.write("COMPONENTS %d ;\n" % len(components))
    for line in components:
        out.write("    %s\n" % line)
    out.write("END COMPONENTS\n")

    # Scan pins on the south edge
    out.write("PINS %d ;\n" % (2 * CHAINS))
    for chain in range(CHAINS):
        for kind, direction, offset in (("scan_in", "INPUT", 0), ("scan_out", "OUTPUT", 480)):
            out.write("    - %s[%d] + NET %s[%d] + DIRECTION %s + USE SIGNAL\n" % (kind, chain, kind, chain, direction))
            out.write("      + PORT\n        + LAYER M5 ( -24 0 ) ( 24 96 )\n")
            out.write("        + PLACED ( %d 0 ) N ;\n" % (20000 + chain * 960 + offset))
    out.write("END PINS\n")

    out.write("BLOCKAGES 1 ;\n    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;\nEND BLOCKAGES\n" % blocked[0])

    out.write("NETS %d ;\n" % (2 * CHAINS))
    for chain in range(CHAINS):
        out.write("    - scan_in[%d] ( PIN scan_in[%d] ) ( chain_%d_flop SI ) + USE SIGNAL ;\n" % (chain, chain, chain))
        out.write("    - scan_out[%d] ( PIN scan_out[%d] ) ( chain_%d_flop QN ) + USE SIGNAL ;\n" % (chain, chain, chain))
    out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
