#!/usr/bin/env python3
# ============================================================================
# design_files.py -- list the sources and runs named in design.json
# ============================================================================

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_files.py DESIGN_JSON KEY[.KEY]")
    with open(sys.argv[1]) as handle:
        value = json.load(handle)
    for key in sys.argv[2].split("."):
        value = value[key]
    print("\n".join(value))


if __name__ == "__main__":
    main()
