#!/usr/bin/env python3
"""Die, band, channels and partition places of lrm_top, written as data for the flow."""

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import interface_ports  # noqa: E402

ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
M6_PITCH = 0.064
ALIGN = 0.432

# PARTITION OUTLINES (first estimates, replaced by the partition flow's own)
BANK_SIZE = (155.0, 57.0)
HUB_AREA = 6350.0


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * grid, 4)


def partition_sizes(path):
    """Bank and hub outlines from the partition plan where it has them."""
    bank = (snap(BANK_SIZE[0], SITE), snap(BANK_SIZE[1], ROW))
    hub = None
    source = {"lrm_bank": "plan estimate", "lrm_hub": "plan estimate"}
    if path.exists():
        outlines = json.loads(path.read_text())
        if "lrm_bank" in outlines:
            bank = tuple(outlines["lrm_bank"]["die_um"])
            source["lrm_bank"] = str(path)
        if "lrm_hub" in outlines:
            hub = tuple(outlines["lrm_hub"]["die_um"])
            source["lrm_hub"] = str(path)
    return bank[0], bank[1], hub, source


def band_height(bank, hub):
    """Height of the middle band from the horizontal wires that run along it."""
    width = {port.name: port.width for port in hub}
    record = width["west_rec_data"] + width["west_rec_status"] + width["west_sel"]
    lane_names = [port.name for port in bank if port.name.startswith(("rl_", "to_"))]
    lane_names += ["rec_take", "rec_ready", "head_wait"]
    lane = sum(width[f"bank0_{name}"] for name in lane_names)
    demand = record + 2 * lane

    # Partition M6 straps: a VDD/VSS pair of 0.288 um with 0.096 um between, every 5.4 um.
    strap_tracks = math.ceil((2 * 0.288 + 0.096 + M6_PITCH) / M6_PITCH)
    m6_free = 1.0 - strap_tracks / (5.4 / M6_PITCH)
    free_per_um = 1.0 / M4_PITCH + m6_free / M6_PITCH

    # At most half of the free M4 and M6 tracks carry the record and the lanes.
    height = snap(2.0 * demand / free_per_um, ROW)
    return height, {"record": record, "lane": lane, "demand": demand,
                    "free_tracks_per_um": round(free_per_um, 2), "m6_free_share": round(m6_free, 3)}


def plan(args):
    top, bank_ports, hub_ports = interface_ports.read()
    bank_w, bank_h, hub_size, source = partition_sizes(Path(args.partitions))
    band, tracks = band_height(bank_ports, hub_ports)
    if hub_size:
        hub_w, hub_h = hub_size
        band = max(band, hub_h)
    else:
        hub_h = band
        hub_w = snap(HUB_AREA / hub_h, SITE)

    # Rows from the south edge up, channels rounded down to whole rows
    margin_y = args.margin
    channel = args.channel
    south_bank_y = snap(margin_y, ROW)
    band_y = snap(south_bank_y + bank_h + channel, ROW, up=False)
    north_bank_y = snap(band_y + band + channel, ROW, up=False)
    height = snap(north_bank_y + bank_h + margin_y, ROW)
    width = round(2 * height, 4)
    north_channel = round(north_bank_y - band_y - band, 4)
    south_channel = round(band_y - south_bank_y - bank_h, 4)

    # The 2:1 outline leaves the east and west margins beside the banks. Partition
    # origins sit on a 0.432 um grid, common to the sites and the M5 tracks, so that
    # pins of every copy, mirrored too, land on tracks.
    margin_x = snap((width - 2 * bank_w - args.gap) / 2, ALIGN)
    east_bank_x = snap(margin_x + bank_w + args.gap, ALIGN, up=False)
    gap = round(east_bank_x - margin_x - bank_w, 4)
    if max(gap, north_channel, south_channel) > args.channel_max or margin_x < margin_y:
        raise SystemExit(f"no 2:1 outline: gap {gap} um, channels {north_channel} {south_channel} um, side margin {margin_x} um")

    # The hub ends where the east banks end, so that its lanes face theirs,
    # rounded down to the partition grid.
    hub_x = snap(east_bank_x + bank_w - hub_w, ALIGN, up=False)
    hub_y = snap(band_y + (band - hub_h) / 2, ROW, up=False)

    places = {
        "u_bank0": (margin_x, north_bank_y, "R0"),
        "u_bank1": (east_bank_x, north_bank_y, "R0"),
        "u_bank2": (margin_x, south_bank_y, "MX"),
        "u_bank3": (east_bank_x, south_bank_y, "MX"),
    }
    result = {
        "source": source,
        "die": [0.0, 0.0, width, height],
        "margin": {"north_south": margin_y, "west": margin_x, "east": round(width - east_bank_x - bank_w, 4)},
        "band": [0.0, band_y, width, round(band_y + band, 4)],
        "channels": {"north": north_channel, "south": south_channel, "between_banks": gap},
        "tracks": tracks,
        "top_region": [margin_y, band_y, hub_x, round(band_y + band, 4)],
        "macros": {},
    }
    for name, (x, y, orient) in places.items():
        result["macros"][name] = {"master": "lrm_bank", "x": x, "y": y, "width": bank_w, "height": bank_h, "orient": orient}
    result["macros"]["u_hub"] = {"master": "lrm_hub", "x": hub_x, "y": hub_y, "width": hub_w, "height": hub_h, "orient": "R0"}
    return result


def write(result, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")

    die = result["die"]
    # Rows and straps stop two rows short of the die edge, clear of the pins.
    inset = 2 * ROW
    core = [die[0] + inset, die[1] + inset, round(die[2] - inset, 4), round(die[3] - inset, 4)]
    lines = [f"DIE_AREA = {' '.join(str(value) for value in die)}",
             f"CORE_AREA = {' '.join(str(value) for value in core)}"]
    (out / "outline.mk").write_text("\n".join(f"export {line}" for line in lines) + "\n")

    tcl = [f"set ::plan_die {{{' '.join(str(value) for value in die)}}}",
           f"set ::plan_band {{{' '.join(str(value) for value in result['band'])}}}",
           f"set ::plan_top_region {{{' '.join(str(value) for value in result['top_region'])}}}"]
    for name, macro in result["macros"].items():
        tcl.append(f"set ::plan_macro({name}) {{{macro['x']} {macro['y']} {macro['orient']} {macro['width']} {macro['height']}}}")
    (out / "partitions.tcl").write_text("\n".join(tcl) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partitions", default="flow/partitions.json")
    parser.add_argument("--out", default="build/lrm_top/plan")
    parser.add_argument("--margin", type=float, default=2.7, help="die edge to partition, um")
    parser.add_argument("--channel", type=float, default=12.0, help="bank row to band, um")
    parser.add_argument("--gap", type=float, default=12.0, help="between the banks of a row, um")
    parser.add_argument("--channel-max", type=float, default=12.0)
    args = parser.parse_args()
    result = plan(args)
    write(result, Path(args.out))
    print(json.dumps({key: result[key] for key in ("source", "die", "margin", "band", "channels", "tracks")}))
    for name, macro in result["macros"].items():
        print(name, macro)


if __name__ == "__main__":
    main()
