#!/usr/bin/env python3
"""Table of the spare-cell groups of a final DEF, for doc/integration.rst.

Usage: spare_cells.py FINAL_DEF
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    groups = {}
    pattern = re.compile(r"-\s+(spare_(?:tie_)?(\d+)(?:_\d+)?)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)")
    for entry in block.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, group, master, x, y = match.groups()
        cells = groups.setdefault(int(group), {"cells": [], "x": [], "y": []})
        cells["cells"].append(master.replace("_ASAP7_75t_L", ""))
        cells["x"].append(int(x) / units)
        cells["y"].append(int(y) / units)
    if not groups:
        sys.exit("no spare cells in " + sys.argv[1])

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print("     - West edge (um)")
    print("     - South edge (um)")
    print("     - Cells")
    for group in sorted(groups):
        cells = groups[group]
        print(f"   * - {group}")
        print(f"     - {min(cells['x']):.2f}")
        print(f"     - {min(cells['y']):.2f}")
        print(f"     - {', '.join(sorted(cells['cells']))}")


if __name__ == "__main__":
    main()
