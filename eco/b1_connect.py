import argparse
import gzip
import itertools
import json
import re

import odb

# SPARES OF THE CHANGE
# The link-up goes on an early input that is ANDed with the kept net, never
# behind the net's driver, where it would add a stage to the timer's latest
# paths. That is an input of the driver itself where its function allows
# (the count enable's AND3), else one input of each gate that the net
# reaches (the compare's). The count enable's driver takes no gate for the
# compare, since it takes the link-up itself. Gates and spares pair off
# nearest first. Each list holds a spare or two more than the hub of run
# hub_b1_a needed, farther from every gate, for a base whose repair splits
# the compare's loads once more.
PLAN = {
    "u_release.due": ["spare_g04_ao21_0", "spare_g04_oa21_0", "spare_timer0_ao21_0",
                      "spare_timer1_ao21_0", "spare_timer2_ao21_0", "spare_timer0_ao21_1",
                      "spare_timer1_ao21_1"],
    "u_release.counting": ["spare_timer3_ao21_0", "spare_timer2_ao21_1"],
}

# An AO21 with B on its low tie and an OA21 with A2 on its low tie are
# two-input AND gates. Pins: the gated signal, the link-up, the pin left on
# the tie.
AND_PINS = {
    "AO21x1": ("A2", "A1", "B"),
    "OA21x2": ("B", "A1", "A2"),
}

LINK_REGISTERS = ("receiver_up_q", "rel_block_up")

# The link-up net is a NOR2x1 of the two registers' QN that also feeds the
# root gate's enable, the hub's tightest path at SS. On the base of run
# credit_build, the six spare inputs and their wire on that net cost the
# enable 45.8 ps (+31.5 ps on the base, -14.3 ps with B1). A spare buffer of
# the timer's clusters takes the link-up once and drives the spares' inputs,
# so the NOR2x1 sees one buffer input in their place. The free one nearest
# the spares of the change is used.
LINK_BUFFERS = ["spare_timer0_buf_0", "spare_timer1_buf_0", "spare_timer2_buf_0", "spare_timer3_buf_0"]
BUFFER_CELLS = ("BUFx2",)


# LIBERTY FUNCTIONS
def read_liberty(paths):
    """Output functions of every cell, and the cells with a flip-flop."""
    functions = {}
    sequential = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if found and cell:
                    sequential[cell] = found.group(1)
    return functions, sequential


def evaluate(expression, values):
    if "^" in expression:
        raise SystemExit(f"B1: exclusive or in '{expression}' is not read")
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


class Logic:
    """Combinational function of a net over register outputs and ports."""

    def __init__(self, functions, sequential):
        self.functions = functions
        self.sequential = sequential

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def source(self, net, depth):
        """The driver pin of a net, and its cell's input nets when it is a gate."""
        iterm = self.driver(net)
        if iterm is None:
            return ("port", net.getName()), None
        master = iterm.getInst().getMaster().getName()
        if master in self.sequential or depth == 0:
            return ("pin", f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"), None
        function = self.functions.get(master, {}).get(iterm.getMTerm().getName())
        if function is None:
            raise SystemExit(f"B1: no Liberty function for {master}/{iterm.getMTerm().getName()}")
        inputs = {}
        for other in iterm.getInst().getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                inputs[other.getMTerm().getName()] = other.getNet()
        return (master, function), inputs

    def support(self, net, depth=4):
        head, inputs = self.source(net, depth)
        if inputs is None:
            return {head[1]}
        found = set()
        for other in inputs.values():
            found |= self.support(other, depth - 1)
        return found

    def value(self, net, values, depth=4):
        head, inputs = self.source(net, depth)
        if inputs is None:
            return values[head[1]]
        pins = {pin: self.value(other, values, depth - 1) for pin, other in inputs.items()}
        return evaluate(head[1], pins)


# LINK-UP SOURCE
def link_registers(block, sequential):
    """The two registers whose product is the link-up."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for name in LINK_REGISTERS:
            if inst.getName().startswith(name + "$") and master in sequential:
                found.setdefault(name, []).append(inst)
    registers = {}
    for name in LINK_REGISTERS:
        if len(found.get(name, [])) != 1:
            raise SystemExit(f"B1: expected one register {name}, found {len(found.get(name, []))}")
        registers[name] = found[name][0]
    return registers


def inverts_data(next_state):
    """The flop stores !D while scan is off (SE low), for every other input."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", next_state)) - {"D", "SE"})
    for bits in itertools.product((False, True), repeat=len(names) + 1):
        values = dict(zip(names + ["D"], bits), SE=False)
        if evaluate(next_state, values) != (not values["D"]):
            return False
    return True


