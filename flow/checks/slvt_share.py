#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, counted in its netlist."""

import argparse
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*_ASAP7_75t_(L|SL|R))\s+\S")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count_cells(path):
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVORS[match.group(2)]] += 1
    return counts


def write_table(path, title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
    text = f"{title}\n\n" + "\n".join(lines) + "\n"
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"slvt_share: FAIL, cannot read {args.netlist}")
    counts = count_cells(args.netlist)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: FAIL, no standard cell found in {args.netlist}")

    rows = [[flavor, counts[flavor], f"{100.0 * counts[flavor] / total:.2f}"] for flavor in ("LVT", "SLVT", "RVT")]
    rows.append(["total", total, "100.00"])
    write_table(args.report, f"Threshold flavors of {args.level}: logic cells of {args.netlist}, SLVT limit {args.limit:g}%",
                ["Flavor", "Cells", "Share (%)"], rows)

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"FAIL: SLVT share of {args.level} is {share:.3f}%, over {args.limit:g}%")
        print("slvt_share: FAIL, 1 missed")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
