#!/usr/bin/env python3
"""Holds a level's spare clusters to their plan on a placed or final database.

    openroad -python scripts/spare_check.py --level lrm_hub --odb build/lrm_hub/results/asap7/lrm_hub/base/3_place.odb
    openroad -python scripts/spare_check.py --level lrm_hub --odb .../1_synth.odb --keep u_release.counting --nets-only

Prints one line for each rule and exits 1 when any rule fails, 2 when the
database or the level's settings cannot be read.
"""
import argparse
import collections
import math
import os
import pathlib
import re
import sys

sys.dont_write_bytecode = True

VT = "_ASAP7_75t_L"
PLAIN_MIX = {"nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
             "inv_0": "INVx2", "inv_1": "INVx2", "ao21_0": "AO21x1", "oa21_0": "OA21x2", "ao22_0": "AO22x1",
             "buf_0": "BUFx2", "buf_1": "BUFx4f", "flop_0": "SDFHx1",
             "tielo_0": "TIELOx1", "tielo_1": "TIELOx1", "tiehi_0": "TIEHIx1"}
DENSE_MIX = dict(PLAIN_MIX, flop_1="SDFHx1", nand2_2="NAND2x1", ao21_1="AO21x1", inv_2="INVx2",
                 tielo_2="TIELOx1")
TIE_FANOUT = 13
# The spares' count against every cell of the final layout, spares
# included, as sign-off counts placed cells. Before the tree and the hold
# buffers the share reads higher, so it is only reported there.
SHARE = (0.01, 0.02)
NAME = re.compile(r"^spare_([a-z]+)(\d+)_([a-z]+\d*_\d+)$")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def settings(level):
    """SPARE_GRID and SPARE_DENSE of the level's flow configuration."""
    path = pathlib.Path(f"flow/{level}/config.mk")
    if not path.exists():
        raise Unreadable(f"{path} not found")
    text = path.read_text().replace("\\\n", " ")
    values = dict(re.findall(r"^\s*export\s+(SPARE_\w+)\s*\??=\s*(.*?)\s*$", text, flags=re.M))
    if "SPARE_GRID" not in values:
        raise Unreadable(f"{path} sets no SPARE_GRID")
    columns, rows = (int(value) for value in values["SPARE_GRID"].split())
    dense = {name: int(count) for name, count in re.findall(r"\{\s*(\w+)\s+(\d+)\s", values.get("SPARE_DENSE", ""))}
    return columns * rows, dense


def open_block(path):
    import odb
    if not os.path.exists(path):
        raise Unreadable(f"{path} not found")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]:
            odb.read_lef(database, str(platform / lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    return chip.getBlock()


def kind_of(cluster):
    return "plain" if cluster in ("g", "c") else "dense"


# CLUSTERS
def check_clusters(report, block, grid_count, dense_counts, final):
    clusters = collections.defaultdict(dict)
    strays = []
    cells = 0
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            if inst.getMaster().getType() == "CORE":
                cells += 1
            continue
        match = NAME.match(name)
        if match is None:
            strays.append(name)
            continue
        group, index, role = match.groups()
        clusters[(group, index)][role] = inst
    report.rule("spare names", not strays, f"{len(strays)} spare_* cells outside the naming scheme {strays[:3]}")

    groups = collections.Counter(group for group, _ in clusters)
    expected = dict(dense_counts, g=grid_count)
    wrong = [f"{group} {groups.get(group, 0)} of {count}" for group, count in sorted(expected.items())
             if groups.get(group, 0) != count]
    unknown = sorted(group for group in groups if group not in expected and group != "c")
    report.rule("cluster count", not wrong and not unknown,
                f"{groups.get('g', 0)} grid, {groups.get('c', 0)} channel, "
                f"{sum(groups[group] for group in dense_counts)} dense clusters"
                f"{'; wrong ' + ', '.join(wrong) if wrong else ''}{'; unknown ' + ', '.join(unknown) if unknown else ''}")

    mixes = []
    for (group, index), roles in sorted(clusters.items()):
        mix = PLAIN_MIX if kind_of(group) == "plain" else DENSE_MIX
        found = {role: inst.getMaster().getName() for role, inst in roles.items()}
        if found != {role: cell + VT for role, cell in mix.items()}:
            missing = sorted(set(mix) - set(found))
            extra = sorted(set(found) - set(mix))
            other = sorted(role for role in set(found) & set(mix) if found[role] != mix[role] + VT)
            mixes.append(f"{group}{index} missing {missing} extra {extra} other cell {other}")
    report.rule("cluster mix", not mixes, f"{len(mixes)} of {len(clusters)} clusters off the mix {mixes[:2]}")

    scale = block.getDbUnitsPerMicron()
    centres = []
    for roles in clusters.values():
        boxes = [inst.getBBox() for inst in roles.values() if inst.isPlaced()]
        if boxes:
            centres.append((sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes) / scale,
                            sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes) / scale))
    reach = 0.0
    if centres:
        for inst in block.getInsts():
            if inst.getMaster().getType() != "CORE" or inst.getName().startswith("spare_") or not inst.isPlaced():
                continue
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale
            reach = max(reach, min(math.hypot(x - cx, y - cy) for cx, cy in centres))
    print(f"reach: every placed cell within {reach:.1f} um of a cluster centre")

    logic = [inst for roles in clusters.values() for role, inst in roles.items() if not role.startswith("tie")]
    ties = [inst for roles in clusters.values() for role, inst in roles.items() if role.startswith("tie")]
    share = len(logic) / max(1, cells + len(logic))
    detail = (f"{len(logic)} spares and {len(ties)} ties beside {cells} other cells, {100 * share:.2f}% "
              f"(allowed {100 * SHARE[0]:.0f} to {100 * SHARE[1]:.0f}% on the final layout)")
    if final:
        report.rule("spare share", SHARE[0] <= share <= SHARE[1], detail)
    else:
        print(f"share: {detail}")
    return clusters


