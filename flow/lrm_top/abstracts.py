#!/usr/bin/env python3
"""Placeholder LEF and Liberty views of lrm_bank and lrm_hub at their planned size and pin edges."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import interface_ports  # noqa: E402

M4 = {"name": "M4", "offset": 0.012, "pitch": 0.048, "width": 0.024}
M5 = {"name": "M5", "offset": 0.012, "pitch": 0.048, "width": 0.024}
M6 = {"name": "M6", "offset": 0.016, "pitch": 0.064, "width": 0.032}
PIN_DEPTH = 0.4
EDGE_STRIP = 0.5      # OBS stops short of an edge that has pins on that layer
EDGE_PITCH = 4        # tracks between pins on a long edge
SIDE_PITCH = 2        # tracks between pins on a short edge

# Partition M6 supply straps, pins of the partition's own grid
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513

# Timing stub, ps and fF. Every partition pin meets a register: an output is
# valid 150 ps after the clock and an input is needed 470 ps before the next
# one. The hub's top-level ports and record inputs keep what its own port
# budgets leave: returns 320 ps, release credit and link 520 ps, the west
# record 370 ps and the east records 570 ps. The fast figures scale the same
# split by 0.4.
SETUP = {"ret_": 320.0, "rel_": 520.0, "west_rec_": 370.0, "bank1_rec_": 570.0, "bank3_rec_": 570.0}
STUB = {
    "slow": {"clock_to_output": 150.0, "setup": 470.0, "scale": 1.0, "hold": 20.0, "slew": 30.0},
    "fast": {"clock_to_output": 60.0, "setup": 190.0, "scale": 0.4, "hold": 20.0, "slew": 15.0},
}

# Estimated insertion delay from the partition's clock pin to its registers,
# root gate included, written as clock tree path arcs as a timing model of the
# routed block carries them, so that the top's tree balances against it. The
# pin figures above then move by it: outputs later, inputs needed earlier.
INSERTION = {"slow": (235.0, 250.0), "fast": (130.0, 140.0)}
PIN_CAP = 1.0
CLOCK_CAP = 4.0
UNTIMED_INPUTS = {"test_mode"}


def track(value, layer, up=True):
    """The nearest track of a layer at or beyond value (absolute um)."""
    steps = (value - layer["offset"]) / layer["pitch"]
    steps = int(steps) + (1 if up and steps != int(steps) else 0)
    return round(layer["offset"] + steps * layer["pitch"], 4)


class Edge:
    """Pins along one edge of a partition, in absolute die coordinates."""

    def __init__(self, side, layers, start, stop, origin):
        self.side = side
        self.layers = layers
        self.start = start
        self.stop = stop
        self.origin = origin
        self.pins = []

    def place(self, bits, start, pitch_tracks):
        layer = self.layers[0]
        position = track(max(start, self.start), layer)
        for bit in bits:
            if position > self.stop:
                raise SystemExit(f"{self.side} edge full at {bit}")
            self.pins.append((bit, layer, position))
            position = round(position + pitch_tracks * layer["pitch"], 4)
        return position

    def place_interleaved(self, bits):
        """Alternate two layers on a short edge, each on its own tracks."""
        positions = []
        for layer in self.layers:
            position = track(self.start, layer)
            while position <= self.stop:
                positions.append((position, layer))
                position = round(position + SIDE_PITCH * layer["pitch"], 4)
        positions.sort(key=lambda item: item[0])
        # keep pins of different layers apart by at least a track
        usable = []
        for position, layer in positions:
            if usable and position - usable[-1][0] < 0.04:
                continue
            usable.append((position, layer))
        if len(bits) > len(usable):
            raise SystemExit(f"{self.side} edge holds {len(usable)} pins, needs {len(bits)}")
        spread = len(usable) / len(bits)
        for number, bit in enumerate(bits):
            position, layer = usable[int(number * spread)]
            self.pins.append((bit, layer, position))


def bits_of(ports, names):
    bits = []
    for port in ports:
        if port.name in names:
            bits.extend(port.bits())
    return bits


def bank_groups(bank):
    """West to east along the bank's band edge: admit, record, control, return lane."""
    admit = [port.name for port in bank if port.name.startswith("bc_")]
    record = ["rec_ready", "rec_take", "rec_data", "rec_status", "head_wait"]
    lane = [port.name for port in bank if port.name.startswith(("rl_", "to_"))]
    control = [port.name for port in bank if port.name not in admit + record + lane]
    return [("admit", admit), ("record", record), ("control", control), ("lane", lane)]


