"""Static drop repair on the reconnect stage's database: one clock buffer moves to a lighter rail.

    openroad -python -no_init -exit flow/drop_move.py FINAL.odb OUT.odb NETS.txt THREADS

Each VDD rail in the 7.8 um channel between surface banks SB0 and SB1 is fed by
one M5 strap, at x = 121.26 um, through a single stack of vias. The tree step put
three BUFx24 clock buffers on the rail at y = 22.95 um there, and the rail's west
end dropped 21.1 mV, 3.01% of VDD (run30). The readback clock's first-level
buffer, at the west end, moves one row up into the gap in the row at y = 23.49 um,
whose VDD rail carries little, with every other cell locked. The channel's rows
have no gap for it near the strap. Its two nets are then routed again by
eco/route_nets.py. NETS.txt gets them and the moved cell, one a line as
"net NAME" or "cell NAME".
"""

import sys

import odb
from openroad import Design, Tech

CELL = "clkbuf_1_0__f_u_ingest\\/readback_clock"
MASTER = "BUFx24_ASAP7_75t_L"
FROM = (116.640, 22.680)
TO = (116.640, 23.490)

final, out, net_list, threads = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(final)
block = design.getBlock()
database = block.getDb()
units = block.getDbUnitsPerMicron()

# The cell must stand where run30's drop analysis found it
inst = block.findInst(CELL)
if inst is None:
    raise SystemExit(f"drop: no instance {CELL}")
x, y = inst.getLocation()
if inst.getMaster().getName() != MASTER or (x, y) != (round(FROM[0] * units), round(FROM[1] * units)):
    raise SystemExit(f"drop: {CELL} is {inst.getMaster().getName()} at ({x / units:.3f}, {y / units:.3f}) um, "
                     f"not {MASTER} at {FROM}; the layout has changed, so measure the drop again")

# Fill and decap cells around the target make room
target = (round(TO[0] * units), round(TO[1] * units))
window = odb.Rect(target[0] - 1 * units, target[1] - int(0.6 * units),
                  target[0] + 3 * units, target[1] + int(0.6 * units))
removed = 0
for other in list(block.getInsts()):
    box = other.getBBox()
    if other.getMaster().isFiller() and box.xMin() < window.xMax() and box.xMax() > window.xMin() \
            and box.yMin() < window.yMax() and box.yMax() > window.yMin():
        odb.dbInst.destroy(other)
        removed += 1
print(f"drop: {removed} fill and decap cells removed around ({TO[0]:.3f}, {TO[1]:.3f}) um")

# Legalize the moved cell alone, then fill again
inst.setLocation(*target)
inst.setPlacementStatus("PLACED")
kept = {}
for other in block.getInsts():
    if other != inst:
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
nets = [iterm.getNet() for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK")]
if len(nets) != 2:
    raise SystemExit(f"drop: {CELL} has {len(nets)} signal and clock nets, not 2")
if any(not iterm.getPrefAccessPoints() for iterm in inst.getITerms() if iterm.getNet() in nets):
    raise SystemExit(f"drop: {CELL} has a signal pin without an access point")

x, y = inst.getLocation()
print(f"drop: {CELL} {MASTER} moved from ({FROM[0]:.3f}, {FROM[1]:.3f}) to ({x / units:.3f}, {y / units:.3f}) um, "
      f"{inst.getOrient()}")
with open(net_list, "w") as handle:
    handle.write("".join(f"net {net.getName()}\n" for net in nets))
    handle.write(f"cell {inst.getName()}\n")

odb.write_db(database, out)
print(f"drop: {len(nets)} nets to route, written to {out}")
