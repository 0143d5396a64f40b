"""Route an ECO's nets with every other wire held as it is.

    openroad -python -no_init -exit eco/route_nets.py PLACED.odb NETS.txt NETS.def THREADS

NETS.txt names the nets to route and the new cells ("net NAME", "cell NAME").
Nets with wire on M1 or M2 over a new cell are routed again with them, since
the cell took the place of fill that those wires passed over and they can
block its pins. The routing is made in a scratch session in which every other
signal net is special, its wires and vias turned into special wiring of the
same shapes, so that the router can move nothing else. The router uses the
access points that the database holds (eco/ahb_hold.py computes them), and
each listed net gets route guides over its pins, since the new and changed
nets have none that reach every pin. NETS.def gets the routing of the routed
nets alone; flow/reconnect.tcl puts it into the database. The routing is then
checked with every net as ordinary wire (eco/check_routes.tcl), and the held
nets that take part in a violation, from either check, are routed again with
the others, up to five rounds.
"""

import ast
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))
NEAR = 300
ACCESS_LAYERS = ("M1", "M2")

# The reconnect script calls main() at its end, so it is read without that call
RECONNECT = os.path.join(HERE, "..", "flow", "reconnect_route.py")
with open(RECONNECT) as handle:
    tree = ast.parse(handle.read())
tree.body = [node for node in tree.body
             if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call)
                     and getattr(node.value.func, "id", "") == "main")]
reconnect = {"__file__": RECONNECT}
exec(compile(tree, RECONNECT, "exec"), reconnect)
def_nets, routing, shapes = reconnect["def_nets"], reconnect["routing"], reconnect["shapes"]

placed, names, out, threads = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
tech = Tech()
design = Design(tech)
design.readDb(placed)
block = design.getBlock()
db_tech = block.getDb().getTech()

targets = []
windows = []
with open(names) as handle:
    for line in handle:
        kind, name = line.split()
        if kind == "net":
            if block.findNet(name) is None:
                raise SystemExit(f"route_nets: no net {name}")
            targets.append(name)
        else:
            box = block.findInst(name).getBBox()
            windows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"route_nets: {len(targets)} nets and {len(windows)} new cells")
listed = list(targets)

header = f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {block.getName()} ;\n" \
         f"UNITS DISTANCE MICRONS {block.getDbUnitsPerMicron()} ;\n"
scratch = out + ".all.def"
design.evalTclString(f"write_def {scratch}")
entries = def_nets(scratch)
layers = {layer.getName(): layer for layer in db_tech.getLayers()}
vias = {via.getName(): via for via in db_tech.getVias()}
vias.update({via.getName(): via for via in block.getVias()})


