"""Static drop repair on the reconnect stage's database: five write-data buffers move to a lighter rail.

    openroad -python -no_init -exit flow/drop_move.py FINAL.odb OUT.odb NETS.txt THREADS

Each VDD rail in the 7.8 um channel between surface banks SB0 and SB1 is fed by
one M5 strap, at x = 121.26 um, through a single stack of vias. The tree step put
three BUFx24 clock buffers on the rail at y = 22.95 um there, and the rail's west
end dropped 21.1 mV, 3.01% of VDD (run30). Five BUFx2 write-data buffers of the
surface banks share that west end. They move two rows up, at the same x, into the
gap in the row at y = 23.49 um, whose VDD rail carries little, with every other
cell locked. The clock buffers stay: the readback clock's first-level buffer,
moved one row up with its nets routed again, left six of its registers' scan
inputs 5.1 ps short of hold at FF (run30). The buffers' nets
are then routed again by eco/route_nets.py. NETS.txt gets them and the moved
cells, one a line as "net NAME" or "cell NAME".
"""

import sys

import odb
from openroad import Design, Tech

CELLS = ["u_ingest/place6572", "u_ingest/place6555", "u_ingest/place6561", "u_ingest/place6513",
         "u_ingest/place6541"]
MASTER = "BUFx2_ASAP7_75t_L"
FROM_Y = 22.950
TO_Y = 23.490

final, out, net_list, threads = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(final)
block = design.getBlock()
database = block.getDb()
units = block.getDbUnitsPerMicron()

# The cells must stand where run30's drop analysis found them
insts = []
for name in CELLS:
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"drop: no instance {name}")
    x, y = inst.getLocation()
    if inst.getMaster().getName() != MASTER or y != round(FROM_Y * units):
        raise SystemExit(f"drop: {name} is {inst.getMaster().getName()} at ({x / units:.3f}, {y / units:.3f}) um, "
                         f"not {MASTER} at y = {FROM_Y}; the layout has changed, so measure the drop again")
    insts.append(inst)

# Fill and decap cells in the target row make room
low = min(inst.getBBox().xMin() for inst in insts)
high = max(inst.getBBox().xMax() for inst in insts)
removed = 0
for other in list(block.getInsts()):
    box = other.getBBox()
    if other.getMaster().isFiller() and box.yMin() == round(TO_Y * units) and box.xMin() < high and box.xMax() > low:
        odb.dbInst.destroy(other)
        removed += 1
print(f"drop: {removed} fill and decap cells removed at y = {TO_Y:.3f} um")

# Legalize the moved cells alone, then fill again
for inst in insts:
    inst.setLocation(inst.getLocation()[0], round(TO_Y * units))
    inst.setPlacementStatus("PLACED")
kept = {}
for other in block.getInsts():
    if other not in insts:
        kept[other.getName()] = other.getPlacementStatus()
        other.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
for other in block.getInsts():
    if other.getName() in kept:
        other.setPlacementStatus(kept[other.getName()])
fill = " ".join(f"{name}_ASAP7_75t_{flavor}" for flavor in ("L", "SL")
                for name in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
design.evalTclString(f"filler_placement -prefix DROPFILL_ {{{fill}}}")
design.evalTclString("check_placement")

# The router in eco/route_nets.py takes the access points stored in the database
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("pin_access")
nets = []
for inst in insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if not iterm.getPrefAccessPoints():
            raise SystemExit(f"drop: {inst.getName()} has a signal pin without an access point")
        if net not in nets:
            nets.append(net)
    x, y = inst.getLocation()
    print(f"drop: {inst.getName()} {MASTER} moved to ({x / units:.3f}, {y / units:.3f}) um, {inst.getOrient()}")

with open(net_list, "w") as handle:
    handle.write("".join(f"net {net.getName()}\n" for net in nets))
    handle.write("".join(f"cell {inst.getName()}\n" for inst in insts))

odb.write_db(database, out)
print(f"drop: {len(nets)} nets to route, written to {out}")
