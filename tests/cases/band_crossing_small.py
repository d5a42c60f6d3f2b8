#!/usr/bin/env python3
# ============================================================================
# band_crossing_small.py -- one staging slice and its M6 crossing
# ============================================================================

"""Writes a DEF with one staging slice, two M6 straps over it and M6 wiring
that crosses the slice's centre line 13 times, and a global route guide with
the same 13 crossings. Each file also holds wiring that must not count: a wire
that ends on the cut, one above the slice, one on M4, a vertical M6 jog, and
a net that crosses twice (counted once)."""

import sys

UNITS = 1000
DIE = (0, 0, 20000, 40000)
SLICE_X = 5000
SLICE_Y = 2160
CUT_X = SLICE_X + 4180
GCELL = 570

CROSSING_NETS = 12
TRACK_Y = [8016 + 64 * index for index in range(CROSSING_NETS)]


def def_text():
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN band_crossing_small ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE,
             "TRACKS X 60 DO 416 STEP 48 LAYER M6 ;",
             "TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;",
             "TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;",
             "COMPONENTS 1 ;",
             "    - u_staging.gen_slice\\[0\\].u_ram.u_macro fakeregfile_128x64 + FIXED ( %d %d ) N"
             " + HALO 1000 1000 1000 1000 ;" % (SLICE_X, SLICE_Y),
             "END COMPONENTS",
             "SPECIALNETS 2 ;"]
    for net, y in (("VDD", 4320), ("VSS", 4704)):
        lines.append("    - %s ( * %s ) + USE %s" % (net, net, "POWER" if net == "VDD" else "GROUND"))
        lines.append("      + ROUTED M6 288 + SHAPE STRIPE ( 0 %d ) ( 20000 %d ) ;" % (y, y))
    lines.append("END SPECIALNETS")

    nets = []
    for index, y in enumerate(TRACK_Y):
        nets.append(("cross_%d" % index, ["M2 ( 1000 %d ) VIA12" % y,
                                          "M6 ( 1000 %d ) ( 19000 * ) VIA67" % y]))
    nets.append(("cross_twice", ["M6 ( 1000 20016 ) ( 19000 * )", "M6 ( 1000 20080 ) ( 19000 * )"]))
    nets.append(("ends_on_cut", ["M6 ( 1000 22000 ) ( %d * ) VIA67" % CUT_X]))
    nets.append(("above_slice", ["M6 ( 1000 38016 ) ( 19000 * )"]))
    nets.append(("on_m4", ["M4 ( 1000 24012 ) ( 19000 * )"]))
    nets.append(("vertical_jog", ["M6 ( %d 24016 ) ( * 24080 )" % CUT_X]))

    lines.append("NETS %d ;" % len(nets))
    for name, wires in nets:
        lines.append("    - %s + USE SIGNAL" % name)
        for order, wire in enumerate(wires):
            lines.append("      %s %s" % ("+ ROUTED" if order == 0 else "NEW", wire))
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def guide_text():
    def box(x1, y, x2, layer):
        low = y // GCELL * GCELL
        return "%d %d %d %d %s" % (x1, low, x2, low + GCELL, layer)

    nets = []
    for index, y in enumerate(TRACK_Y):
        nets.append(("cross_%d" % index, [box(570, y, 1140, "M5"), box(570, y, 19380, "M6")]))
    nets.append(("cross_twice", [box(570, 20016, 19380, "M6"), box(570, 20600, 19380, "M6")]))
    nets.append(("ends_short", [box(570, 22000, 8550, "M6")]))
    nets.append(("above_slice", [box(570, 38016, 19380, "M6")]))
    nets.append(("on_m4", [box(570, 24012, 19380, "M4")]))
    lines = []
    for name, boxes in nets:
        lines += [name, "("] + boxes + [")"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: band_crossing_small.py DEF GUIDE")
    with open(sys.argv[1], "w") as handle:
        handle.write(def_text())
    with open(sys.argv[2], "w") as handle:
        handle.write(guide_text())


if __name__ == "__main__":
    main()
