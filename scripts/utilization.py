#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys
import tomllib

sys.dont_write_bytecode = True

PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_hub"]
CHANNEL_LIMIT_UM = 12.0
# The placed figure must lie within one point of the partition's target.
TOLERANCE = 0.01
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]


class Unreadable(Exception):
    pass


def open_block(path):
    import odb
    if not os.path.exists(path):
        raise Unreadable(f"{path} not found")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for lef in LEFS:
            odb.read_lef(database, str(platform / lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    return chip.getBlock()


# UTILIZATION
# Cells with their scan flops, taps and macros over the core, on the placed
# database before the tree, as the floorplan sizes it. This is the function's
# figure: the spare cells and their ties (spare_*) are summed apart and their
# share of the core is reported beside it.
def areas_of(block):
    scale = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    cells = {}
    spares = [0, 0.0]
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if inst.getName().startswith("spare_"):
            spares[0] += 1
            spares[1] += area
        elif master.isBlock():
            areas["macros"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        elif master.getType() == "CORE":
            areas["cells"] += area
            cells[inst.getName()] = (area, inst)
    core = block.getCoreArea()
    return core.dx() * core.dy() / scale / scale, areas, cells, spares


def growth_kind(inst):
    """What added a cell after placement: the tree, hold repair or other repair."""
    name = inst.getName()
    if name.startswith("hold"):
        return "hold"
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if name.startswith(("clkbuf", "clkload", "clkinv")) or \
            (output and output[0].getNet() is not None and output[0].getNet().getSigType() == "CLOCK"):
        return "tree"
    return "repair"


def utilization(name, placed_path, routed_path):
    placed = open_block(placed_path)
    core_area, areas, placed_cells, spares = areas_of(placed)
    if core_area <= 0 or areas["cells"] == 0:
        raise Unreadable(f"{placed_path}: no core or no cells")
    target = tomllib.loads(pathlib.Path(f"flow/{name}/floorplan.toml").read_text())["utilization"]
    value = sum(areas.values()) / core_area
    ok = abs(value - target) <= TOLERANCE + 1e-9
    print(f"{name:9} {100 * value:6.1f} % {100 * target:6.0f} % {100 * (target - TOLERANCE):5.1f} to "
          f"{100 * (target + TOLERANCE):4.1f} %  core {core_area:8.1f} um2, cells {areas['cells']:.1f}, "
          f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f}  {'PASS' if ok else 'FAIL'}")
    print(f"{'':9} {100 * spares[1] / core_area:6.1f} % spares and their ties ({spares[0]} cells, {spares[1]:.1f} um2), "
          f"{100 * (value + spares[1] / core_area):.1f} % with them (reported)")
    if routed_path:
        routed = open_block(routed_path)
        routed_core, routed_areas, routed_cells, _ = areas_of(routed)
        if routed_core <= 0 or routed_areas["cells"] == 0:
            raise Unreadable(f"{routed_path}: no core or no cells")
        grown = {"tree": [0, 0.0], "hold": [0, 0.0], "repair": [0, 0.0]}
        sizing = 0.0
        removed = 0.0
        for cell, (area, inst) in routed_cells.items():
            if cell in placed_cells:
                sizing += area - placed_cells[cell][0]
            else:
                kind = grown[growth_kind(inst)]
                kind[0] += 1
                kind[1] += area
        for cell, (area, _) in placed_cells.items():
            if cell not in routed_cells:
                removed += area
        routed_value = sum(routed_areas.values()) / routed_core
        parts = ", ".join(f"{kind} +{area:.1f} um2 ({count} cells)" for kind, (count, area) in grown.items())
        print(f"{'':9} {100 * routed_value:6.1f} % routed (reported): {parts}, sizing {sizing:+.1f} um2, "
              f"removed -{removed:.1f} um2")
    return ok


# CHANNELS
# A plain channel is the gap between two partitions that face each other
# with no third partition between them.
def channels(path):
    block = open_block(path)
    scale = block.getDbUnitsPerMicron()
    boxes = {}
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            raise Unreadable(f"{path}: partition {name} missing or not placed")
        box = inst.getBBox()
        boxes[name] = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
    failures = 0
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                axis, gap = "vertical", max(a[1], b[1]) - min(a[3], b[3])
                channel = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            elif min(a[3], b[3]) > max(a[1], b[1]):
                axis, gap = "horizontal", max(a[0], b[0]) - min(a[2], b[2])
                channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                continue
            between = [name for name, box in boxes.items() if name not in (first, second)
                       and box[0] < channel[2] and channel[0] < box[2] and box[1] < channel[3] and channel[1] < box[3]]
            if between or gap <= 0:
                continue
            ok = gap <= CHANNEL_LIMIT_UM
            failures += not ok
            print(f"channel {first}-{second} ({axis} gap) {gap:6.3f} um  {'PASS' if ok else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PLACED[,ROUTED]",
                        help="placed database (.odb) or DEF of a partition, and optionally its routed database")
    parser.add_argument("--top", help="final database of lrm_top, for the channels")
    args = parser.parse_args()

    failures = 0
    try:
        print(f"{'partition':9} {'util':>8} {'target':>8} {'allowed':>14}")
        for item in args.partition:
            name, _, paths = item.partition("=")
            placed_path, _, routed_path = paths.partition(",")
            failures += not utilization(name, placed_path, routed_path)
        if args.top:
            failures += not channels(args.top)
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"utilization: ERROR {error}")
        return 2
    print(f"utilization: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
