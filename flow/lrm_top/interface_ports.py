"""Port lists of lrm_top, lrm_bank and lrm_hub as the interface note tables give them."""

import re
from pathlib import Path

INTERFACE = Path("doc/interface.rst")
ENGINES = ("em", "lpm", "tcam")
BANKS = 4
NAME = re.compile(r"``([A-Za-z0-9_*]+)``")


class Port:
    def __init__(self, name, direction, width):
        self.name = name
        self.direction = direction
        self.width = width

    def bits(self):
        if self.width == 1:
            return [self.name]
        return [f"{self.name}[{index}]" for index in range(self.width)]

    def __repr__(self):
        return f"{self.direction} {self.name}[{self.width}]"


def sections(text):
    """Map each section title to its body."""
    lines = text.splitlines()
    found = {}
    title = None
    body = []
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"[=~-]{3,}", underline.strip()) and len(underline.strip()) >= len(line.strip()):
            if title:
                found[title] = "\n".join(body)
            title = line.strip()
            body = []
        else:
            body.append(line)
    if title:
        found[title] = "\n".join(body)
    return found


def list_table_rows(body):
    """Rows of a list-table, header row left out."""
    rows = []
    for line in body.splitlines():
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:].strip()])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:].strip())
        elif stripped == "-" and rows:
            rows[-1].append("")
    rows = [row + [""] * (4 - len(row)) for row in rows]
    return rows[1:]


def table_rows(body):
    """Rows of the first simple table or list-table whose header starts with Port."""
    if ".. list-table::" in body:
        return list_table_rows(body)
    rows = []
    lines = body.splitlines()
    inside = False
    columns = None
    for line in lines:
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            if columns is None:
                columns = [match.span() for match in re.finditer(r"=+", line)]
                continue
            if inside:
                break
            inside = True
            continue
        if inside and line.strip():
            cells = []
            for number, (start, end) in enumerate(columns):
                stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
                cells.append(line[start:stop].strip())
            rows.append(cells)
    return rows


def parse_rows(rows, lookup=None):
    ports = []
    for cells in rows:
        names = NAME.findall(cells[0])
        direction = cells[1]
        widths = [item.strip() for item in cells[2].split(",") if item.strip()]
        for position, name in enumerate(names):
            if direction == "in/out":
                this_direction = "out" if name.endswith("_out") else "in"
            else:
                this_direction = direction
            width = None
            if len(widths) == len(names):
                width = int(widths[position])
            elif len(widths) == 1 and len(names) == 1:
                width = int(widths[0])
            elif len(widths) == 1 and lookup is None:
                width = int(widths[0])
            ports.extend(expand(name, this_direction, width, lookup))
    return ports


def expand(name, direction, width, lookup):
    """Expand bankN_ and a trailing * against the bank's own ports."""
    if "bankN_" in name:
        result = []
        for bank in range(BANKS):
            result.extend(expand(name.replace("bankN_", f"bank{bank}_"), direction, width, lookup))
        return result
    if name.endswith("*"):
        stem = re.sub(r"^(bank\d_|west_)", "", name[:-1])
        prefix = name[: len(name) - 1 - len(stem)]
        return [Port(prefix + port.name, direction, port.width) for port in lookup if port.name.startswith(stem)]
    if width is None:
        stem = re.sub(r"^(bank\d_|west_)", "", name)
        width = next(port.width for port in lookup if port.name == stem)
    return [Port(name, direction, width)]


def read(path=INTERFACE):
    text = Path(path).read_text()
    parts = sections(text)

    admit = parse_rows(table_rows(parts["Admit (west)"]))
    returns = []
    for engine in ENGINES:
        for port in parse_rows(table_rows(parts["Returns (north)"])):
            returns.append(Port(port.name.replace("ret_em_", f"ret_{engine}_"), port.direction, port.width))
    release = parse_rows(table_rows(parts["Release (east)"]))

    ahb = []
    paragraph = parts["AHB-Lite slave (south)"]
    inputs, outputs = paragraph.split(" are inputs")
    for group, direction in ((inputs, "in"), (outputs.split("all on")[0], "out")):
        for match in re.finditer(r"``(ahb_\w+)(?:\[(\d+):0\])?``", group):
            ahb.append(Port(match.group(1), direction, int(match.group(2)) + 1 if match.group(2) else 1))
    control = parse_rows(table_rows(parts["Clocks, resets and test"]))

    bank = parse_rows(table_rows(parts["Bank ports"]))
    hub_rows = table_rows(parts["Hub ports"])
    hub = []
    for cells in hub_rows:
        # scan row: the width is the bank's, scan_en aside
        if "scan" in cells[0] and not cells[2]:
            scan_width = next(port.width for port in bank if port.name == "scan_in")
            for name in NAME.findall(cells[0]):
                hub.append(Port(name, "out" if name.endswith("_out") else "in", 1 if name == "scan_en" else scan_width))
            continue
        hub.extend(parse_rows([cells], lookup=bank))
    hub = returns + release + hub

    top = {"admit": admit, "returns": returns, "release": release, "ahb": ahb, "control": control}
    return top, bank, hub


if __name__ == "__main__":
    top, bank, hub = read()
    for group, ports in top.items():
        print(group, sum(port.width for port in ports), ports)
    print("bank", sum(port.width for port in bank), bank)
    print("hub", sum(port.width for port in hub), hub)
