#!/usr/bin/env python3
"""Global-route congestion of lrm_top as a PNG, with the partition outlines, and its figures per region."""

import argparse
import csv
import json
import struct
import zlib
from pathlib import Path

SCALE = 4  # pixels per um
RAMP = [(0.0, (20, 20, 60)), (50.0, (30, 120, 200)), (80.0, (60, 190, 80)),
        (95.0, (240, 220, 40)), (100.0, (230, 120, 30)), (120.0, (220, 20, 20))]


def colour(value):
    if value <= RAMP[0][0]:
        return RAMP[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())
    cells = read_cells(args.csv)

    _, _, die_x, die_y = plan["die"]
    width, height = round(die_x * SCALE), round(die_y * SCALE)
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for y in range(max(0, round(y0 * SCALE)), min(height, round(y1 * SCALE))):
            row = height - 1 - y
            for x in range(max(0, round(x0 * SCALE)), min(width, round(x1 * SCALE))):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(rgb)

    # outlines of the partitions and the band
    boxes = [(m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for m in plan["macros"].values()]
    boxes.append(tuple(plan["band"]))
    for x0, y0, x1, y1 in boxes:
        left, right = round(x0 * SCALE), min(width - 1, round(x1 * SCALE))
        bottom, top = round(y0 * SCALE), min(height - 1, round(y1 * SCALE))
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"
    write_png(args.out, width, height, pixels)

    # figures of the top region and the hub, both in the band
    band = plan["band"]
    region = plan["top_region"]
    for name, (x0, y0, x1, y1) in (("top region", region), ("band", band),
                                   ("north channel", (0, band[3], die_x, plan["macros"]["u_bank0"]["y"])),
                                   ("south channel", (0, plan["macros"]["u_bank2"]["y"] + plan["macros"]["u_bank2"]["height"], die_x, band[1]))):
        inside = [value for cx0, cy0, cx1, cy1, value in cells
                  if x0 <= (cx0 + cx1) / 2 <= x1 and y0 <= (cy0 + cy1) / 2 <= y1]
        if inside:
            over = sum(1 for value in inside if value > 100.0)
            print(f"{name:14} cells {len(inside):5}  mean {sum(inside) / len(inside):5.1f}%  max {max(inside):6.1f}%  over 100%: {over}")


if __name__ == "__main__":
    main()