def bank_pins(bank, macro):
    """Pins on the south edge of the R0 bank, so the band edge of every copy."""
    edge = Edge("south", [M5], macro["x"] + 1.0, macro["x"] + macro["width"] - 1.0, macro)
    position = edge.start
    for group, names in bank_groups(bank):
        position = edge.place(bits_of(bank, names), position, EDGE_PITCH)
        position += 2.0
    return [edge]


def planned_pins(entry, macro):
    """Edges from the partition plan's own pin list, in absolute coordinates."""
    layers = {"M4": M4, "M5": M5, "M6": M6}
    edges = {}
    for bit, (side, layer, x, y) in entry["pins"].items():
        edge = edges.setdefault(side, Edge(side, [], 0.0, 0.0, macro))
        if layers[layer] not in edge.layers:
            edge.layers.append(layers[layer])
        position = macro["x"] + x if side in ("north", "south") else macro["y"] + y
        edge.pins.append((bit, layers[layer], round(position, 4)))
    return list(edges.values())


def group_span(edges, bits):
    """First and last position of a set of pins."""
    positions = [position for edge in edges for bit, _, position in edge.pins if bit in bits]
    return min(positions), max(positions)


def hub_pins(hub, bank, macro, bank_edges, plan):
    """Hub pins under the pins they meet: banks north and south, returns north, records west, release east."""
    x0 = macro["x"]
    x1 = macro["x"] + macro["width"]
    y0 = macro["y"]
    y1 = macro["y"] + macro["height"]
    north = Edge("north", [M5], x0 + 1.0, x1 - 1.0, macro)
    south = Edge("south", [M5], x0 + 1.0, x1 - 1.0, macro)
    west = Edge("west", [M4, M6], y0 + 0.5, y1 - 0.5, macro)
    east = Edge("east", [M4, M6], y0 + 0.5, y1 - 0.5, macro)

    lane_names = [port.name[len("bank0_"):] for port in hub if port.name.startswith("bank0_")
                  and port.name[len("bank0_"):].startswith(("rl_", "to_"))] + ["head_wait"]
    handshake = ["rec_ready", "rec_take"]
    record_names = handshake + ["rec_data", "rec_status"]
    lane_span = group_span(bank_edges, bits_of(bank, lane_names))
    record_span = group_span(bank_edges, bits_of(bank, record_names))
    for number, edge in (("0", north), ("1", north), ("2", south), ("3", south)):
        column = plan["macros"][f"u_bank{number}"]["x"] - plan["macros"]["u_bank0"]["x"]
        if number in "13":
            edge.place(bits_of(hub, [f"bank{number}_{name}" for name in record_names]), record_span[0] + column, EDGE_PITCH)
            names = lane_names
        else:
            # the west pair's record goes to the top's multiplexer, only its handshake comes here
            names = handshake + lane_names
        edge.place(bits_of(hub, [f"bank{number}_{name}" for name in names]), lane_span[0] + column, EDGE_PITCH)

    # Returns come down on M7 over the north banks into the gap between the two lane groups.
    returns = [port.name for port in hub if port.name.startswith("ret_")]
    used = sorted(position for _, _, position in north.pins)
    gaps = [(low, high) for low, high in zip([north.start] + used, used + [north.stop]) if high - low > 2.0]
    needed = len(bits_of(hub, returns)) * SIDE_PITCH * M5["pitch"]
    low, high = max(gaps, key=lambda item: item[1] - item[0])
    if high - low < needed + 2.0:
        raise SystemExit("no room for the return pins on the hub's north edge")
    north.place(bits_of(hub, returns), (low + high - needed) / 2, SIDE_PITCH)

    release = [port.name for port in hub if port.name.startswith("rel_")]
    east.place_interleaved(bits_of(hub, release))

    # West pair record, clock, reset and scan face the top region; configuration
    # and events take the south edge west of the bank 2 lane.
    slow = [port.name for port in hub if port.name.startswith("cfg_") or port.name.endswith("_event")
            or port.name == "links_up"]
    placed = set(bits_of(hub, returns + release + slow))
    for edge in (north, south):
        placed.update(bit for bit, _, _ in edge.pins)
    rest = [bit for port in hub for bit in port.bits() if bit not in placed]
    west.place_interleaved(rest)
    first_lane = min(position for _, _, position in south.pins)
    if south.start + len(bits_of(hub, slow)) * SIDE_PITCH * M5["pitch"] > first_lane - 1.0:
        raise SystemExit("no room for configuration pins on the hub's south edge")
    south.place(bits_of(hub, slow), south.start, SIDE_PITCH)
    return [north, south, west, east]


