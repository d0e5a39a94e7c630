#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402

FLAVOURS = ("SL", "L", "R")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^([A-Za-z0-9_]+?)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BLACK_BOXES = re.compile(r"^(fakeram7_\w+|fakeregfile_\w+|lrm_bank|lrm_hub)$")


def flatten(modules, name, blocks, seen=()):
    if name in seen:
        raise NetlistError(f"recursive module {name}")
    cells = Counter()
    for master, count in modules[name].masters.items():
        if master in modules:
            inner = flatten(modules, master, blocks, seen + (name,))
        elif master in blocks:
            inner = blocks[master]
        else:
            inner = Counter({master: 1})
        for key, value in inner.items():
            cells[key] += value * count
    return cells


def classify(cells):
    flavour_count = Counter()
    physical = 0
    black_boxes = Counter()
    for master, count in cells.items():
        match = CELL_NAME.match(master)
        if match:
            base, flavour = match.groups()
            if base.startswith(PHYSICAL_PREFIXES):
                physical += count
            elif flavour in FLAVOURS:
                flavour_count[flavour] += count
            else:
                raise NetlistError(f"cell {master} has an unknown threshold flavour")
        elif BLACK_BOXES.match(master):
            black_boxes[master] += count
        else:
            raise NetlistError(f"cell {master} is neither an ASAP7 standard cell nor a known macro")
    return flavour_count, physical, black_boxes


def load(path, args):
    if path.endswith(".odb"):
        parts = os.path.normpath(path).split(os.sep)
        stem = "_".join(parts[-3:])[:-4]
        path = netlist.odb_to_verilog(path, os.path.join(args.work, stem + ".v"), args.timeout)
    elif not os.path.isfile(path):
        raise NetlistError(f"{path} not found")
    modules = netlist.parse(path)
    top = args.top if args.top in modules else list(modules)[-1]
    return top, modules


def main():
    parser = argparse.ArgumentParser(description="Standard-cell threshold-voltage mix of a netlist or placed database")
    parser.add_argument("design", help="structural Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module, by default the last one in the file")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FILE",
                        help="count a hardened block's cells at each of its instances")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--work", default="build/checks/vt_share")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        blocks = {}
        for item in args.block:
            name, _, path = item.partition("=")
            if not path:
                raise NetlistError(f"--block {item} is not MODULE=FILE")
            block_top, block_modules = load(path, args)
            blocks[name] = flatten(block_modules, block_top, {})
        top, modules = load(args.design, args)
        flavours, physical, black_boxes = classify(flatten(modules, top, blocks))
    except (NetlistError, OSError) as error:
        print(f"vt share: ERROR {error}")
        return 2

    total = sum(flavours.values())
    if total == 0:
        print(f"vt share: ERROR {args.design} has no standard cells")
        return 2
    share = {flavour: 100.0 * flavours[flavour] / total for flavour in FLAVOURS}
    skipped = [f"{physical} tap/fill/decap"] + [f"{count} {name}" for name, count in sorted(black_boxes.items())]
    print(f"{args.design} ({top}{', with ' + ', '.join(blocks) if blocks else ''}): {total} standard cells, "
          + ", ".join(f"{FLAVOUR_NAMES[flavour]} {flavours[flavour]} ({share[flavour]:.1f}%)" for flavour in FLAVOURS)
          + "; not counted: " + ", ".join(skipped))
    if share["SL"] > args.limit:
        print(f"vt share: FAIL, SLVT share {share['SL']:.1f}% is above {args.limit:g}%")
        return 1
    print(f"vt share: PASS, SLVT share {share['SL']:.1f}% (limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