def find_link(block, logic, registers, near):
    """Every net within three gates of the two registers whose function is
    receiver_up_q && rel_block_up, nearest to the point first."""
    state = {}
    for name, inst in registers.items():
        master = inst.getMaster().getName()
        qn = inst.findITerm("QN")
        if qn is None or logic.functions[master].get("QN") != "IQN" or not inverts_data(logic.sequential[master]):
            raise SystemExit(f"B1: {inst.getName()} is not a flop whose QN is the inverted state")
        state[name] = f"{inst.getName()}/QN"
    frontier = [registers[name].findITerm("QN").getNet() for name in LINK_REGISTERS]
    seen = set()
    candidates = []
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            pins = [state[name] for name in LINK_REGISTERS]
            if logic.support(net) == set(pins) and all(
                    logic.value(net, dict(zip(pins, bits))) == (not bits[0] and not bits[1])
                    for bits in itertools.product((False, True), repeat=2)):
                candidates.append(net)
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and master not in logic.sequential:
                    for other in iterm.getInst().getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            following.append(other.getNet())
        frontier = following
    if not candidates:
        raise SystemExit("B1: no net of the database carries receiver_up_q && rel_block_up")
    candidates.sort(key=lambda net: distance(centre(logic.driver(net).getInst()), near))
    return candidates, state


# GEOMETRY
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


# SPARE STATE
def check_spare(block, name):
    """A free spare: placed and locked, don't-touch, output open and every
    input on a low tie of its own cluster."""
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"B1: no spare {name}")
    cell = re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())
    if cell not in AND_PINS:
        raise SystemExit(f"B1: spare {name} is a {cell}, not an AO21x1 or OA21x2")
    if inst.getPlacementStatus() != "LOCKED" or not inst.isDoNotTouch():
        raise SystemExit(f"B1: spare {name} is {inst.getPlacementStatus()}, don't-touch {inst.isDoNotTouch()}")
    cluster = name.rsplit("_", 2)[0]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            raise SystemExit(f"B1: spare {name} is taken, its output drives {net.getName()}")
        if iterm.isInputSignal():
            if net is None or not re.fullmatch(re.escape(cluster) + r"_tielo_\d+_net", net.getName()):
                held = net.getName() if net is not None else "nothing"
                raise SystemExit(f"B1: spare {name} is taken, its {iterm.getMTerm().getName()} is on {held}")
    return inst, cell


def check_buffer(block, name):
    """A free spare buffer: placed and locked, don't-touch, output open and
    its input on a low tie of its own cluster. None when it is taken."""
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"B1: no spare {name}")
    cell = re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())
    if cell not in BUFFER_CELLS:
        raise SystemExit(f"B1: spare {name} is a {cell}, not one of {', '.join(BUFFER_CELLS)}")
    if inst.getPlacementStatus() != "LOCKED" or not inst.isDoNotTouch():
        raise SystemExit(f"B1: spare {name} is {inst.getPlacementStatus()}, don't-touch {inst.isDoNotTouch()}")
    cluster = name.rsplit("_", 2)[0]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            return None
        if iterm.isInputSignal():
            if net is None or not re.fullmatch(re.escape(cluster) + r"_tielo_\d+_net", net.getName()):
                return None
    return inst


def reconnect(iterm, net):
    """Moves a pin to a net, with the don't-touch marks held off meanwhile."""
    inst = iterm.getInst()
    old = iterm.getNet()
    marks = [(inst, inst.isDoNotTouch())]
    if old is not None:
        marks.append((old, old.isDoNotTouch()))
    marks.append((net, net.isDoNotTouch()))
    for item, _ in marks:
        item.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for item, mark in marks:
        item.setDoNotTouch(mark)
    return old


# GATED INPUTS
def cell_function(logic, inst):
    """Output pin, function and input pin names of a one-output gate, or None."""
    master = inst.getMaster().getName()
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if master in logic.sequential or len(outputs) != 1:
        return None
    function = logic.functions.get(master, {}).get(outputs[0].getMTerm().getName())
    if function is None:
        return None
    inputs = sorted(iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal())
    return outputs[0], function, inputs


def always(inputs, test):
    """A test that holds for every value of the inputs and of the link-up L."""
    for bits in itertools.product((False, True), repeat=len(inputs) + 1):
        if not test(dict(zip(inputs + ["L"], bits))):
            return False
    return True


def with_pin(values, pin, value):
    changed = dict(values)
    changed[pin] = value
    changed.pop("L")
    return changed


