#!/usr/bin/env python3
"""Copy of a netlist with exactly one SLVT cell more than the limit allows."""

import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
from slvt_share import CELL, PHYSICAL, count_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    counts = count_cells(args.netlist)
    total = sum(counts.values())
    allowed = math.floor(args.limit * total / 100.0)
    swaps = allowed + 1 - counts["SLVT"]
    if swaps < 0:
        sys.exit(f"plant_slvt: the netlist already has {counts['SLVT']} SLVT cells, over the {allowed} allowed")

    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    swapped = 0
    with open(args.netlist) as netlist, open(args.copy, "w") as copy:
        for line in netlist:
            match = CELL.match(line)
            if swapped < swaps and match and match.group(2) == "L" and not PHYSICAL.match(match.group(1)):
                line = line.replace(match.group(1), match.group(1)[:-1] + "SL", 1)
                swapped += 1
            copy.write(line)
    if swapped != swaps:
        sys.exit(f"plant_slvt: only {swapped} of {swaps} LVT cells could be swapped")
    print(f"plant_slvt: {swapped} LVT cells swapped, {allowed + 1} SLVT cells of {total}, {allowed} allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
