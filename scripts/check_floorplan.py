#!/usr/bin/env python3
"""Hold the placed mvv database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -no_init -exit scripts/check_floorplan.py --odb ...
"""

import argparse
import csv
import os
import re
import sys

import odb

TARGET_UTILIZATION = 0.46
ASPECT_RATIO = 1.6
BANK_CHANNEL_UM = 12.0
CHAIN_COUNT = 8
ROUTING_LAYERS = ("M2", "M7")
BANK_ORIENTATIONS = ["MY", "R0"]
LINE_BUFFER_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)")

misses = []


def miss(message, key=None):
    misses.append((message, key))
    print(f"MISS {message}" + (f" (key {key})" if key else ""))


# First words of the rows of the pending list
def pending_keys(path):
    if not os.path.exists(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip()}


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def check_settings(settings):
    expected = {
        "MVV_TARGET_UTILIZATION": TARGET_UTILIZATION,
        "MVV_ASPECT_RATIO": ASPECT_RATIO,
        "MVV_SCAN_CHAINS": CHAIN_COUNT,
    }
    for key, value in expected.items():
        if key not in settings or abs(float(settings[key]) - value) > 1e-9:
            miss(f"flow setting {key} is {settings.get(key)}, expected {value}")
    for key, value in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        if settings.get(key) != value:
            miss(f"flow setting {key} is {settings.get(key)}, expected {value}")
    if "CORE_UTILIZATION" in settings:
        miss("CORE_UTILIZATION is set; the floorplan script sizes the core")
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(settings.get(key, 0)) <= 0:
            miss(f"flow setting {key} gives no keep-out around the macros")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_filler_or_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        if is_filler_or_tap(inst):
            continue
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return used / core_area


def check_outline(block):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    if abs(ratio - ASPECT_RATIO) > 0.02:
        miss(f"core aspect ratio {ratio:.3f}, expected {ASPECT_RATIO} with the long edge north")