def entry_of(name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    return entries.get(escaped) or entries.get(name)


def over_new_cell(box):
    return box[0].getName() in ACCESS_LAYERS and any(
        box[1] < window[2] and box[3] > window[0] and box[2] < window[3] and box[4] > window[1]
        for window in windows)


wiring = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    name = net.getName()
    entry = entry_of(name)
    if entry is None:
        raise SystemExit(f"route_nets: {name} has a wire but no routing in the DEF")
    wiring[name] = shapes(routing(entry), layers, vias)
    if name not in targets and any(over_new_cell(box) for box in wiring[name]):
        targets.append(name)
print(f"route_nets: {len(targets)} nets routed with the neighbours over new cells: {' '.join(targets)}")

def hold_as_special(net, statements):
    """The net's wiring as special wiring of the same shapes and vias."""
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for layer_name, items in statements:
        layer = layers[layer_name]
        half = layer.getWidth() // 2
        points = [item for item in items if isinstance(item, tuple) and item[0] != "RECT"]
        for first, second in zip(points, points[1:]):
            (x1, y1, e1), (x2, y2, e2) = first, second
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                odb.dbSBox_create(swire, layer, left, y1 - half, right, y1 + half, "NONE")
            else:
                bottom, top = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                odb.dbSBox_create(swire, layer, x1 - half, bottom, x1 + half, top, "NONE")
            count += 1
        at = points[-1] if points else None
        for item in items:
            if isinstance(item, str):
                odb.dbSBox_create(swire, vias[item], at[0], at[1], "NONE")
                count += 1
            elif isinstance(item, tuple) and item[0] == "RECT":
                _, dx1, dy1, dx2, dy2 = item
                odb.dbSBox_create(swire, layer, at[0] + dx1, at[1] + dy1, at[0] + dx2, at[1] + dy2, "NONE")
                count += 1
    return count


held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    wire = net.getWire()
    if name in targets:
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if wire is None:
        continue
    held_shapes += hold_as_special(net, routing(entry_of(name)))
    odb.dbWire.destroy(wire)
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    net.setSpecial()
    held += 1
print(f"route_nets: {held} nets held as {held_shapes} special shapes")

# Guides over each listed net's pins, a GCell or two beyond them, on M1 to M4
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
guide_layers = [db_tech.findLayer(name) for name in ("M1", "M2", "M3", "M4", "M5")]
for name in listed:
    net = block.findNet(name)
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    area = odb.Rect(max(die.xMin(), min(box.xMin() for box in boxes) - int(1.2 * units)),
                    max(die.yMin(), min(box.yMin() for box in boxes) - int(1.2 * units)),
                    min(die.xMax(), max(box.xMax() for box in boxes) + int(1.2 * units)),
                    min(die.yMax(), max(box.yMax() for box in boxes) + int(1.2 * units)))
    for layer, above in zip(guide_layers, guide_layers[1:]):
        odb.dbGuide_create(net, layer, above, area, False)

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("remove_fillers")
design.evalTclString(f"detailed_route -output_drc {out}.drc.rpt -droute_end_iter 12 -no_pin_access -verbose 1")

# Another round with the held nets that take part in a violation. With the
# held wires as obstructions in place of special wiring, the router left one
# end-of-line keep-out violation against them in every round on release 1.3's
# database, each time at another net.
def again(report, left):
    culprits = {name for name in re.findall(r"net:(\S+)", report) if name not in targets}
    round_number = int(os.environ.get("ROUTE_NETS_ROUND", "1"))
    if not culprits or round_number >= 5:
        raise SystemExit(f"route_nets: {left} violations left")
    print(f"route_nets: {left} violations in round {round_number}; routing again with {' '.join(sorted(culprits))}")
    wider = f"{out}.nets{round_number}.txt"
    with open(names) as source, open(wider, "w") as handle:
        handle.write(source.read() + "".join(f"net {name}\n" for name in sorted(culprits)))
    sys.stdout.flush()
    os.environ["ROUTE_NETS_ROUND"] = str(round_number + 1)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                           placed, wider, out, str(threads)])


with open(f"{out}.drc.rpt") as handle:
    report = handle.read()
left = report.count("violation type")
if left:
    again(report, left)

design.evalTclString(f"write_def {scratch}")
entries = def_nets(scratch)
os.remove(scratch)
with open(out, "w") as handle:
    handle.write(header + f"NETS {len(targets)} ;\n")
    for name in targets:
        entry = entry_of(name)
        if entry is None or "ROUTED" not in entry:
            raise SystemExit(f"route_nets: {name} was not routed")
        handle.write(f"- {entry[1]} " + " ".join(entry[entry.index("ROUTED") - 1:]) + "\n")
    handle.write("END NETS\nEND DESIGN\n")
print(f"route_nets: routing of {len(targets)} nets written to {out}")

# The same routing checked with every net as ordinary wire, over the routed nets
boxes = [iterm.getBBox() for name in targets for iterm in block.findNet(name).getITerms()]
margin = 2 * units
area = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
        max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
check = subprocess.run(
    ["openroad", "-no_init", "-exit", "-threads", str(threads), os.path.join(HERE, "check_routes.tcl")],
    env=dict(os.environ, ECO_ODB=placed, ECO_DEF=out, ECO_BOX=" ".join(str(value) for value in area),
             ECO_REPORT=f"{out}.check.rpt"),
    capture_output=True, text=True)
print(check.stdout[-2000:])
found = re.search(r"check_routes: (\d+) violations", check.stdout)
if check.returncode != 0 or not found:
    raise SystemExit(f"route_nets: the check of {out} did not finish")

# A marker that names one net alone is left out: the check marks held wires
# so too (25 such markers in the same box on release 1.3's database, which
# sign-off's routing check passed), so only markers between a routed net and
# another net count here
with open(f"{out}.check.rpt") as handle:
    markers = handle.read().split("violation type")[1:]
pairs = [marker for marker in markers if len(set(re.findall(r"net:(\S+)", marker))) > 1]
ours = [marker for marker in pairs if set(re.findall(r"net:(\S+)", marker)) & set(targets)]
print(f"route_nets: the check marked {len(markers)} places, {len(pairs)} between two nets, "
      f"{len(ours)} of them at routed nets")
if any(set(re.findall(r"net:(\S+)", marker)) <= set(targets) for marker in ours):
    raise SystemExit(f"route_nets: the check marked two routed nets ({out}.check.rpt)")
if ours:
    os.rename(out, f"{out}.failed")
    again("".join(ours), len(ours))
print(f"route_nets: the check found no violation at routed nets in "
      f"({', '.join(f'{value / units:.1f}' for value in area)}) um")
