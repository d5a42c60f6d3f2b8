#!/usr/bin/env python3
# ============================================================================
# design_files.py -- list the sources named in design.json
# ============================================================================

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_files.py DESIGN_JSON KEY")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    print(" ".join(design[sys.argv[2]]))


if __name__ == "__main__":
    main()
