#!/usr/bin/env python3
# ============================================================================
# spares_small.py -- a small DEF with spare groups, for the check's CI cases
# ============================================================================

"""Writes a DEF of 111 rows in the lookup channel (x 47.8 to 57.0 um) and 20
rows to its west, with two channel groups on the channel's centre line and
one full group to the west, each tied as flow/spares.tcl ties them. Every row
point lies within 15 um of a group; without the channel's groups the
channel's rows do not."""

import sys

UNITS = 1000
ROW_HEIGHT = 270
SITE = 54

FULL = ["tiehi TIEHIx1", "inv1 INVx1", "inv4 INVx4", "buf2 BUFx2", "buf4 BUFx4", "nand2 NAND2x1",
        "nor2 NOR2x1", "and2 AND2x2", "or2 OR2x2", "nor4 NOR4xp75", "aoi22 AOI22x1", "oai22 OAI22x1",
        "xor2 XOR2x1", "flop0 SDFHx1", "flop1 SDFHx1", "tielo TIELOx1"]
CHANNEL_ROLES = ["tiehi", "inv1", "buf2", "nand2", "nor2", "and2", "or2", "nor4", "aoi22", "flop0", "tielo"]
WIDTHS = {"TIEHIx1": 3, "TIELOx1": 3, "INVx1": 3, "INVx4": 6, "BUFx2": 5, "BUFx4": 7, "NAND2x1": 6,
          "NOR2x1": 6, "AND2x2": 6, "OR2x2": 6, "NOR4xp75": 14, "AOI22x1": 10, "OAI22x1": 10,
          "XOR2x1": 12, "SDFHx1": 25}
INPUTS = {"INVx1": "A", "INVx4": "A", "BUFx2": "A", "BUFx4": "A", "NAND2x1": "A B", "NOR2x1": "A B",
          "AND2x2": "A B", "OR2x2": "A B", "NOR4xp75": "A B C D", "AOI22x1": "A1 A2 B1 B2",
          "OAI22x1": "A1 A2 B1 B2", "XOR2x1": "A B", "SDFHx1": "D SE SI CLK"}
TIED_HIGH = {"inv1", "inv4", "buf2", "buf4", "nand2", "and2", "aoi22"}


def main():
    rows = []
    for index in range(111):
        rows.append(("ROW_CHANNEL_%d" % index, 47800, 100000 + index * ROW_HEIGHT, 170))
    for index in range(20):
        rows.append(("ROW_WEST_%d" % index, 20000, 112000 + index * ROW_HEIGHT, 370))

    groups = [("c001", 52400, 100000 + 27 * ROW_HEIGHT, CHANNEL_ROLES),
              ("c002", 52400, 100000 + 83 * ROW_HEIGHT, CHANNEL_ROLES),
              ("g001", 30000, 112000 + 10 * ROW_HEIGHT, [entry.split()[0] for entry in FULL])]
    masters = dict(entry.split() for entry in FULL)

    components = []
    nets = {}
    for group, centre, y, roles in groups:
        length = sum(WIDTHS[masters[role]] for role in roles) * SITE
        x = (centre - length // 2) // SITE * SITE
        high = nets.setdefault("spare_%s_hi" % group, [])
        low = nets.setdefault("spare_%s_lo" % group, [])
        for role in roles:
            master = masters[role]
            name = "spare_%s_%s" % (group, role)
            components.append("- %s %s_ASAP7_75t_R + FIXED ( %d %d ) N ;" % (name, master, x, y))
            x += WIDTHS[master] * SITE
            if role == "tiehi":
                high.append((name, "H"))
            elif role == "tielo":
                low.append((name, "L"))
            else:
                for pin in INPUTS[master].split():
                    (high if role in TIED_HIGH else low).append((name, pin))

    out = sys.stdout
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spares_small ;\n")
    out.write("UNITS DISTANCE MICRONS %d ;\nDIEAREA ( 0 0 ) ( 70000 140000 ) ;\n" % UNITS)
    for name, x, y, columns in rows:
        out.write("ROW %s asap7sc7p5t %d %d N DO %d BY 1 STEP %d 0 ;\n" % (name, x, y, columns, SITE))
    out.write("COMPONENTS %d ;\n" % len(components))
    for line in components:
        out.write("    %s\n" % line)
    out.write("END COMPONENTS\nNETS %d ;\n" % len(nets))
    for name, pins in nets.items():
        out.write("    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % pin for pin in pins)))
    out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
