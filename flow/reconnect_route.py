"""Route the nets that miss a macro pin, with every other wire held as it is.

    openroad -python -no_init -exit flow/reconnect_route.py ROUTED.odb NETS.def THREADS

Reads the ECO's routed database, finds the signal nets whose wire misses one of
their macro pins (flow/macro_pins.tcl), and writes the new routing of those nets
alone to NETS.def (NETS 0 when there are none). The routing is made in this
scratch session only: every other signal net becomes special and its wires and
vias become routing obstructions of the same shapes, so that the router routes
only those nets and cannot move another. Routing those nets on the database as
it stands made the router work on the whole die and stall at 876 violations
(runs/run28.rst). flow/reconnect.tcl puts the routing into the database.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))

# Nets with wire on a missed pin's layer within this window of the pin (nm) are
# routed again with the missing net: on run27's ECO database each missed pin on
# M4 had another net's wire on its own track 86 nm from the macro's edge, which
# left the pin no access from outside the macro.
WINDOW_X = 1500
WINDOW_Y = 150


def def_nets(path):
    """{net name: [statement tokens]} of the NETS section of a DEF."""
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                entry = " ".join(text).split()
                text = []
                if entry[0] != "-":
                    raise SystemExit(f"reconnect: cannot read a NETS entry: {' '.join(entry[:8])}")
                nets[entry[1]] = entry
    return nets


def routing(entry):
    """Statements [(layer, [items])] of a net's + ROUTED wiring; an item is a
    point (x, y, ext), a via name, or ('RECT', dx1, dy1, dx2, dy2)."""
    if "+" not in entry or "ROUTED" not in entry:
        return []
    start = entry.index("ROUTED")
    statements = []
    tokens = entry[start + 1:]
    i = 0
    current = None
    last = (None, None)
    while i < len(tokens):
        token = tokens[i]
        if token in ("NEW",):
            current = None
            i += 1
            continue
        if token in (";", "+"):
            break
        if current is None:
            current = (token, [])
            statements.append(current)
            i += 1
            continue
        if token == "TAPER":
            i += 1
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            current[1].append((x, y, ext))
            last = (x, y)
            i = close + 1
            continue
        if token == "RECT":
            values = tokens[i + 2:i + 6]
            current[1].append(("RECT", *[int(v) for v in values]))
            i += 7
            continue
        if token in ("MASK", "VIRTUAL", "STYLE"):
            raise SystemExit(f"reconnect: DEF wiring keyword {token} is not read here")
        current[1].append(token)
        i += 1
    return statements


def shapes(statements, layers, vias):
    """Boxes (layer, x1, y1, x2, y2) of a net's wiring."""
    boxes = []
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
                boxes.append((layer, left, y1 - half, right, y1 + half))
            elif x1 == x2:
                bottom, top = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                boxes.append((layer, x1 - half, bottom, x1 + half, top))
            else:
                raise SystemExit(f"reconnect: a diagonal wire on {layer_name}")
        at = points[-1] if points else None
        for item in items:
            if isinstance(item, str):
                via = vias.get(item)
                if via is None:
                    raise SystemExit(f"reconnect: via {item} is neither in the technology nor in the block")
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), at[0] + box.xMin(), at[1] + box.yMin(),
                                  at[0] + box.xMax(), at[1] + box.yMax()))
            elif isinstance(item, tuple) and item[0] == "RECT":
                _, dx1, dy1, dx2, dy2 = item
                boxes.append((layer, at[0] + dx1, at[1] + dy1, at[0] + dx2, at[1] + dy2))
    return boxes


def main():
    routed, out, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
    tech = Tech()
    design = Design(tech)
    design.readDb(routed)
    block = design.getBlock()
    db_tech = block.getDb().getTech()

    design.evalTclString(f"source {HERE}/macro_pins.tcl")
    found = design.evalTclString(
        "join [lmap {net pins} [mvv_open_macro_pins [ord::get_db_block]] {join [list $net {*}$pins] { }}] \\n")
    missed = [line.split() for line in str(found).split("\n") if line]
    targets = [row[0] for row in missed]
    print(f"reconnect: {len(targets)} nets miss a macro pin: {' '.join(targets)}")
    windows = []
    for row in missed:
        for pin in row[1:]:
            inst_name, term_name = pin.rsplit("/", 1)
            iterm = block.findInst(inst_name).findITerm(term_name)
            box = iterm.getBBox()
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            windows.append((layer.getName(), box.xMin() - WINDOW_X, box.yMin() - WINDOW_Y,
                            box.xMax() + WINDOW_X, box.yMax() + WINDOW_Y))
    header = f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {block.getName()} ;\n" \
             f"UNITS DISTANCE MICRONS {block.getDbUnitsPerMicron()} ;\n"
    if not targets:
        with open(out, "w") as handle:
            handle.write(header + "NETS 0 ;\nEND NETS\nEND DESIGN\n")
        return

    scratch = out + ".all.def"
    design.evalTclString(f"write_def {scratch}")
    entries = def_nets(scratch)
    layers = {layer.getName(): layer for layer in db_tech.getLayers()}
    vias = {via.getName(): via for via in db_tech.getVias()}
    vias.update({via.getName(): via for via in block.getVias()})

    def overlaps(box, window):
        return (box[0].getName() == window[0] and box[1] < window[3] and box[3] > window[1]
                and box[2] < window[4] and box[4] > window[2])

    wiring = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        name = net.getName()
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        entry = entries.get(escaped) or entries.get(name)
        if entry is None:
            raise SystemExit(f"reconnect: {name} has a wire but no routing in the DEF")
        wiring[name] = shapes(routing(entry), layers, vias)
        if name not in targets and any(overlaps(box, window) for box in wiring[name] for window in windows):
            targets.append(name)
    print(f"reconnect: {len(targets)} nets routed again with their neighbours: {' '.join(targets)}")

    held = 0
    obstructions = 0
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
        for layer, x1, y1, x2, y2 in wiring[name]:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            obstructions += 1
        odb.dbWire.destroy(wire)
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        net.setSpecial()
        held += 1
    print(f"reconnect: {held} nets held as {obstructions} obstructions")

    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("remove_fillers")
    design.evalTclString(f"detailed_route -output_drc {out}.drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1")

    with open(f"{out}.drc.rpt") as handle:
        left = handle.read().count("violation type")
    if left:
        raise SystemExit(f"reconnect: the router left {left} violations ({out}.drc.rpt)")

    for obstruction in list(block.getObstructions()):
        odb.dbObstruction.destroy(obstruction)
    design.evalTclString(f"write_def {scratch}")
    entries = def_nets(scratch)
    os.remove(scratch)
    with open(out, "w") as handle:
        handle.write(header + f"NETS {len(targets)} ;\n")
        for name in targets:
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            entry = entries.get(escaped) or entries.get(name)
            if entry is None or "ROUTED" not in entry:
                raise SystemExit(f"reconnect: {name} was not routed")
            wiring = entry[entry.index("ROUTED") - 1:]
            handle.write(f"- {entry[1]} " + " ".join(wiring) + "\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"reconnect: routing of {len(targets)} nets written to {out}")


main()