def check_start_utilization(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    start = utilization(database.getChip().getBlock())
    print(f"start utilization {100 * start:.2f}% in {os.path.basename(path)}")
    if abs(start - TARGET_UTILIZATION) > 0.005:
        miss(f"starting utilization {100 * start:.2f}%, expected {100 * TARGET_UTILIZATION:.0f}% +-0.5",
             "start_utilization")


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check_macros(block, halo_um):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    banks = macros_of(block, "fakeram7_64x256")
    buffers = macros_of(block, "fakeram_256x64")
    if len(banks) != 2 or len(buffers) != 4:
        miss(f"expected 2 banks and 4 line buffers, found {len(banks)} and {len(buffers)}")
        return
    for inst, orient in zip(banks + buffers, BANK_ORIENTATIONS + LINE_BUFFER_ORIENTATIONS):
        name = inst.getName()
        box = inst.getBBox()
        if inst.getOrient() != orient:
            miss(f"macro {name} is {inst.getOrient()}, planned {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            miss(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            miss(f"macro {name} is off the placement grid at {microns(block, box.xMin())}, {microns(block, box.yMin())}")
    for inst in banks + buffers[:2]:
        if inst.getBBox().yMin() != core.yMin():
            miss(f"macro {inst.getName()} is not flush with the south edge")
    for inst in (buffers[1], buffers[3]):
        if core.xMax() - inst.getBBox().xMax() >= site.getWidth():
            miss(f"macro {inst.getName()} is not flush with the east edge")
    for lower, upper in ((buffers[0], buffers[2]), (buffers[1], buffers[3])):
        if upper.getBBox().yMin() < lower.getBBox().yMax() or upper.getBBox().xMin() != lower.getBBox().xMin():
            miss(f"{upper.getName()} does not stand above {lower.getName()}")
    channel = microns(block, banks[1].getBBox().xMin() - banks[0].getBBox().xMax())
    if abs(channel - BANK_CHANNEL_UM) > 0.5:
        miss(f"bank channel is {channel:.3f} um, planned {BANK_CHANNEL_UM}")
    middle = (banks[0].getBBox().xMin() + banks[1].getBBox().xMax()) / 2
    if abs(microns(block, middle - (core.xMin() + core.xMax()) / 2)) > 1.0:
        miss("the banks are not at the middle of the south edge")
    check_keepouts(block, banks + buffers, halo_um)


def check_keepouts(block, macros, halo_um):
    halo = int(halo_um * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for name, x0, y0, x1, y1 in zones:
        core = block.getCoreArea()
        x0, y0, x1, y1 = max(x0, core.xMin()), max(y0, core.yMin()), min(x1, core.xMax()), min(y1, core.yMax())
        if not any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages):
            miss(f"no placement keep-out covers the halo of {name}")
    intruders = 0
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    miss(f"cell {inst.getName()} lies inside the keep-out of {name}")
    if intruders > 5:
        miss(f"{intruders} cells lie inside macro keep-outs in all")


def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def check_pins(block, pin_list):
    die = block.getDieArea()
    core = block.getCoreArea()
    slots = []
    for row in csv.reader(line for line in open(pin_list) if not line.startswith("#")):
        if row and row[0] != "slot":
            slots.append((int(row[0]), row[1]))
    north_names = [name for _, name in sorted(slots)]
    placed_north = []
    south = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        name = bterm.getName()
        if box is None:
            miss(f"pin {name} is not placed")
            continue
        layer = box.getTechLayer().getName()
        if int(layer[1:]) > int(ROUTING_LAYERS[1][1:]):
            miss(f"pin {name} is on {layer}, above {ROUTING_LAYERS[1]}")
        if name in north_names:
            if box.yMax() != die.yMax():
                miss(f"pin {name} belongs on the north edge")
            placed_north.append((box.xMin(), name))
        else:
            if box.yMin() != die.yMin():
                miss(f"pin {name} belongs on the south edge")
            south.append((box.xMax(), name))
    order = [name for _, name in sorted(placed_north)]
    if order != north_names:
        for slot, (wanted, found) in enumerate(zip(north_names, order)):
            if wanted != found:
                miss(f"north slot {slot} holds {found}, the pin list says {wanted}")
                break
        if len(order) != len(north_names):
            miss(f"{len(order)} pins on the north edge, the pin list has {len(north_names)}")
    south_macros = [inst.getBBox().xMin() for inst in block.getInsts()
                    if is_macro(inst) and inst.getBBox().yMin() == core.yMin()]
    limit = min([core.xMin() + core.dx() // 3] + south_macros)
    late = [name for x, name in south if x > limit]
    if late:
        miss(f"{len(late)} south pins lie east of the western third or the first south macro, e.g. {late[0]}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def scan_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst.getName(), inst))
            elif BUFFER_PATTERN.match(master):
                output = inst.findITerm("Y")
                if output is not None:
                    pending.append(output.getNet())
    return found


def feeds_one_flop(inst):
    loads = [iterm for iterm in inst.findITerm("QN").getNet().getITerms() if iterm.isInputSignal()]
    functional = [iterm for iterm in loads if iterm.getMTerm().getName() != "SI"]
    if len(functional) != 1:
        return False
    load = functional[0]
    if BUFFER_PATTERN.match(load.getInst().getMaster().getName()):
        loads = [iterm for iterm in load.getInst().findITerm("Y").getNet().getITerms() if iterm.isInputSignal()]
        functional = [iterm for iterm in loads if iterm.getMTerm().getName() != "SI"]
        if len(functional) != 1:
            return False
        load = functional[0]
    return load.getMTerm().getName() == "D" and load.getInst().getMaster().getName().startswith("SDFH")


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    if plain:
        miss(f"{len(plain)} flops have no scan twin, e.g. {plain[0]}")
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"scan chains not stitched yet ({len(flops)} scan flops)")
        return
    in_chain = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            miss(f"scan_in[{index}] is missing or drives nothing")
            continue
        net = start.getNet()
        length = 0
        previous_domain = None
        previous = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                miss(f"chain {index} forks or breaks after {length} flops ({len(loads)} scan loads)")
                break
            kind, name, inst = loads[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    miss(f"chain {index} ends on {name}")
                if previous is not None and feeds_one_flop(previous):
                    miss(f"chain {index} ends on {previous.getName()}, which feeds only one flop (a synchronizer stage)")
                break
            if kind == "latch":
                net = inst.findITerm("Q").getNet()
                previous_domain = None
                continue
            domain = clock_root(inst.findITerm("CLK"))
            if previous_domain is not None and domain != previous_domain:
                miss(f"chain {index} changes from {previous_domain} to {domain} at {name} without a lockup latch")
            previous_domain = domain
            if name in in_chain:
                miss(f"{name} sits in two chains")
                break
            in_chain.add(name)
            length += 1
            previous = inst
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
    print(f"scan chains: {lengths}")
    if len(in_chain) != len(flops):
        miss(f"{len(flops) - len(in_chain)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > max(8, 0.02 * sum(lengths) / len(lengths)):
        miss(f"chain lengths {min(lengths)} to {max(lengths)} are not near-equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan-odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pins_north.csv")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    settings = read_settings(options.config)
    check_settings(settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    check_outline(block)
    start_odb = options.floorplan_odb or os.path.join(os.path.dirname(options.odb), "2_1_floorplan.odb")
    check_start_utilization(start_odb)
    print(f"placed utilization {100 * utilization(block):.1f}%")
    check_macros(block, halo)
    check_pins(block, options.pins)
    check_chains(block)
    # A miss listed under its key in the pending list stays printed but does not fail
    listed = pending_keys(options.pending)
    open_misses = [message for message, key in misses if key and key in listed]
    if len(open_misses) < len(misses):
        print(f"FLOORPLAN CHECK FAILED: {len(misses) - len(open_misses)} misses, "
              f"{len(open_misses)} more listed in {options.pending}")
        sys.exit(1)
    if open_misses:
        print(f"FLOORPLAN CHECK OPEN: {len(open_misses)} misses, all listed in {options.pending}")
        return
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
