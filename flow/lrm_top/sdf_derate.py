#!/usr/bin/env python3
"""Scales the delays of an SDF file by early and late derates."""

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[0-9.]+(?:e-?[0-9]+)?)::(-?[0-9.]+(?:e-?[0-9]+)?)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=EARLY,LATE",
                        help="cell delays of this cell type by its own derates")
    args = parser.parse_args()

    cells = {}
    for entry in args.cell:
        name, _, factors = entry.partition("=")
        early, late = factors.split(",")
        cells[name] = (float(early), float(late))

    # Timing checks keep their values, as the constraints derate no check.
    scaled = 0
    cell_type = None
    lines = []
    with open(args.sdf) as source:
        for line in source:
            match = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
            if match:
                cell_type = match.group(1)
            if "(IOPATH" in line or "(INTERCONNECT" in line:
                early, late = args.early, args.late
                if "(IOPATH" in line and cell_type in cells:
                    early, late = cells[cell_type]
                line, count = TRIPLE.subn(
                    lambda m: "(%.6f::%.6f)" % (float(m.group(1)) * early, float(m.group(2)) * late), line)
                if not count and "()" not in line:
                    sys.exit(f"sdf_derate: delay not read: {line.strip()}")
                scaled += count
            lines.append(line)
    if not scaled:
        sys.exit(f"sdf_derate: no delay found in {args.sdf}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"sdf_derate: {scaled} delays scaled")


if __name__ == "__main__":
    main()