def rect(edge, layer, position, macro):
    """A pin shape in the macro's own R0 coordinates."""
    half = layer["width"] / 2
    width, height = macro["width"], macro["height"]
    if edge.side in ("north", "south"):
        x = position - macro["x"]
        y = 0.0 if edge.side == "south" else height - PIN_DEPTH
        return (x - half, y, x + half, y + PIN_DEPTH)
    y = position - macro["y"]
    x = 0.0 if edge.side == "west" else width - PIN_DEPTH
    return (x, y - half, x + PIN_DEPTH, y + half)


def write_lef(path, master, macro, ports, edges):
    direction = {}
    for port in ports:
        for bit in port.bits():
            direction[bit] = {"in": "INPUT", "out": "OUTPUT"}[port.direction]
    width, height = macro["width"], macro["height"]
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {master}",
           "  CLASS BLOCK ;", f"  ORIGIN 0 0 ;", f"  FOREIGN {master} 0 0 ;",
           f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    shapes = []
    for edge in edges:
        for bit, layer, position in edge.pins:
            shapes.append((bit, layer["name"], rect(edge, layer, position, macro)))
    shapes.sort(key=lambda item: item[0])
    for bit, layer, (llx, lly, urx, ury) in shapes:
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        out += [f"  PIN {bit}", f"    DIRECTION {direction[bit]} ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {layer} ;", f"        RECT {llx:.3f} {lly:.3f} {urx:.3f} {ury:.3f} ;",
                "    END", f"  END {bit}"]
    for net, shift in (("VDD", 0.0), ("VSS", STRAP_WIDTH + STRAP_SPACING)):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT",
                "      LAYER M6 ;"]
        y = STRAP_OFFSET + shift
        while y + STRAP_WIDTH < height - 0.5:
            out.append(f"        RECT 1.000 {y:.3f} {width - 1.0:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        out += ["    END", f"  END {net}"]

    pin_sides = {layer["name"]: set() for layer in (M4, M5, M6)}
    for edge in edges:
        if edge.pins:
            for layer in edge.layers:
                pin_sides[layer["name"]].add(edge.side)
    out.append("  OBS")
    for number in range(1, 7):
        name = f"M{number}"
        sides = pin_sides.get(name, set())
        llx = EDGE_STRIP if "west" in sides else 0.0
        lly = EDGE_STRIP if "south" in sides else 0.0
        urx = width - (EDGE_STRIP if "east" in sides else 0.0)
        ury = height - (EDGE_STRIP if "north" in sides else 0.0)
        out += [f"    LAYER {name} ;", f"      RECT {llx:.3f} {lly:.3f} {urx:.3f} {ury:.3f} ;"]
    out += ["  END", f"END {master}", "END LIBRARY", ""]
    Path(path).write_text("\n".join(out))


def write_lib(path, master, macro, ports, corner):
    out = [f"library ({master}_{corner}) {{",
           "  delay_model : table_lookup ;",
           '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
           '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
           "  capacitive_load_unit (1, ff) ;",
           "  default_max_transition : 320 ;",
           "  nom_process : 1 ;", "  nom_temperature : 25 ;", "  nom_voltage : 0.7 ;"]
    widths = sorted({port.width for port in ports if port.width > 1})
    for width in widths:
        out += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                "    downto : true ;", "  }"]
    out += [f"  cell ({master}) {{", f"    area : {macro['width'] * macro['height']:.3f} ;",
            "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;"]
    out += ['    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }',
            '    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }']

    stub = STUB[corner]

    early, late = INSERTION[corner]

    def timing(port):
        if port.name == "clk":
            tree = []
            for kind, value in (("min", early), ("max", late)):
                tree += [f'      timing () {{ related_pin : "clk" ; timing_type : {kind}_clock_tree_path ;',
                         f"        cell_rise (scalar) {{ values (\"{value}\") ; }}",
                         f"        cell_fall (scalar) {{ values (\"{value}\") ; }} }}"]
            return [f"      capacitance : {CLOCK_CAP} ;", "      clock : true ;"] + tree
        if port.direction == "in":
            if port.name in UNTIMED_INPUTS:
                return [f"      capacitance : {PIN_CAP} ;"]
            setup = stub["setup"]
            for prefix, value in SETUP.items():
                if port.name.startswith(prefix):
                    setup = round(value * stub["scale"], 1)
            setup = round(setup - late, 1)
            hold = round(stub["hold"] + late, 1)
            return [f"      capacitance : {PIN_CAP} ;",
                    '      timing () { related_pin : "clk" ; timing_type : setup_rising ;',
                    f"        rise_constraint (scalar) {{ values (\"{setup}\") ; }}",
                    f"        fall_constraint (scalar) {{ values (\"{setup}\") ; }} }}",
                    '      timing () { related_pin : "clk" ; timing_type : hold_rising ;',
                    f"        rise_constraint (scalar) {{ values (\"{hold}\") ; }}",
                    f"        fall_constraint (scalar) {{ values (\"{hold}\") ; }} }}"]
        return ["      max_capacitance : 60 ;",
                '      timing () { related_pin : "clk" ; timing_type : rising_edge ;',
                f"        cell_rise (scalar) {{ values (\"{stub['clock_to_output'] + early}\") ; }}",
                f"        cell_fall (scalar) {{ values (\"{stub['clock_to_output'] + early}\") ; }}",
                f"        rise_transition (scalar) {{ values (\"{stub['slew']}\") ; }}",
                f"        fall_transition (scalar) {{ values (\"{stub['slew']}\") ; }} }}"]

    for port in ports:
        direction = {"in": "input", "out": "output"}[port.direction]
        body = [f"      direction : {direction} ;"] + timing(port)
        if port.width == 1:
            out += [f"    pin ({port.name}) {{"] + body + ["    }"]
        else:
            out += [f"    bus ({port.name}) {{", f"      bus_type : bus{port.width} ;"] + body + ["    }"]
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default="build/lrm_top/plan/floorplan.json")
    parser.add_argument("--partitions", default="flow/partitions.json")
    parser.add_argument("--out", default="build/lrm_top/abstracts")
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())
    partitions = Path(args.partitions)
    planned = json.loads(partitions.read_text()) if partitions.exists() else {}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    _, bank, hub = interface_ports.read()
    bank_macro = plan["macros"]["u_bank0"]
    hub_macro = plan["macros"]["u_hub"]
    if "pins" in planned.get("lrm_bank", {}):
        bank_edges = planned_pins(planned["lrm_bank"], bank_macro)
    else:
        bank_edges = bank_pins(bank, bank_macro)
    if "pins" in planned.get("lrm_hub", {}):
        hub_edges = planned_pins(planned["lrm_hub"], hub_macro)
    else:
        hub_edges = hub_pins(hub, bank, hub_macro, bank_edges, plan)

    for master, macro, ports, edges in (("lrm_bank", bank_macro, bank, bank_edges), ("lrm_hub", hub_macro, hub, hub_edges)):
        missing = {bit for port in ports for bit in port.bits()} - {bit for edge in edges for bit, _, _ in edge.pins}
        if missing:
            raise SystemExit(f"{master}: ports with no pin: {sorted(missing)[:8]}")
        source = "partition plan" if "pins" in planned.get(master, {}) else "generated"
        write_lef(out / f"{master}.lef", master, macro, ports, edges)
        for corner in ("slow", "fast"):
            write_lib(out / f"{master}_{corner}.lib", master, macro, ports, corner)
        print(master, source, {edge.side: len(edge.pins) for edge in edges})


if __name__ == "__main__":
    main()
