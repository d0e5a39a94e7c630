#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402

CELL_NAME = re.compile(r"^([A-Za-z0-9_]+?)_ASAP7_75t_(SL|L|R)$")
LIBRARY_FLAVOUR = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACRO_MODELS = {
    "fakeram7_128x64": "tb/models/fakeram7_128x64.sv",
    "fakeregfile_128x64": "tb/models/fakeregfile_128x64.sv",
}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PATTERN_BITS = 192


# LIBERTY
def liberty_tokens(text):
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[(){}:;,]|\\\n', text, re.S):
        token = match.group(0)
        if token != "\\\n":
            yield token


def liberty_group(tokens, index):
    """Parse one group body starting after its opening brace."""
    group = {"attributes": {}, "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        name = token
        if tokens[index + 1] == ":":
            value = tokens[index + 2]
            group["attributes"][name] = value.strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    raise NetlistError("unbalanced Liberty group")


def cell_texts(text):
    """Body of every cell of a library, by name."""
    bodies = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    bodies[match.group(1)] = text[match.end():position + 1]
                    break
        else:
            raise NetlistError(f"unbalanced Liberty cell {match.group(1)}")
    return bodies


def liberty_cells(names, library_dir):
    texts = {}
    cells = {}
    for name in sorted(names):
        match = CELL_NAME.match(name)
        flavour = LIBRARY_FLAVOUR[match.group(2)]
        paths = sorted(path for path in glob.glob(os.path.join(library_dir, f"*_{flavour}_TT_*.lib*"))
                       if "FAKE" not in path)
        if not paths:
            raise NetlistError(f"no {flavour} typical Liberty files in {library_dir}")
        for path in paths:
            if path not in texts:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    texts[path] = cell_texts(handle.read())
            body = texts[path].get(name)
            if body is not None:
                cells[name], _ = liberty_group(list(liberty_tokens(body)), 0)
                break
        else:
            raise NetlistError(f"cell {name} not found in the {flavour} Liberty files")
    return cells


def verilog_expression(function, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", function)
    output = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if previous_operand and starts_operand:
            output.append("&")
        if token == "'":
            raise NetlistError(f"{where}: postfix negation in {function!r}")
        if token in ("0", "1"):
            output.append("1'b" + token)
        elif token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")") or re.fullmatch(r"[A-Za-z_]\w*", token):
            output.append(token)
        else:
            raise NetlistError(f"{where}: unknown token {token!r} in {function!r}")
        previous_operand = token == ")" or bool(re.fullmatch(r"[A-Za-z_]\w*|[01]", token))
    return " ".join(output)


def cell_model(name, cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise NetlistError(f"{name}: clock gate type {gating} not modelled")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attributes"].get(key) == "true":
                    role[key] = pin["arguments"][0]
        clock, enable = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"]
        test, gated = role.get("clock_gate_test_pin"), role["clock_gate_out_pin"]
        latch_input = f"{enable} | {test}" if test else enable
        lines += ["  reg IQ;",
                  f"  always @({clock} or {enable}{' or ' + test if test else ''})",
                  f"    if (!{clock}) IQ <= {latch_input};",
                  f"  assign {gated} = {clock} & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    for group in cell["groups"]:
        if group["type"] == "ff":
            state, inverse = group["arguments"][0], group["arguments"][1]
            attributes = group["attributes"]
            if "clear" in attributes or "preset" in attributes:
                raise NetlistError(f"{name}: flop with clear or preset not modelled")
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!").strip("() ")
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @({edge} {clock})",
                      f"    {state} <= {verilog_expression(attributes['next_state'], name)};"]
        elif group["type"] == "latch":
            state, inverse = group["arguments"][0], group["arguments"][1]
            attributes = group["attributes"]
            enable = verilog_expression(attributes["enable"], name)
            data = verilog_expression(attributes["data_in"], name)
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @*", f"    if ({enable}) {state} <= {data};"]
        elif group["type"] == "statetable":
            raise NetlistError(f"{name}: state table not modelled")

    for pin in pins:
        if pin["attributes"].get("direction") != "output":
            continue
        function = pin["attributes"].get("function")
        if function is None:
            raise NetlistError(f"{name}: output {pin['arguments'][0]} has no function")
        lines.append(f"  assign {pin['arguments'][0]} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST
def load_design(path, work, label, time_limit):
    if path.endswith(".odb"):
        path = netlist.odb_to_verilog(path, os.path.join(work, label + ".v"), time_limit)
    elif not os.path.isfile(path):
        raise NetlistError(f"{path} not found")
    return path


def pin_directions(modules, cells):
    directions = {}
    for name, cell in cells.items():
        directions[name] = {pin["arguments"][0]: pin["attributes"].get("direction")
                            for pin in cell["groups"] if pin["type"] == "pin"}
    for name, module in modules.items():
        directions[name] = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"module {name}: port {port} has no direction")
            directions[name][port] = direction
    return directions


class Tracer:
    """Walks each chain from its scan output back to a scan input."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            for bit_left, bit_right in zip(left, right):
                drivers[bit_left] = ("assign", bit_right)
        for master, name, pins in module.instances:
            directions = self.directions.get(master, {})
            for pin, nets in pins.items():
                if directions.get(pin) != "output":
                    continue
                width = len(nets)
                for offset, net in enumerate(nets):
                    bit = width - 1 - offset
                    port_bit = f"{pin}[{bit}]" if master in self.modules and pin in self.modules[master].widths else pin
                    if net in drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("cell", master, name, pins, port_bit)
        self.drivers[module.name] = drivers
        return drivers

    def input_bit(self, module, net):
        name = net.split("[")[0]
        return module.directions.get(name) == "input"

    def trace(self, module, net, prefix=""):
        """Flops from scan input to this net, inversions, and the scan input bit."""
        key = (module.name, net)
        if key in self.cache and not prefix:
            return self.cache[key]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        hops = 0
        while True:
            hops += 1
            if hops > 100000:
                raise NetlistError(f"{module.name}: chain through {net} does not end")
            if self.input_bit(module, net):
                break
            if net.startswith("1'b"):
                raise NetlistError(f"{module.name}: chain ends at constant {net}")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module.name}: chain net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pins, port_bit = driver
            base = master.split("_ASAP7")[0]
            if master in self.modules:
                inner_flops, inner_inversions, inner_input = self.trace(self.modules[master], port_bit)
                flops = [f"{name}/{flop}" for flop in inner_flops] + flops
                inversions += inner_inversions
                port, _, bit = inner_input.partition("[")
                nets = pins.get(port)
                if nets is None:
                    raise NetlistError(f"{module.name}: {name} has no connection on {port}")
                index = len(nets) - 1 - int(bit.rstrip("]")) if bit else 0
                net = nets[index]
            elif base.startswith("BUF"):
                net = pins["A"][0]
            elif base.startswith("INV"):
                inversions += 1
                net = pins["A"][0]
            elif base.startswith("SDF"):
                flops.insert(0, name)
                inversions += 1
                net = pins["SI"][0]
            else:
                raise NetlistError(f"{module.name}: chain passes through {master} {name}")
        result = (flops, inversions, net)
        self.cache[key] = result
        return result


# Spare flops (spare_*) have their clock and scan pins on a low tie and join
# no chain until a metal-only fix uses them, so they are not counted.
def scan_flop_count(modules, top):
    count = 0
    for master, name, _ in modules[top].instances:
        if master in modules:
            count += scan_flop_count(modules, master)
        elif master.startswith("SDF") and not name.lstrip("\\").startswith("spare_"):
            count += 1
    return count


def cut_hop(path, instance, output):
    """Copy of a netlist with the scan input of one flop tied low."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\()([^;]*?)(\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + match.group(2) + match.group(3) + "1'b0" + match.group(5), text, count=1)
    if count != 1:
        raise NetlistError(f"flop {instance} not found in {path}")
    with open(output, "w") as handle:
        handle.write(text)


# TESTBENCH
def testbench(top, chains, cycles, stimulus_path, response_path):
    ports = []
    declarations = []
    clocks = []
    for port in top.ports:
        direction = top.directions[port]
        width = top.widths.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            declarations.append(f"  wire {range_text}{port};")
        elif port in ("clk", "hclk"):
            declarations.append(f"  reg {port} = 1'b0;")
            clocks.append(port)
        elif port in ("test_mode", "scan_en"):
            declarations.append(f"  reg {range_text}{port} = '1;")
        else:
            declarations.append(f"  reg {range_text}{port} = '0;")
        ports.append(f".{port}({port})")
    if "clk" not in clocks or "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{top.name} lacks clk, scan_in or scan_out")
    toggles = [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    return "\n".join([
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        *declarations,
        f"  reg [{chains - 1}:0] stimulus [0:{cycles}];",
        "  integer cycle;",
        "  integer response;",
        "",
        f"  {top.name} dut ({', '.join(ports)});",
        "",
        *toggles,
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        f"    response = $fopen(\"{response_path}\", \"w\");",
        "    scan_in = stimulus[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      $fdisplay(response, \"%b\", scan_out);",
        "      scan_in = stimulus[cycle + 1];",
        "    end",
        "    $fclose(response);",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ])


def measure(stimulus, response, chain, start, max_length):
    """Shift length and inversion that carry the pattern to the scan output."""
    pattern = [stimulus[t][chain] for t in range(start, start + PATTERN_BITS)]
    found = []
    for delay in range(-1, max_length + 8):
        observed = [response[t + delay][chain] if 0 <= t + delay < len(response) else "x"
                    for t in range(start, start + PATTERN_BITS)]
        if any(bit not in "01" for bit in observed):
            continue
        differences = {int(a) ^ int(b) for a, b in zip(pattern, observed)}
        if len(differences) == 1:
            found.append((delay + 1, differences.pop()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a placed netlist")
    parser.add_argument("design", help="placed database (.odb) or netlist of the level")
    parser.add_argument("--name", help="run name, by default the design's")
    parser.add_argument("--sub", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or database of a hardened block instantiated in the design")
    parser.add_argument("--cut", metavar="CASE", help="case file naming a chain and position to cut")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models-only", action="store_true",
                        help="write the netlists and cell models for another simulation, and stop")
    args = parser.parse_args()

    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    name = args.name or os.path.basename(args.design).split(".")[0]
    work = os.path.join(args.work, name)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise NetlistError(f"{tool} not found")
        if not os.path.isdir(library_dir):
            raise NetlistError(f"{library_dir} not found")
        os.makedirs(work, exist_ok=True)

        # NETLISTS
        files = []
        for item in args.sub:
            module_name, _, path = item.partition("=")
            if not path:
                raise NetlistError(f"--sub {item} is not MODULE=FILE")
            files.append(load_design(path, work, module_name, args.timeout))
        design_file = load_design(args.design, work, "design", args.timeout)
        files.append(design_file)
        modules = {}
        for path in files:
            modules.update(netlist.parse(path))
        top_name = list(netlist.parse(design_file))[-1]

        # CELL MODELS
        masters = set()
        for module in modules.values():
            masters.update(module.masters)
        standard = {master for master in masters if CELL_NAME.match(master)}
        unknown = masters - standard - set(modules) - set(MACRO_MODELS)
        if unknown:
            raise NetlistError(f"no model for {', '.join(sorted(unknown))}")
        functional = {master for master in standard if not master.startswith(PHYSICAL_PREFIXES)}
        cells = liberty_cells(functional, library_dir)
        models_path = os.path.join(work, "cells.v")
        with open(models_path, "w") as handle:
            for master in sorted(functional):
                handle.write(cell_model(master, cells[master]) + "\n\n")
            for master in sorted(standard - functional):
                handle.write(f"module {master} ();\nendmodule\n\n")
        macro_files = [MACRO_MODELS[master] for master in sorted(masters & set(MACRO_MODELS))]
        for path in macro_files:
            if not os.path.isfile(path):
                raise NetlistError(f"{path} not found")

        if args.models_only:
            with open(os.path.join(work, "sources.txt"), "w") as handle:
                handle.write("\n".join([models_path, *macro_files, *files]) + "\n")
            print(f"netlists and cell models of {top_name} listed in {os.path.join(work, 'sources.txt')}")
            return 0

        # STRUCTURE
        directions = pin_directions(modules, cells)
        for master in masters & set(MACRO_MODELS):
            directions[master] = {}
        top = modules[top_name]
        chains = top.widths.get("scan_out", (0, 0))[0] + 1
        tracer = Tracer(modules, directions)
        structure = []
        for chain in range(chains):
            try:
                structure.append(tracer.trace(top, f"scan_out[{chain}]"))
            except NetlistError as error:
                structure.append(None)
                print(f"chain {chain}: structural trace failed: {error}")

        if args.cut:
            with open(args.cut) as handle:
                spec = dict(line.split() for line in handle if line.strip() and not line.startswith("#"))
            chain, position = int(spec["chain"]), int(spec["position"])
            if structure[chain] is None or position >= len(structure[chain][0]):
                raise NetlistError(f"chain {chain} has no flop at position {position}")
            flop = structure[chain][0][position]
            if "/" in flop:
                raise NetlistError("a cut inside a hardened block is not supported")
            cut_path = os.path.join(work, "design_cut.v")
            cut_hop(design_file, flop, cut_path)
            print(f"chain {chain}: scan input of flop {position} ({flop}) tied low in {cut_path}")
            files[-1] = cut_path
            modules = {}
            for path in files:
                modules.update(netlist.parse(path))
            top = modules[top_name]
            tracer = Tracer(modules, directions)
            structure = []
            for chain in range(chains):
                try:
                    structure.append(tracer.trace(top, f"scan_out[{chain}]"))
                except NetlistError as error:
                    structure.append(None)
                    print(f"chain {chain}: structural trace failed: {error}")

        # STIMULUS
        generator = random.Random(args.seed)
        flush = args.max_length + 16
        cycles = flush + PATTERN_BITS + args.max_length + 16
        stimulus = []
        for cycle in range(cycles + 1):
            bits = ["0"] * chains
            if flush <= cycle < flush + PATTERN_BITS:
                bits = [generator.choice("01") for _ in range(chains)]
            stimulus.append(bits)
        stimulus_path = os.path.join(work, "stimulus.txt")
        response_path = os.path.join(work, "response.txt")
        with open(stimulus_path, "w") as handle:
            for bits in stimulus:
                handle.write("".join(reversed(bits)) + "\n")
        bench_path = os.path.join(work, "scan_shift_tb.v")
        with open(bench_path, "w") as handle:
            handle.write(testbench(top, chains, cycles, stimulus_path, response_path))

        # SIMULATION
        binary = os.path.join(work, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                           models_path, *macro_files, *files, bench_path]
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
        if result.returncode != 0:
            raise NetlistError("compile failed: " + (result.stdout + result.stderr).strip()[-800:])
        if os.path.exists(response_path):
            os.remove(response_path)
        try:
            result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation timed out after {args.timeout} s")
        if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout:
            raise NetlistError("simulation failed: " + (result.stdout + result.stderr).strip()[-800:])
        with open(response_path) as handle:
            response = [list(reversed(line.strip().lower())) for line in handle if line.strip()]
        if len(response) != cycles or any(len(bits) != chains for bits in response):
            raise NetlistError(f"response has {len(response)} lines, expected {cycles} of {chains} bits")
    except (NetlistError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"scan shift ({name}): ERROR {error}")
        return 2

    # RESULTS
    failures = 0
    total = 0
    print(f"{'chain':>5} {'length':>6} {'flops':>6} {'inversions':>10} {'pattern':>8}  result")
    for chain in range(chains):
        found = measure(stimulus, response, chain, flush, args.max_length)
        flops = inversions = None
        problems = []
        if structure[chain] is None:
            problems.append("no traced path")
        else:
            flops = len(structure[chain][0])
            inversions = structure[chain][1]
            source = structure[chain][2]
            if source != f"scan_in[{chain}]":
                problems.append(f"fed from {source}")
        if len(found) != 1:
            problems.append("pattern not seen at scan output" if not found else "pattern seen at several shifts")
            length, inverted = None, None
        else:
            length, inverted = found[0]
            total += length
            if flops is not None and length != flops:
                problems.append(f"shift length {length} differs from {flops} flops on the path")
            if inversions is not None and inverted != inversions % 2:
                problems.append("inversion differs from the path's")
            if length > args.max_length:
                problems.append(f"longer than {args.max_length}")
        failures += bool(problems)
        polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        print(f"{chain:>5} {length if length is not None else '-':>6} {flops if flops is not None else '-':>6} "
              f"{inversions if inversions is not None else '-':>10} {polarity:>8}  {'; '.join(problems) or 'ok'}")
    expected_total = scan_flop_count(modules, top_name)
    print(f"{total} flops shifted on {chains} chains, {expected_total} scan flops in the netlist")
    if total != expected_total:
        print("scan flops off every chain or counted twice")
        failures += 1
    if failures:
        print(f"scan shift ({name}): FAIL")
        return 1
    print(f"scan shift ({name}): PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
