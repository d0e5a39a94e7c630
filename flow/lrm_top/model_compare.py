#!/usr/bin/env python3
"""Holds the top's timing model to flat timing at its pins, interface by interface."""

import argparse
import fnmatch
import re
import sys

INTERFACES = (
    ("admit, west", ("adm_*",)),
    ("returns, north", ("ret_*",)),
    ("release, east", ("rel_*",)),
    ("AHB, south", ("ahb_*",)),
    ("AHB reset", ("hresetn",)),
    ("scan", ("scan_in*", "scan_out*")),
)
# In the functional mode these ports are held only by set_max_delay
# -ignore_clock_latency, a bound that no Liberty arc carries, so their
# figures are printed and not judged.
BOUNDED = ("AHB reset", "scan")
FIGURES = ("setup", "hold", "output")
TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[0-9.]+(?:e-?[0-9]+)?|[{}():;,]')


class Unread(Exception):
    pass


# LIBERTY
# Groups and attributes as nested dictionaries; enough of the format for
# the files that write_timing_model writes.
def liberty_groups(text):
    tokens = [token.strip('"') for token in TOKEN.findall(re.sub(r"\\\n", " ", text))]
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attributes"][name] = "".join(tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [value for value in tokens[position + 1:close] if value != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["attributes"][name] = values
                    position += 1
            else:
                raise Unread(f"unexpected {tokens[position]!r} after {name}")
        raise Unread("unterminated group")

    if tokens[:2] != ["library", "("]:
        raise Unread("no library group")
    close = tokens.index(")")
    position = close + 2
    return group("library", tokens[2:close])


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def table_value(table, load):
    values = numbers(table["attributes"]["values"])
    if "index_1" not in table["attributes"]:
        return values[0]
    index = numbers(table["attributes"]["index_1"])
    if len(index) != len(values):
        raise Unread("table index and values differ in length")
    upper = next((i for i in range(1, len(index)) if index[i] >= load), len(index) - 1)
    lower = upper - 1
    fraction = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def model_figures(path, loads):
    library = liberty_groups(open(path).read())
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unread(f"{len(cells)} cells in {path}")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins.extend(member for member in group["groups"] if member["kind"] == "pin")
    figures = {}
    for pin in pins:
        port = pin["arguments"][0]
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind.startswith("setup_") or kind.startswith("hold_"):
                figure = kind.split("_")[0]
                value = max(table_value(tables[edge], 0) for edge in ("rise_constraint", "fall_constraint")
                            if edge in tables)
            elif kind in ("rising_edge", "falling_edge"):
                if port not in loads:
                    raise Unread(f"no load given for {port}")
                figure = "output"
                value = max(table_value(tables[edge], loads[port]) for edge in ("cell_rise", "cell_fall")
                            if edge in tables)
            else:
                continue
            key = (figure, port)
            figures[key] = max(value, figures.get(key, value))
    return figures


# FLAT TIMING
# Each report holds the worst path of one bus for each path group, in
# full_clock format. The
# figures are those of the model: setup and hold at the pin against the
# clock edge at the clock pin, without uncertainty, and the clock-to-output
# delay from that edge.
def column(line, field):
    parts = line.split()
    if field == "delay":
        return float(parts[0])
    return float(parts[1] if len(parts) > 1 and re.match(r"-?[0-9.]+$", parts[1]) else parts[0])


