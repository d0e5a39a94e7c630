import os
import re
import shutil
import subprocess
from collections import Counter

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BIT_SELECT = re.compile(r"^(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*\]$")
PART_SELECT = re.compile(r"^(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # in header order
        self.directions = {}          # port name -> input/output/inout
        self.widths = {}              # vector name -> (msb, lsb)
        self.instances = []           # (master, name, {pin: [bit nets]})
        self.assigns = []             # (left bits, right bits)
        self.masters = Counter()


def odb_to_verilog(odb_path, netlist, time_limit):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise NetlistError("openroad not found")
    if not os.path.isfile(odb_path):
        raise NetlistError(f"{odb_path} not found")
    os.makedirs(os.path.dirname(netlist) or ".", exist_ok=True)
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb_path}}}\nwrite_verilog {{{netlist}}}\nexit\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"openroad timed out after {time_limit} s on {odb_path}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"openroad failed on {odb_path}: {(result.stdout + result.stderr).strip()[-400:]}")
    return netlist


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    start_line = 1
    current = []
    for token in re.split(r"(;|\bendmodule\b|\n)", text):
        if token == "\n":
            line += 1
            current.append(" ")
            continue
        if token in (";", "endmodule"):
            body = "".join(current).strip()
            if token == "endmodule":
                if body:
                    raise NetlistError(f"{path}:{start_line}: unparsed text before endmodule: {body[:80]}")
                yield start_line, "endmodule"
            else:
                yield start_line, body
            current = []
            start_line = line
            continue
        if not "".join(current).strip():
            start_line = line
        current.append(token)
    if "".join(current).strip():
        raise NetlistError(f"{path}:{start_line}: unterminated statement")


def split_top(text, separator=","):
    """Split on separators outside braces and brackets."""
    parts, depth, current = [], 0, []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail or parts:
        parts.append(tail)
    return parts


def normal(name):
    """Escaped identifiers keep the backslash and lose the trailing space."""
    return name.strip()


def expand(expression, module, where):
    """Bit nets of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, module, where)
        return bits
    match = CONSTANT.match(expression)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).lower()
        if "x" in digits or "z" in digits:
            raise NetlistError(f"{where}: unknown constant {expression}")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    match = PART_SELECT.match(expression)
    if match:
        name, msb, lsb = normal(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    match = BIT_SELECT.match(expression)
    if match:
        return [f"{normal(match.group(1))}[{match.group(2)}]"]
    if re.fullmatch(IDENTIFIER + r"\s*", expression):
        name = normal(expression)
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    raise NetlistError(f"{where}: unparsed expression {expression[:60]}")


def parse(path):
    """Modules of a structural netlist, in file order."""
    modules = {}
    module = None
    for line, body in statements(path):
        where = f"{path}:{line}"
        if body.startswith("module "):
            if module is not None:
                raise NetlistError(f"{where}: module inside module")
            match = re.match(r"module\s+(" + IDENTIFIER + r")\s*(?:\((.*)\))?\s*$", body, re.S)
            if not match:
                raise NetlistError(f"{where}: unparsed module header")
            module = Module(normal(match.group(1)))
            module.ports = [normal(port) for port in split_top(match.group(2) or "") if port]
            modules[module.name] = module
        elif body == "endmodule":
            if module is None:
                raise NetlistError(f"{where}: endmodule without module")
            module = None
        elif module is None:
            if body:
                raise NetlistError(f"{where}: unparsed line: {body[:80]}")
        elif not body:
            continue
        elif DECLARATION.match(body):
            match = DECLARATION.match(body)
            kind, names = match.group(1), [normal(name) for name in split_top(match.group(5))]
            for name in names:
                if match.group(2):
                    module.widths[name] = (int(match.group(3)), int(match.group(4)))
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
        elif body.startswith("assign"):
            match = ASSIGN.match(body)
            if not match:
                raise NetlistError(f"{where}: unparsed assign")
            left = expand(match.group(1), module, where)
            right = expand(match.group(2), module, where)
            if len(left) != len(right):
                raise NetlistError(f"{where}: assign widths differ")
            module.assigns.append((left, right))
        else:
            match = INSTANCE.match(body)
            if not match:
                raise NetlistError(f"{where}: unparsed line: {body[:80]}")
            master, name = normal(match.group(1)), normal(match.group(2))
            pins = {}
            for connection in split_top(match.group(3)):
                if not connection:
                    continue
                pin_match = re.fullmatch(r"\.(" + IDENTIFIER + r")\s*\((.*)\)", connection.strip(), re.S)
                if not pin_match:
                    raise NetlistError(f"{where}: unparsed connection {connection[:60]}")
                pins[normal(pin_match.group(1))] = expand(pin_match.group(2), module, where)
            module.instances.append((master, name, pins))
            module.masters[master] += 1
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
