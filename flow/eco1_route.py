import os
import re
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

flow = os.path.dirname(os.path.abspath(__file__))
eco = os.environ["ECO_DIR"]

# Each round runs in a process of its own, since the router keeps its own
# copy of the design from one call to the next and would not route again
# the nets that a later round takes up.
if "ECO_ROUND" not in os.environ:
    os.makedirs(f"{eco}/route", exist_ok=True)
    if os.path.exists(f"{eco}/route/routed.odb"):
        os.remove(f"{eco}/route/routed.odb")
    for step in range(1, 5):
        status = subprocess.call(["openroad", "-python", "-no_init", os.path.abspath(__file__)],
                                 env=dict(os.environ, ECO_ROUND=str(step)))
        if status:
            sys.exit(status)
        if not os.path.getsize(f"{eco}/route/take_up_{step + 1}.txt"):
            shutil.copyfile(f"{eco}/route/round_{step}.odb", f"{eco}/route/routed.odb")
            print(f"eco1: routed in {step} rounds, written to {eco}/route/routed.odb", flush=True)
            sys.exit(0)
    # The markers left after the last round are the sign-off's to judge.
    shutil.copyfile(f"{eco}/route/round_4.odb", f"{eco}/route/routed.odb")
    with open(f"{eco}/route/take_up_5.txt") as handle:
        left = sum(1 for line in handle if line.strip())
    print(f"eco1: checker markers left on {left} nets after four rounds, written to {eco}/route/routed.odb", flush=True)
    sys.exit(0)

step = int(os.environ["ECO_ROUND"])
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/setup.tcl")
design.evalTclString(f"read_db {eco}/patch/patched.odb" if step == 1 else f"read_db {eco}/route/round_{step - 1}.odb")
design.evalTclString("apply_settings")
block = design.getBlock()
units = block.getDefUnits()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            yield item


def take_up(name):
    """Takes up a net's wires by its checker name, and returns its own name."""
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        net = block.findNet(candidate)
        if net is not None:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            return net.getName()
    raise SystemExit(f"eco1: no net {name} of the checker's report")


# pins of the new cells, by 10 um bins
with open(f"{eco}/patch/cells_added.txt") as handle:
    new_cells = [block.findInst(line.split(" ")[0]) for line in handle if line.strip()]
bin_size = 10 * units
bins = {}
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        box = iterm.getBBox()
        for x in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
            for y in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
                bins.setdefault((x, y), []).append(box)


def over_new_pin(wire):
    for item in shapes(wire):
        shape = item.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            if via.getBottomLayer().getName() not in ("M1", "M2"):
                continue
        elif shape.getTechLayer().getName() not in ("M1", "M2"):
            continue
        near = bins.get((shape.xMin() // bin_size, shape.yMin() // bin_size), []) + bins.get((shape.xMax() // bin_size, shape.yMax() // bin_size), [])
        if any(overlaps(box, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) for box in near):
            return True
    return False


# A wire of the start over a pin of a new cell would keep the router from
# that pin, so such nets are routed again with the patch's own.
if step == 1:
    with open(f"{eco}/patch/nets_rerouted.txt") as handle:
        rerouted = set(line.strip() for line in handle if line.strip())
    released = []
    for net in block.getNets():
        wire = net.getWire()
        if not net.isSpecial() and wire is not None and over_new_pin(wire):
            released.append(net.getName())
            odb.dbWire.destroy(wire)
    rerouted |= set(released)
    print(f"eco1: {len(released)} nets with wires over pins of the new cells routed again too", flush=True)
else:
    with open(f"{eco}/route/nets_rerouted.txt") as handle:
        rerouted = set(line.strip() for line in handle if line.strip())
    with open(f"{eco}/route/take_up_{step}.txt") as handle:
        rerouted |= set(take_up(line.strip()) for line in handle if line.strip())


def route(step):
    """Routes the nets without wires while every other net is held as a
    special net. The router rips up and detours the wires of nets beside the
    ones that it routes, so each held net's shapes are copied to special
    wires, and it gets its own wires back afterwards."""
    held = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in shapes(wire):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
        # the router reads a special net's guides as unconnected, so they are
        # kept aside too
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm())
                  for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    # The router's write-back of pin access stops on the stored access
    # points of the pins that it did not route (a segmentation fault), so
    # the stored ones are cleared and computed again.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    free = sum(1 for net in block.getNets() if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK"))
    print(f"eco1: round {step}, {len(held)} nets held, {free} nets routed", flush=True)
    design.evalTclString(f"detailed_route -output_drc {eco}/route/drc_{step}.rpt -verbose 1")
    for net, wire, guides in held:
        net.destroySWires()
        wire.attach(net)
        net.clearSpecial()
        for layer, via_layer, box, congested, jumper, connected in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)
    if not os.path.exists(f"{eco}/route/drc_{step}.rpt"):
        return 0
    with open(f"{eco}/route/drc_{step}.rpt") as handle:
        return len(re.findall(r"^\s*violation type", handle.read(), re.M))


def spacing_violations(step):
    """Markers of the rules that the router does not apply against a special
    wire (corner spacing, end of line), by the router's own checker on
    tiles of 40 um: the nets that it names and the marker's box."""
    die = block.getDieArea()
    tile = 40 * units
    markers = []
    for x in range(die.xMin(), die.xMax(), tile):
        for y in range(die.yMin(), die.yMax(), tile):
            report = f"{eco}/route/check_{step}.rpt"
            design.evalTclString(f"drt::check_drc -box {{{x} {y} {x + tile + units} {y + tile + units}}} -output_file {report}")
            with open(report) as handle:
                text = handle.read()
            for sources, x0, y0, x1, y1 in re.findall(r"srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
                box = [round(float(value) * units) for value in (x0, y0, x1, y1)]
                markers.append((re.findall(r"net:(\S+)", sources), box))
    return markers


def nets_near(boxes, margin):
    """Nets with a wire shape within the margin of any of the boxes; an
    end-of-line marker names only the net whose line end it is."""
    found = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        for item in shapes(wire):
            shape = item.shape
            if any(overlaps(shape, x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in boxes):
                found.add(net.getName())
                break
    return found


# The checker then finds where a routed net breaks a rule against a held
# one, and both are taken up for the next round, in which the router sees
# both as routes.
violations = route(step)
if violations:
    print(f"eco1: {violations} router violations, see {eco}/route/drc_{step}.rpt", flush=True)
    sys.exit(1)
unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    print(f"eco1: {len(unrouted)} nets left without wires: {' '.join(unrouted[:5])}", flush=True)
    sys.exit(1)
# A marker of the start's own nets alone was there before the change, and
# is left as it is.
markers = spacing_violations(step)
touched_names = set(name.replace("\\", "") for name in rerouted)
new_markers = [(names, box) for names, box in markers if any(name.replace("\\", "") in touched_names for name in names)]
nets = set(name for names, box in new_markers for name in names)
nets |= nets_near([box for names, box in new_markers], units // 2)
print(f"eco1: round {step}, {len(markers)} checker markers, {len(new_markers)} on routed nets, {len(nets)} nets to take up", flush=True)
with open(f"{eco}/route/take_up_{step + 1}.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(nets)))
with open(f"{eco}/route/nets_rerouted.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(rerouted)))
design.evalTclString(f"write_db {eco}/route/round_{step}.odb")
print(f"eco1: round {step}, {len(rerouted)} nets routed again so far", flush=True)