def flat_figure(figure, port, lines):
    values = {"uncertainty": 0.0, "pessimism": 0.0}
    arrived = False
    for number, line in enumerate(lines):
        text = line.strip()
        if re.search(r"clock \S+ \((rise|fall) edge\)$", text):
            values["arrived_edge" if arrived else "launch"] = column(line, "time")
        elif text.endswith("input external delay"):
            values["port"] = column(lines[number + 1], "time")
        elif text.endswith("data arrival time") and not arrived:
            values["arrival"] = column(line, "time")
            arrived = True
        elif text.endswith("clock uncertainty"):
            values["uncertainty"] = column(line, "delay")
        elif text.endswith("clock reconvergence pessimism"):
            values["pessimism"] = column(line, "delay")
        elif re.search(r"^-?[0-9.]+\s+-?[0-9.]+\s+max_delay$", text):
            values["arrived_edge"] = column(line, "delay")
        elif text.endswith("data required time") and "required" not in values:
            values["required"] = column(line, "time")
        elif text.endswith(("slack (MET)", "slack (VIOLATED)")):
            values["slack"] = column(line, "time")
    if figure == "output":
        # A path under set_max_delay -ignore_clock_latency starts at the
        # register's clock pin at 0 ps, with no clock line.
        values.setdefault("launch", 0.0)
        needed = ("arrival",)
    else:
        needed = ("port", "arrival", "arrived_edge", "required", "slack")
    missing = [name for name in needed if name not in values]
    if missing:
        raise Unread(f"{figure} path of {port}: no {', '.join(missing)}")
    if figure == "output":
        return values["arrival"] - values["launch"]
    data = values["arrival"] - values["port"]
    edge = values["arrived_edge"] + values["pessimism"] + values["uncertainty"]
    if figure == "setup":
        check = values["required"] - values["arrival"]
        result = data - values["required"] + edge
    else:
        check = values["arrival"] - values["required"]
        result = values["required"] - edge - data
    if abs(check - values["slack"]) > 0.01:
        raise Unread(f"{figure} path of {port}: slack {values['slack']} against {check:.3f}")
    return result


def flat_figures(path):
    figures, loads, reports = {}, {}, 0
    blocks = re.split(r"^Figure: ", open(path).read(), flags=re.M)
    for line in blocks[0].splitlines():
        match = re.match(r"Load: (\S+) ([0-9.]+)$", line)
        if match:
            loads[match.group(1)] = float(match.group(2))
        elif line.strip() and not line.startswith("#"):
            raise Unread(f"line not read: {line}")
    for block in blocks[1:]:
        lines = block.splitlines()
        figure, port = lines[0].split()
        if figure not in FIGURES:
            raise Unread(f"unknown figure {figure}")
        starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
        for start, end in zip(starts, starts[1:] + [len(lines)]):
            value = flat_figure(figure, port, lines[start:end])
            figures[(figure, port)] = max(value, figures.get((figure, port), value))
            reports += 1
    if not reports:
        raise Unread(f"no path in {path}")
    return figures, loads


# COMPARISON
def worst(figures, patterns, figure):
    found = [(value, port) for (kind, port), value in figures.items()
             if kind == figure and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    return max(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("flat", help="flat path reports of handoff_views.tcl")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    try:
        flat, loads = flat_figures(args.flat)
        model = model_figures(args.liberty, loads)
    except (Unread, OSError, KeyError, ValueError, IndexError) as error:
        print(f"model_compare: {error}")
        sys.exit(2)

    failures = 0
    print(f"{'interface':16} {'figure':7} {'model, ps':>10} {'flat, ps':>10} {'difference':>10}  ports (model, flat)")
    for interface, patterns in INTERFACES:
        for figure in FIGURES:
            from_model = worst(model, patterns, figure)
            from_flat = worst(flat, patterns, figure)
            if from_model is None and from_flat is None:
                continue
            if (from_model is None or from_flat is None) and interface not in BOUNDED:
                side = "model" if from_model is None else "flat timing"
                print(f"{interface:16} {figure:7} no {figure} figure from the {side}")
                failures += 1
                continue
            if from_model is None or from_flat is None:
                continue
            difference = from_model[0] - from_flat[0]
            verdict = "" if abs(difference) <= args.tolerance else "  FAIL"
            if interface in BOUNDED:
                verdict = "  not judged"
            failures += verdict == "  FAIL"
            print(f"{interface:16} {figure:7} {from_model[0]:10.1f} {from_flat[0]:10.1f} {difference:+10.1f}"
                  f"  {from_model[1]}, {from_flat[1]}{verdict}")
        if interface not in BOUNDED and not any(worst(side, patterns, figure) for side in (model, flat)
                                                for figure in FIGURES):
            print(f"{interface:16} no figure at all")
            failures += 1

    if failures:
        print(f"model_compare: {failures} figures more than {args.tolerance:g} ps apart or missing")
        sys.exit(1)
    print(f"model_compare: every figure within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
