#!/usr/bin/env python3
"""Holds a partition's database and flow settings to its floorplan and scan targets.

    openroad -python flow/check_floorplan.py --partition lrm_bank --build build/lrm_bank --stage place
    openroad -python flow/check_floorplan.py --partition lrm_bank --case tests/cases/floorplan_bad

Prints one line for each rule and exits non-zero when any rule fails.
"""
import argparse
import fnmatch
import os
import pathlib
import re
import sys
import tomllib

ALLOWED_ORIENTATIONS = {"R0", "MY"}
PIN_LAYERS = {"south": {"M3", "M5"}, "north": {"M3", "M5"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
# Utilization may exceed the floorplan's by this much once the port buffers
# (global placement) and the repair buffers and resizing (placement) are in.
UTILIZATION_TOLERANCE = {"floorplan": 0.015, "global_place": 0.03, "place": 0.08}
# The last flop of a chain drives scan_out in the functional mode too, inside
# the 150 ps launch budget. 40 um of wire cost about 15 ps at SS.
SCAN_END_DISTANCE = 40.0
# Macros move by up to one M4 track from the edge to put their pins on tracks.
FLUSH_TOLERANCE = 0.048


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def make_settings(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def open_database(args):
    import odb
    database = odb.dbDatabase.create()
    if args.case:
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                    "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]:
            odb.read_lef(database, str(platform / lef))
        odb.read_def(database.getTech(), str(pathlib.Path(args.case) / "floorplan.def"))
    else:
        results = pathlib.Path(args.build) / f"results/asap7/{args.partition}/base"
        name = {"floorplan": "2_floorplan.odb", "global_place": "3_3_place_gp.odb", "place": "3_place.odb"}
        odb.read_db(database, str(results / name[args.stage]))
    return database, database.getChip().getBlock()


def box_um(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


# RULES

def check_utilization(report, block, target, stage):
    scale = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # The function's figure: spare cells and their ties (spare_*) are left out.
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_"):
            continue
        if master.isBlock() or master.getType() in ("CORE", "CORE_WELLTAP"):
            used += master.getWidth() * master.getHeight() / scale / scale
    utilization = used / core_area
    tolerance = UTILIZATION_TOLERANCE[stage]
    ok = (abs(utilization - target) <= tolerance) if stage == "floorplan" else (utilization <= target + tolerance)
    report.rule("utilization", ok, f"{100 * utilization:.1f}% against {100 * target:.0f}% "
                f"(tolerance {100 * tolerance:.1f} points at {stage}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")


def check_macros(report, block, far_edge):
    scale = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), scale)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = []
    for inst in macros:
        box = box_um(inst.getBBox(), scale)
        orient = inst.getOrient()
        report.rule(f"macro orientation {inst.getName()}", orient in ALLOWED_ORIENTATIONS, orient)
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        report.rule(f"macro inside core {inst.getName()}", inside and inst.isPlaced(), f"{box}")
        flush = {"north": abs(box[3] - core[3]), "south": abs(box[1] - core[1])}[far_edge]
        report.rule(f"macro on the {far_edge} edge {inst.getName()}", flush <= FLUSH_TOLERANCE + 1e-6,
                    f"{flush:.3f} um off the edge")
        boxes.append((inst.getName(), box))
    overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                if box_a[0] < box_b[2] - 1e-6 and box_b[0] < box_a[2] - 1e-6
                and box_a[1] < box_b[3] - 1e-6 and box_b[1] < box_a[3] - 1e-6]
    report.rule("macros do not overlap", not overlaps, f"{len(overlaps)} overlaps {overlaps[:3]}")
    return boxes


def check_keepouts(report, block, macro_boxes, halo, placed):
    scale = block.getDbUnitsPerMicron()
    if not macro_boxes:
        return
    partial = [box_um(blockage.getBBox(), scale) for blockage in block.getBlockages()
               if blockage.isSoft()]
    ordered = sorted(macro_boxes, key=lambda item: item[1][0])
    for (name_a, box_a), (name_b, box_b) in zip(ordered[0::2], ordered[1::2]):
        covered = any(box[0] <= box_a[2] + 0.1 and box[2] >= box_b[0] - 0.1 for box in partial)
        report.rule(f"hold-buffer room between {name_a} and {name_b}", covered,
                    f"channel {box_b[0] - box_a[2]:.2f} um, {'a' if covered else 'no'} soft blockage")
    if not placed:
        return
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = box_um(inst.getBBox(), scale)
        for name, macro in macro_boxes:
            if (box[0] < macro[2] + halo and macro[0] - halo < box[2]
                    and box[1] < macro[3] + halo and macro[1] - halo < box[3]):
                intruders.append(inst.getName())
    report.rule("pin-access halo around macros", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")


def pin_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(report, block, pin_rules, max_layer):
    scale = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), scale)
    expected = {}
    for edge_rules in pin_rules:
        for group in edge_rules["groups"]:
            for pattern in group["ports"]:
                expected.setdefault(pattern, edge_rules["edge"])
    wrong, unplaced, layers = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        edge = next((edge for pattern, edge in expected.items() if fnmatch.fnmatchcase(base, pattern)), None)
        pins = list(bterm.getBPins())
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        actual = pin_edge(box_um(shape, scale), die)
        if edge is None or actual != edge:
            wrong.append(f"{name} on {actual}, wanted {edge}")
        if layer not in PIN_LAYERS[actual] or LAYER_ORDER.index(layer) > LAYER_ORDER.index(max_layer):
            layers.append(f"{name} on {layer}")
    report.rule("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.rule("pin sides", not wrong, f"{len(wrong)} on the wrong edge {wrong[:3]}")
    report.rule("pin layers", not layers, f"{len(layers)} on a wrong layer {layers[:3]}")


def check_layers(report, block, settings):
    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.rule("routing layers in the flow", max_layer == "M6" and settings.get("MIN_ROUTING_LAYER") == "M2",
                f"{settings.get('MIN_ROUTING_LAYER')} to {max_layer}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index("M6"):
                    high.add(layer.getName())
    report.rule("grid layers", not high, f"supply wires above M6: {sorted(high)}")
    supply_pins = {bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   and bterm.getBPins() and bterm.getBPins()[0].getBoxes()}
    report.rule("supply pins on M6", supply_pins == {"M6"}, f"{sorted(supply_pins)}")
    return max_layer


def check_supplies(report, block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.rule("supply pins connected", not open_pins, f"{len(open_pins)} open {open_pins[:3]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """The port that clocks a register, through clock gates and buffers."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        name = inst.getMaster().getName()
        iterm = inst.findITerm("CLK") if name.startswith("ICG") else inst.findITerm("A")
        if iterm is None:
            return None
    return None


def pin_distance(block, port, inst):
    scale = block.getDbUnitsPerMicron()
    pin = block.findBTerm(port).getBPins()[0].getBBox()
    box = inst.getBBox()
    return (abs((pin.xMin() + pin.xMax()) - (box.xMin() + box.xMax())) / 2
            + abs((pin.yMin() + pin.yMax()) - (box.yMin() + box.yMax())) / 2) / scale


def check_chains(report, block, count, max_length):
    # Spare flops (spare_*) have their clock and scan pins on a low tie and
    # join no chain until a metal-only fix uses them.
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                  and not inst.getName().startswith("spare_")}
    chains = []
    seen = set()
    for index in range(count):
        port = block.findBTerm(f"scan_out[{index}]")
        chain, problem = [], None
        net = port.getNet() if port else None
        for _ in range(len(scan_flops) + 4096):
            if net is None:
                problem = "open"
                break
            if any(b.getName() == f"scan_in[{index}]" for b in net.getBTerms()):
                break
            source = driver(net)
            if source is None:
                problem = f"undriven net {net.getName()}"
                break
            inst = source.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                chain.append(inst)
                net = inst.findITerm("SI").getNet()
            elif PASS_THROUGH.match(master):
                net = inst.findITerm("A").getNet()
            else:
                problem = f"chain passes {master} {inst.getName()}"
                break
        roots = {clock_root(inst.findITerm("CLK")) for inst in chain}
        seen.update(inst.getName() for inst in chain)
        chains.append(len(chain))
        report.rule(f"scan chain {index}", problem is None and len(chain) <= max_length and len(roots) == 1,
                    f"{len(chain)} flops, clocks {sorted(str(r) for r in roots)}{', ' + problem if problem else ''}")
        if chain:
            first = pin_distance(block, f"scan_in[{index}]", chain[-1])
            last = pin_distance(block, f"scan_out[{index}]", chain[0])
            report.rule(f"scan chain {index} ends", max(first, last) <= SCAN_END_DISTANCE,
                        f"first flop {first:.1f} um from scan_in, last {last:.1f} um from scan_out "
                        f"(at most {SCAN_END_DISTANCE:.0f})")
    missing = scan_flops - seen
    report.rule("every scan flop on a chain", not missing, f"{len(missing)} off the chains {sorted(missing)[:3]}")
    report.rule("chain count", len(chains) == count and all(chains), f"{chains} against {count} chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--build")
    parser.add_argument("--stage", default="floorplan", choices=sorted(UTILIZATION_TOLERANCE))
    parser.add_argument("--case", help="a folder with floorplan.def, checked as a floorplan")
    args = parser.parse_args()

    floorplan = tomllib.loads(pathlib.Path(f"flow/{args.partition}/floorplan.toml").read_text())
    settings = make_settings("flow/common/settings.mk")
    database, block = open_database(args)
    report = Report()
    placed = args.stage != "floorplan"

    check_utilization(report, block, floorplan["utilization"], args.stage)
    macro_boxes = check_macros(report, block, floorplan.get("macros", {}).get("edge", "north"))
    check_keepouts(report, block, macro_boxes, float(settings.get("MACRO_ROWS_HALO_X", "2")) - 0.2,
                   args.stage == "place")
    max_layer = check_layers(report, block, settings)
    check_pins(report, block, floorplan["pins"], max_layer)
    check_supplies(report, block)
    if placed:
        check_chains(report, block, int(settings["SCAN_CHAINS"]), int(settings["SCAN_MAX_LENGTH"]))

    print(f"{report.failed} rules failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