def source_depth(logic, net, limit=6):
    """Gates between a net and the registers behind it. Every input port of
    the hub arrives late in its cycle, so a port counts as deep."""
    iterm = logic.driver(net)
    if iterm is None:
        return 100
    if iterm.getInst().getMaster().getName() in logic.sequential:
        return 0
    if limit == 0:
        return 50
    depths = [source_depth(logic, other.getNet(), limit - 1) for other in iterm.getInst().getITerms()
              if other.isInputSignal() and other.getNet() is not None]
    return 1 + max(depths, default=0)


def earliest(logic, inst, pins):
    return min(pins, key=lambda pin: (source_depth(logic, inst.findITerm(pin).getNet()), pin))


def consumers(logic, net, covered, polarity=True, depth=0):
    """The gates that a net reaches through buffers and inverters, each with
    the pin that it reaches and whether the value there is the net's own."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell = cell_function(logic, inst)
        if cell is None:
            raise SystemExit(f"B1: {net.getName()} reaches {inst.getName()}, which is not a gate")
        if inst.getName() in covered:
            continue
        output, function, inputs = cell
        if len(inputs) == 1 and depth < 6:
            follows = evaluate(function, {inputs[0]: True}) and not evaluate(function, {inputs[0]: False})
            inverts = not evaluate(function, {inputs[0]: True}) and evaluate(function, {inputs[0]: False})
            if follows or inverts:
                found += consumers(logic, output.getNet(), covered, polarity == follows, depth + 1)
                continue
        found.append((iterm, polarity))
    return found


def gated_inputs(logic, net, covered):
    """Where the link-up goes for one kept net: an input of its driver that
    is ANDed with the driver's whole function, or else on each gate that the
    net reaches, an input whose AND with the link-up has the effect of the
    net's."""
    driver = logic.driver(net).getInst()
    output, function, inputs = cell_function(logic, driver)
    pins = [pin for pin in inputs if always(
        inputs, lambda v, pin=pin: evaluate(function, with_pin(v, pin, v[pin] and v["L"]))
        == (v["L"] and evaluate(function, with_pin(v, pin, v[pin]))))]
    if pins:
        return [(driver, earliest(logic, driver, pins), None)]
    targets = []
    for iterm, polarity in consumers(logic, net, covered):
        inst = iterm.getInst()
        output, function, inputs = cell_function(logic, inst)
        reached = iterm.getMTerm().getName()

        def new_value(v):
            return (v[reached] and v["L"]) if polarity else (v[reached] or not v["L"])
        pins = [pin for pin in inputs if pin != reached and always(
            inputs, lambda v, pin=pin: evaluate(function, with_pin(v, reached, new_value(v)))
            == evaluate(function, with_pin(v, pin, v[pin] and v["L"])))]
        if not pins:
            raise SystemExit(f"B1: {inst.getName()} ({inst.getMaster().getName()}) has no input that "
                             f"can take the link-up for {net.getName()} on {reached}")
        targets.append((inst, earliest(logic, inst, pins), reached))
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--through", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    functions, sequential = read_liberty(args.liberty)
    logic = Logic(functions, sequential)

    # CHECKS BEFORE ANY EDIT
    spares = {}
    for kept, names in PLAN.items():
        net = block.findNet(kept)
        if net is None:
            raise SystemExit(f"B1: no net {kept}")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(drivers) != 1 or not loads or net.getBTerms():
            raise SystemExit(f"B1: {kept} has {len(drivers)} drivers, {len(loads)} loads and "
                             f"{len(net.getBTerms())} ports")
        for name in names:
            if name in spares:
                raise SystemExit(f"B1: spare {name} planned twice")
            spares[name] = check_spare(block, name)

    registers = link_registers(block, sequential)
    every_spare = [spares[name][0] for name in spares]
    middle = (sum(centre(inst)[0] for inst in every_spare) / len(every_spare),
              sum(centre(inst)[1] for inst in every_spare) / len(every_spare))
    candidates, state = find_link(block, logic, registers, middle)
    link = candidates[0]
    free = [inst for inst in (check_buffer(block, name) for name in LINK_BUFFERS) if inst is not None]
    if not free:
        raise SystemExit(f"B1: every spare buffer of {', '.join(LINK_BUFFERS)} is taken")
    buffer = min(free, key=lambda inst: (distance(centre(inst), middle), inst.getName()))

    # RECONNECTION
    # The count enable's driver is covered by its own gate, and the compare's
    # path into it needs none.
    covered = {logic.driver(block.findNet(kept)).getInst().getName() for kept in PLAN}
    changed = {link.getName()}
    copy = odb.dbNet_create(block, "b1_link_up")
    if copy is None:
        raise SystemExit("B1: net b1_link_up exists already")
    changed.add(copy.getName())
    changed.add(reconnect(buffer.findITerm("A"), link).getName())
    reconnect(buffer.findITerm("Y"), copy)
    gates = []
    for kept, names in PLAN.items():
        net = block.findNet(kept)
        targets = gated_inputs(logic, net, covered)
        if len(targets) > len(names):
            raise SystemExit(f"B1: {kept} needs {len(targets)} spare gates, the plan gives {len(names)}")
        pairs = sorted((distance(centre(inst), centre(spares[name][0])), inst.getName(), name)
                       for inst, pin, reached in targets for name in names)
        chosen = {}
        for _, inst_name, name in pairs:
            if inst_name not in chosen and name not in chosen.values():
                chosen[inst_name] = name
        for inst, pin, reached in targets:
            name = chosen[inst.getName()]
            spare, cell = spares[name]
            side_pin, link_pin, tie_pin = AND_PINS[cell]
            target = inst.findITerm(pin)
            side = target.getNet()
            gated = odb.dbNet_create(block, f"b1_linked_{len(gates)}")
            if gated is None:
                raise SystemExit(f"B1: net b1_linked_{len(gates)} exists already")
            changed.update({gated.getName(), side.getName()})
            changed.add(reconnect(spare.findITerm(side_pin), side).getName())
            changed.add(reconnect(spare.findITerm(link_pin), copy).getName())
            reconnect(spare.findITerm("Y"), gated)
            reconnect(target, gated)
            gates.append({"spare": name, "cell": spare.getMaster().getName(), "net": kept,
                          "gate": f"{inst.getName()} ({inst.getMaster().getName()})",
                          "kept_pin": reached, "gated_pin": pin, "side": side.getName(),
                          "gated": gated.getName(),
                          "pins": {side_pin: side.getName(), link_pin: copy.getName(),
                                   tie_pin: spare.findITerm(tie_pin).getNet().getName()},
                          "at_um": [round(centre(spare)[0] / dbu, 2), round(centre(spare)[1] / dbu, 2)],
                          "gate_at_um": [round(centre(inst)[0] / dbu, 2), round(centre(inst)[1] / dbu, 2)]})

    # Every net whose pins changed loses its wires and is routed again.
    stripped = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            stripped.append(name)

    report = {
        "link_up": {"net": link.getName(), "driver": f"{logic.driver(link).getInst().getName()} "
                    f"({logic.driver(link).getInst().getMaster().getName()})",
                    "registers": state, "other_nets": [net.getName() for net in candidates[1:]]},
        "link_buffer": {"spare": buffer.getName(), "cell": buffer.getMaster().getName(),
                        "input": link.getName(), "output": copy.getName(),
                        "at_um": [round(centre(buffer)[0] / dbu, 2), round(centre(buffer)[1] / dbu, 2)]},
        "gates": gates,
        "nets_changed": sorted(changed),
        "nets_stripped": stripped,
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=2)
    with open(args.nets, "w") as out:
        out.write("\n".join(sorted(changed)) + "\n")
    # Nets to time before and after the change, by what they carry
    with open(args.through, "w") as out:
        out.write(f"link {link.getName()} both\n")
        out.write(f"link_copy {copy.getName()} b1\n")
        for kept in PLAN:
            out.write(f"{kept.split('.')[-1]} {kept} both\n")
        for gate in gates:
            out.write(f"{gate['net'].split('.')[-1]}_gate {gate['gated']} b1\n")
    print(f"B1: link-up from {link.getName()}, driven by {report['link_up']['driver']}, "
          f"which is !{state['receiver_up_q']} && !{state['rel_block_up']} for every value of the two")
    print(f"B1: {buffer.getName()} ({buffer.getMaster().getName()}) at {centre(buffer)[0] / dbu:.2f} "
          f"{centre(buffer)[1] / dbu:.2f} um buffers {link.getName()} onto {copy.getName()} for the spares")
    for gate in gates:
        print(f"B1: {gate['spare']} at {gate['at_um'][0]:.2f} {gate['at_um'][1]:.2f} um ANDs {gate['side']} "
              f"with the link-up into {gate['gate']}/{gate['gated_pin']} at {gate['gate_at_um'][0]:.2f} "
              f"{gate['gate_at_um'][1]:.2f} um, for {gate['net']}"
              + (f" on {gate['kept_pin']}" if gate['kept_pin'] else " at its driver"))
    print(f"B1: {len(changed)} nets changed, {len(stripped)} of them lose their wires")
    odb.write_db(database, args.out)


main()
