#!/usr/bin/env python3
"""Cell count of the top's own logic, the partitions' black boxes left out."""

import argparse
import json
import pathlib
import re
import sys

PARTITIONS = ("lrm_bank", "lrm_hub")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build/lrm_top")
    args = parser.parse_args()
    stats = list(pathlib.Path(args.build).glob("reports/asap7/lrm_top/base/synth_stat.json"))
    if not stats:
        sys.exit(f"no synth_stat.json under {args.build}")
    text = stats[0].read_text()
    stat = json.loads(text[text.index("{"):])
    top = stat["modules"].get("\\lrm_top") or stat["modules"].get("lrm_top")
    cells = top["num_cells_by_type"]

    partitions = {name: cells.get(name, 0) for name in PARTITIONS}
    if partitions != {"lrm_bank": 4, "lrm_hub": 1}:
        sys.exit(f"partitions found: {partitions}")
    own = {name: number for name, number in cells.items() if name not in PARTITIONS}
    flops = sum(number for name, number in own.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(number for name, number in own.items() if name.startswith("ICG"))
    buffers = sum(number for name, number in own.items() if re.match(r"(BUF|TIE)", name))
    slvt = sum(number for name, number in own.items() if name.endswith("_SL"))
    total = sum(own.values())
    print(f"cells            {total}")
    print(f"logic_cells      {total - buffers}  (buffers and ties aside)")
    print(f"flops            {flops}")
    print(f"clock_gates      {gates}")
    print(f"slvt_share_pct   {100.0 * slvt / max(total, 1):.1f}")


if __name__ == "__main__":
    main()
