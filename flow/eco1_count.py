"""What the release 1.1 route changed against release 1.0.

A net counts as routed again when its wire differs from its release 1.0
wire: the same segments on the same layers and the same vias at the same
points, in any order. Signal wire is the length of every regular net's wire
(dbWire length), split into the patch's own nets (new nets and the nets whose
pins the patch changed, patch/nets_rerouted.txt) and the nets of release 1.0.
Writes route/changed_nets.txt and route/changes.txt, and prints the figures.
    ECO_DIR=build/eco1 START_ODB=build/finish/final.odb openroad -python -no_init flow/eco1_count.py
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_wires import shapes  # noqa: E402

eco = os.environ["ECO_DIR"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_shapes(wire):
    found = []
    for item in shapes(wire):
        shape = item.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            found.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


def nets(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        found[net.getName()] = (net.getSigType(), wire_shapes(wire) if wire is not None else None,
                                wire.getLength() / block.getDefUnits() if wire is not None else 0.0)
    return found


def names(path):
    with open(path) as handle:
        return [line.split(" ")[0].strip() for line in handle if line.strip()]


start = nets(load(os.environ["START_ODB"]))
routed = nets(load(os.environ.get("ROUTED_ODB", f"{eco}/route/routed.odb")))
own = set(names(f"{eco}/patch/nets_rerouted.txt"))
released = set(names(f"{eco}/route/released.txt"))
added = names(f"{eco}/patch/cells_added.txt")
removed = names(f"{eco}/patch/cells_removed.txt")

changed = sorted(name for name, (kind, shapes, length) in routed.items()
                 if name not in start or start[name][1] != shapes)
changed_old = [name for name in changed if name in start and name not in own]
clock_changed = [name for name in changed_old if routed[name][0] == "CLOCK"]
near_marker = [name for name in changed_old if name not in released]
wire = sum(length for kind, shapes, length in routed.values())
wire_own = sum(routed[name][2] for name in routed if name in own)
wire_old = wire - wire_own
wire_old_start = sum(start[name][2] for name in routed if name not in own and name in start)
wire_start = sum(length for kind, shapes, length in start.values())
lines = [
    f"cells added: {len(added)}",
    f"cells removed: {len(removed)}",
    f"nets routed again: {len(changed)} (the patch's own {len([n for n in changed if n in own or n not in start])}, "
    f"release 1.0 nets {len(changed_old)}: {len(released & set(changed_old))} over pins of new cells, "
    f"{len(near_marker)} others)",
    f"clock nets routed again: {len(clock_changed)} ({len(released & set(clock_changed))} over pins of new cells, "
    f"{len([name for name in clock_changed if name not in released])} others)",
    f"signal wire: {wire:.0f} um against release 1.0's {wire_start:.0f} um ({100 * (wire / wire_start - 1):+.2f}%)",
    f"signal wire of the patch's own nets: {wire_own:.0f} um",
    f"signal wire of the release 1.0 nets: {wire_old:.0f} um against {wire_old_start:.0f} um in release 1.0 ({wire_old - wire_old_start:+.0f} um)",
]
with open(f"{eco}/route/changed_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in changed))
with open(f"{eco}/route/changes.txt", "w") as handle:
    handle.write("".join(f"{line}\n" for line in lines))
for line in lines:
    print(f"eco1: {line}", flush=True)
