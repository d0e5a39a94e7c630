#!/usr/bin/env python3
"""Scales the delays of an SDF file by early and late derates."""

import argparse
import re
import sys

ENTRY = re.compile(r"\((-?[0-9.]+(?:e-?[0-9]+)?)::(-?[0-9.]+(?:e-?[0-9]+)?)\)|\(\)")
IOPATH = re.compile(r"\s*\(IOPATH (\([^()]+\)|\S+) (\S+) ")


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

    # The timing checks are left out, so that the timer computes them as
    # before; the constraints derate no check.
    # The timer matches none of the writer's conditional IOPATH entries, so
    # each pin pair of a cell keeps one entry that spans them all, early and
    # late on each edge, which is the arc that the derated timer takes.
    scaled = 0
    cell_type = None
    paths = {}
    condition = False
    checks = False
    lines = []
    with open(args.sdf) as source:
        for line in source:
            if line.strip() == "(TIMINGCHECK":
                checks = True
            if checks:
                checks = line.strip() != ")"
                continue
            match = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
            if match:
                cell_type = match.group(1)
                paths = {}
            if line.lstrip().startswith("(COND"):
                condition = True
                continue
            if "(IOPATH" not in line and "(INTERCONNECT" not in line:
                if condition:
                    sys.exit(f"sdf_derate: condition without a path: {line.strip()}")
                lines.append(line)
                continue
            early, late = args.early, args.late
            if "(IOPATH" in line and cell_type in cells:
                early, late = cells[cell_type]
            values = [None if entry.group(0) == "()" else
                      (float(entry.group(1)) * early, float(entry.group(2)) * late)
                      for entry in ENTRY.finditer(line)]
            if not any(values):
                sys.exit(f"sdf_derate: delay not read: {line.strip()}")
            scaled += sum(value is not None for value in values)
            head = line[:ENTRY.search(line).start()].rstrip()
            if "(INTERCONNECT" in line:
                lines.append((head, values))
                continue
            match = IOPATH.match(line)
            if not match:
                sys.exit(f"sdf_derate: path not read: {line.strip()}")
            key = (match.group(1), match.group(2))
            if key in paths:
                known = paths[key]
                for index, value in enumerate(values[:len(known)]):
                    if value and known[index]:
                        known[index] = (min(known[index][0], value[0]), max(known[index][1], value[1]))
                    elif value:
                        known[index] = value
            else:
                paths[key] = values
                lines.append((head, values))
            condition = False
    if not scaled:
        sys.exit(f"sdf_derate: no delay found in {args.sdf}")

    with open(args.out, "w") as out:
        for line in lines:
            if isinstance(line, str):
                out.write(line)
            else:
                head, values = line
                delays = " ".join("()" if value is None else "(%.6f::%.6f)" % value for value in values)
                out.write(f"{head} {delays})\n")
    print(f"sdf_derate: {scaled} delays scaled")


if __name__ == "__main__":
    main()
