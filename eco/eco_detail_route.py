import os
import re

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{RESULTS}/5_1_grt.odb")
block = design.getBlock()


def tcl(command):
    """A Tcl command of the session. Its errors stop the script, since
    evalTclString only returns them."""
    if design.evalTclString(f"catch {{{command}}} ::eco_result") != "0":
        raise SystemExit(f"{command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def is_clock(net):
    return net.getSigType() == "CLOCK" or any(t.getMTerm().getSigType() == "CLOCK" for t in net.getITerms())


def signature(net):
    """The shapes of a net's wire, to tell afterwards whether the router changed them.
    The iterator reuses one shape object, so each is read as it comes."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    element = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(element):
            shape = element.shape
            owner = shape.getTechVia() or shape.getVia() if shape.isVia() else shape.getTechLayer()
            shapes.append((owner.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


# WIRES BEFORE
# Every net that keeps its wires into the detailed route, to list afterwards
# the nets whose wires the router changed beyond the change's own
before = {}
for net in block.getNets():
    if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None:
        before[net.getName()] = signature(net)

tcl(f"source {os.environ['FASTROUTE_TCL']}")
tcl("source flow/common/global_route.tcl")
tcl(f"set_thread_count {os.environ['NUM_CORES']}")


# DETAILED ROUTING
# A pin that loses its access point stops the router (DRT-1231), also on a
# net that the change did not touch, and the nets of markers that outlast a
# round are stuck on the base's wires. Either way those signal nets lose
# their wires and are routed again. Clock nets are never taken up.
def marker_nets(report):
    names = set()
    if os.path.exists(report):
        for line in open(report):
            names.update(re.findall(r"net:(\S+)", line))
    return names


taken_up = []
for round_number in range(1, 4):
    drc = f"{REPORTS}/eco_route_drc{round_number}.rpt"
    if os.path.exists(drc):
        os.remove(drc)
    tcl("utl::teeStringBegin")
    failed = tcl(f"catch {{detailed_route -output_drc {drc} -droute_end_iter 24 -verbose 1}} ::eco_message")
    output = tcl("utl::teeStringEnd")
    message = design.evalTclString("set ::eco_message")
    access = re.search(r"Pin (\S+)/(\S+) does not have access point", output + message)
    if access:
        # The old wires around the pin block every access point, so the
        # nets of the cell and of its neighbours within 2 um go too.
        box = block.findInst(access.group(1)).getBBox()
        reach = 2 * block.getDbUnitsPerMicron()
        names = set()
        for inst in block.getInsts():
            other = inst.getBBox()
            if (other.xMax() < box.xMin() - reach or other.xMin() > box.xMax() + reach
                    or other.yMax() < box.yMin() - reach or other.yMin() > box.yMax() + reach):
                continue
            names.update(t.getNet().getName() for t in inst.getITerms() if t.getNet() is not None)
    elif failed != "0":
        raise SystemExit(f"detailed routing failed: {message}")
    else:
        names = marker_nets(drc)
    stuck = [block.findNet(name) for name in sorted(names)]
    stuck = [net for net in stuck if net is not None and not net.isSpecial() and not is_clock(net)
             and net.getWire() is not None]
    if not names:
        break
    if round_number == 3 or not stuck:
        design.writeDb(f"{RESULTS}/5_route_violations.odb")
        raise SystemExit(f"ECO routing ends with markers on {len(names)} nets, see {drc}")
    print(f"ECO: round {round_number} leaves markers on {len(stuck)} signal nets, routing them again")
    for net in stuck:
        odb.dbWire_destroy(net.getWire())
        taken_up.append(net.getName())
    tcl(f"global_route -congestion_report_file {REPORTS}/eco_congestion_drt{round_number}.rpt "
        f"{os.environ.get('GLOBAL_ROUTE_ARGS', '')}")

# The router takes up every net in a window that holds a marker, clock nets
# included, so the nets whose wires changed are listed.
changed = [name for name, shapes in sorted(before.items())
           if name not in taken_up and signature(block.findNet(name)) != shapes]
clocks = [name for name in changed if is_clock(block.findNet(name))]
print(f"ECO: {len(taken_up)} nets taken up after markers, {len(changed)} more nets changed their wires, "
      f"{len(clocks)} of them clock nets: {' '.join(clocks)}")

# FINISH
tcl(f"check_antennas -report_file {REPORTS}/eco_antenna.log")
if tcl("design_is_routed") != "1":
    raise SystemExit("ECO leaves unrouted nets")
design.writeDb(f"{RESULTS}/5_2_route.odb")
