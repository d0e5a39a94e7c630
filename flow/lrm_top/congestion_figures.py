#!/usr/bin/env python3
"""Global-route congestion of lrm_top per region, from the heat map's cells."""

import argparse
import csv
import json
from pathlib import Path


def read_cells(path):
    """(x0, y0, x1, y1, percent) for each global-route cell."""
    cells = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            keys = {key.strip().lower(): value for key, value in row.items() if key}
            value = next(float(keys[key]) for key in keys if key.startswith("value"))
            cells.append((float(keys["x0"]), float(keys["y0"]), float(keys["x1"]), float(keys["y1"]), value))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--plan", default="build/lrm_top/plan/floorplan.json")
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())
    cells = read_cells(args.csv)
    if not cells:
        raise SystemExit(f"no congestion data in {args.csv}")

    die_x = plan["die"][2]
    band = plan["band"]
    north = plan["macros"]["u_bank0"]
    south = plan["macros"]["u_bank2"]
    hub = plan["macros"]["u_hub"]
    regions = {
        "top region": plan["top_region"],
        "hub": (hub["x"], hub["y"], hub["x"] + hub["width"], hub["y"] + hub["height"]),
        "north channel": (0.0, band[3], die_x, north["y"]),
        "south channel": (0.0, south["y"] + south["height"], die_x, band[1]),
        "whole die": plan["die"],
    }
    for name, (x0, y0, x1, y1) in regions.items():
        inside = [value for cx0, cy0, cx1, cy1, value in cells
                  if x0 <= (cx0 + cx1) / 2 <= x1 and y0 <= (cy0 + cy1) / 2 <= y1]
        if not inside:
            continue
        over = sum(1 for value in inside if value > 100.0)
        print(f"{name:14} cells {len(inside):6}  mean {sum(inside) / len(inside):5.1f}%  "
              f"max {max(inside):6.1f}%  above 100%: {over}")


if __name__ == "__main__":
    main()
