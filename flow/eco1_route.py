"""Detailed route of the release 1.1 patch in the router's incremental mode.

Every net stays a regular net under the full rules. The untouched nets keep
the ROUTED wires and guides of release 1.0; the patch's own nets (their wires
were destroyed by flow/eco1_patch.tcl) and the nets with an M1 or M2 shape
over a pin of a new cell start without a wire. One detailed_route at the
release 1.0 settings then routes them: its first three iterations run in the
INCR rip-up mode, which routes only the nets without a wire, and the later
ones rip up only the nets near a marker.

No class of nets is set FIXED. The run without it changed the wires of 87
clock nets near markers of its later iterations; with the wire type of every
clock net that kept its wire set FIXED, the router made the same iterations,
the same markers and the same wires (runs/eco1.rst, section Clock nets).

The stage fails on a router violation left, a net without a wire, or a crash
(openroad then exits non-zero), and writes route/routed.odb only when none is
left.
"""
import os
import re
import sys

import subprocess

flow = os.path.dirname(os.path.abspath(__file__))
eco = os.environ["ECO_DIR"]
route_dir = f"{eco}/route"
retry_list = f"{route_dir}/access_retry.txt"

# The router can stop with DRT-1231 (a pin without an access point inside
# its routing window) on an untouched net whose wire a window beside the
# patch reads. That pin's net then starts without a wire as well, and the
# route runs again from the placed patch, in a process of its own, since the
# router keeps its own copy of the design. flow/eco1_access_pins.txt lists
# the pins that earlier runs of this stage found, so that a run from a clean
# build does not repeat those attempts; a pin found anew is printed.
if "ECO1_ATTEMPT" not in os.environ:
    os.makedirs(route_dir, exist_ok=True)
    for stale in os.listdir(route_dir):
        if stale != "inputs.sha" and not stale.endswith(".log"):
            os.remove(f"{route_dir}/{stale}")
    with open(f"{flow}/eco1_access_pins.txt") as handle:
        known = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    pins = list(known)
    for attempt in range(1, 7):
        with open(retry_list, "w") as handle:
            handle.write("".join(f"{pin}\n" for pin in pins))
        worker = subprocess.Popen(["openroad", "-python", "-no_init", "-threads", os.environ["THREADS"],
                                   os.path.abspath(__file__)], env=dict(os.environ, ECO1_ATTEMPT=str(attempt)),
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        found = None
        for line in worker.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            match = re.search(r"DRT-1231\] Pin (\S+) does not have access point", line)
            if match:
                found = match.group(1)
        status = worker.wait()
        if not found:
            new = [pin for pin in pins if pin not in known]
            if new:
                print(f"eco1: pins of DRT-1231 not in flow/eco1_access_pins.txt: {' '.join(new)}", flush=True)
            # openroad's Python takes sys.exit as an error, whatever the code
            os._exit(status)
        if found in pins:
            print(f"eco1: DRT-1231 again on {found}, whose net started without a wire", flush=True)
            os._exit(1)
        pins.append(found)
        print(f"eco1: attempt {attempt} stopped with DRT-1231 on {found}; its net starts without a wire in the next", flush=True)
    print("eco1: DRT-1231 in six attempts in a row", flush=True)
    os._exit(1)

import odb
from openroad import Design, Tech

sys.path.insert(0, flow)
from eco1_wires import shapes  # noqa: E402

attempt = int(os.environ["ECO1_ATTEMPT"])

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/setup.tcl")
design.evalTclString(f"read_db {eco}/patch/patched.odb")
design.evalTclString("apply_settings")
block = design.getBlock()
units = block.getDefUnits()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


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


# A wire of the start over a pin of a new cell keeps the router from that
# pin, so such a net starts without a wire too.
released = []
for net in block.getNets():
    wire = net.getWire()
    if not net.isSpecial() and wire is not None and over_new_pin(wire):
        released.append(net.getName())
        odb.dbWire.destroy(wire)
with open(retry_list) as handle:
    for pin in (line.strip() for line in handle if line.strip()):
        inst_name, term_name = pin.rsplit("/", 1)
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(term_name) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            raise SystemExit(f"eco1: no net on pin {pin} of an earlier DRT-1231")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            released.append(net.getName())
        print(f"eco1: attempt {attempt}, {net.getName()} starts without a wire (DRT-1231 on {pin})", flush=True)
with open(f"{route_dir}/released.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(released)))
signal = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
          and net.getITermCount() + net.getBTermCount() > 1]
without = sum(1 for net in signal if net.getWire() is None)
print(f"eco1: {len(released)} nets with an M1 or M2 shape over a pin of a new cell start without a wire", flush=True)
print(f"eco1: {without} of {len(signal)} signal and clock nets start without a wire, "
      f"{len(signal) - without} keep the wires of release 1.0", flush=True)


# the release 1.0 route's settings (flow/route.tcl)
stopped = design.evalTclString(
    f"if {{[catch {{detailed_route -output_drc {route_dir}/drc.rpt -output_maze {route_dir}/maze.log "
    f"-drc_report_iter_step 5 -verbose 1}} message]}} {{set message}} else {{}}")
if stopped:
    # DRT-1231 is taken up by the driver from the log line
    raise SystemExit(f"eco1: attempt {attempt}, detailed_route stopped: {stopped}")

violations = 0
if os.path.exists(f"{route_dir}/drc.rpt"):
    with open(f"{route_dir}/drc.rpt") as handle:
        violations = len(re.findall(r"^\s*violation type", handle.read(), re.M))
unrouted = [net.getName() for net in signal if net.getWire() is None]
print(f"eco1: {violations} router violations, {len(unrouted)} nets without a wire", flush=True)
if violations or unrouted:
    design.evalTclString(f"write_db {route_dir}/failed.odb")
    if unrouted:
        print(f"eco1: without a wire: {' '.join(unrouted[:10])}", flush=True)
    raise SystemExit(f"eco1: the route is not clean, see {route_dir}/drc.rpt; its database is {route_dir}/failed.odb")
design.evalTclString(f"write_db {route_dir}/routed.odb")
print(f"eco1: routed, written to {route_dir}/routed.odb", flush=True)
