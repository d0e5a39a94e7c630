#!/usr/bin/env python3
"""Cell, flop, clock-gate and Vt counts of a synthesized partition."""
import argparse
import json
import pathlib
import re
import sys

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def classify(cell_type):
    if cell_type.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell_type):
        return "flop"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    return "logic"


def count(stat):
    modules = stat["modules"]
    top = stat.get("top") or next(iter(modules))
    cells = modules[top]["num_cells_by_type"]
    kinds = {"logic": 0, "flop": 0, "clock_gate": 0, "macro": 0}
    vts = {name: 0 for name in VT_SUFFIX.values()}
    for cell_type, number in cells.items():
        kinds[classify(cell_type)] += number
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell_type)
        if match:
            vts[VT_SUFFIX[match.group(1)]] += number
    standard = kinds["logic"] + kinds["flop"] + kinds["clock_gate"]
    return {
        "cells": standard,
        "logic_cells": kinds["logic"],
        "flops": kinds["flop"],
        "clock_gates": kinds["clock_gate"],
        "macros": kinds["macro"],
        "vt": vts,
        "slvt_share_pct": round(100.0 * vts["SLVT"] / max(standard, 1), 1),
        "area_um2": modules[top].get("area"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build/<partition>")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    stats = list(build.glob("reports/asap7/*/base/synth_stat.json"))
    if not stats:
        sys.exit(f"no synth_stat.json under {build}")
    text = stats[0].read_text()
    summary = count(json.loads(text[text.index("{"):]))
    (build / "synth_cells.json").write_text(json.dumps(summary, indent=2) + "\n")
    for key, value in summary.items():
        print(f"{key:16} {value}")
    if summary["slvt_share_pct"] >= 35.0:
        print("SLVT share at or above the 35% limit")


if __name__ == "__main__":
    main()