# EACH SPARE
def check_spares(report, clusters):
    unplaced, loose, touchable, untied, loaded, overloaded = [], [], [], [], [], []
    for (group, index), roles in sorted(clusters.items()):
        cluster = f"spare_{group}{index}_"
        for role, inst in roles.items():
            name = inst.getName()
            if not inst.isPlaced():
                unplaced.append(name)
            elif not inst.isFixed():
                loose.append(name)
            if not inst.isDoNotTouch():
                touchable.append(name)
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal():
                    source = None if net is None else next((other for other in net.getITerms() if other.isOutputSignal()), None)
                    if source is None or not source.getInst().getName().startswith(cluster + "tielo_"):
                        untied.append(f"{name}/{iterm.getMTerm().getName()}")
                elif iterm.isOutputSignal() and net is not None:
                    if role.startswith("tie") and not net.isDoNotTouch():
                        touchable.append(net.getName())
                    loads = [other for other in net.getITerms() if other != iterm]
                    if role.startswith("tielo"):
                        strangers = [other.getInst().getName() for other in loads
                                     if not other.getInst().getName().startswith(cluster)]
                        if len(loads) > TIE_FANOUT or strangers or net.getBTerms():
                            overloaded.append(f"{name} {len(loads)} loads {strangers[:2]}")
                    elif loads or net.getBTerms():
                        loaded.append(f"{name}/{iterm.getMTerm().getName()}")
    report.rule("spares placed", not unplaced, f"{len(unplaced)} not placed {unplaced[:3]}")
    report.rule("spares fixed", not loose, f"{len(loose)} placed but not fixed {loose[:3]}")
    report.rule("spares and tie nets don't-touch", not touchable, f"{len(touchable)} without don't-touch {touchable[:3]}")
    report.rule("inputs on the cluster's low ties", not untied, f"{len(untied)} inputs elsewhere {untied[:3]}")
    report.rule("outputs open", not loaded, f"{len(loaded)} outputs loaded {loaded[:3]}")
    report.rule(f"low ties at most {TIE_FANOUT} inputs of their own cluster", not overloaded,
                f"{len(overloaded)} ties over {overloaded[:2]}")


# KEPT NETS
def check_kept(report, block, names):
    for name in names:
        net = block.findNet(name)
        if net is None:
            report.rule(f"kept net {name}", False, "no such net")
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        driver = (f"{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()} "
                  f"({drivers[0].getInst().getMaster().getName()})") if drivers else "none"
        report.rule(f"kept net {name}", len(drivers) == 1 and not net.getBTerms() and loads,
                    f"driver {driver}, {len(drivers)} drivers, {len(loads)} loads: "
                    + ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads[:8])
                    + (" ..." if len(loads) > 8 else ""))


# SPARE FLOPS
def flop_table(block, path):
    scale = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if match and match.group(3).startswith("flop"):
            x, y = inst.getLocation()
            rows.append((inst.getName(), f"{x / scale:.2f}", f"{y / scale:.2f}", match.group(1) + match.group(2)))
    rows.sort(key=lambda row: (float(row[2]), float(row[1])))
    header = ("Flop", "x (um)", "y (um)", "Cluster")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    print(f"spare flops: {len(rows)} written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="lrm_bank, lrm_hub or lrm_top")
    parser.add_argument("--odb", required=True, help="placed or final database (.odb), or a DEF")
    parser.add_argument("--keep", action="append", default=[], help="a net that must stay single")
    parser.add_argument("--nets-only", action="store_true", help="only the kept nets, as on the synthesized netlist")
    parser.add_argument("--final", action="store_true", help="the final layout: the spares' share is held to its range")
    parser.add_argument("--flops", help="write the spare flops as a table to this file")
    args = parser.parse_args()

    report = Report()
    try:
        block = open_block(args.odb)
        if not args.nets_only:
            grid_count, dense_counts = settings(args.level)
            clusters = check_clusters(report, block, grid_count, dense_counts, args.final)
            check_spares(report, clusters)
        check_kept(report, block, args.keep)
        if args.flops:
            flop_table(block, args.flops)
    except (Unreadable, OSError, ValueError) as error:
        print(f"spare check ({args.level}): ERROR {error}")
        return 2
    print(f"{report.failed} rules failed")
    print(f"spare check ({args.level}): {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
