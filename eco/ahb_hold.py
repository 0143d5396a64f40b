"""Functional ECO of the stall hold flag in u_regs on release 1.3's database.

    openroad -python -no_init -exit eco/ahb_hold.py BASE.odb OUT.odb NETS.txt CHAINS.txt ECO_CHAINS.txt THREADS

Adds the register stall_hold_q and its logic as eco/ahb_reset_hold.patch gives
them, places the new cells beside u_regs's bus registers with every other cell
locked, and writes the database with the new nets unrouted and the pins' access
points computed again, so that the new cells have theirs. NETS.txt gets the
nets to route (new ones and those that gained or lost a pin) and the new cells,
one a line as "net NAME" or "cell NAME", and
ECO_CHAINS.txt the scan chain report with the new register in its chain.
"""

import sys

import odb
from openroad import Design, Tech

base, out, net_list, chains_in, chains_out, threads = sys.argv[1:7]
tech = Tech()
design = Design(tech)
design.readDb(base)
block = design.getBlock()
database = block.getDb()

REGISTER = "u_regs/stall_hold_q$_DFFE_PN_"
HELD_Q = "u_regs/held_q$_DFF_P_"
HELD_LATE_Q = "u_regs/held_late_q$_DFF_P_"
TAKEN_Q = "u_regs/taken_q$_SDFF_PP0_"


def find_net(name):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"eco: no net {name}")
    return net


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"eco: no instance {name}")
    return inst


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise SystemExit(f"eco: {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def source(net):
    """The pin behind a net's chain of hold buffers."""
    iterm = driver(net)
    while iterm.getInst().getMaster().getName().startswith("BUFx"):
        iterm = driver(iterm.getInst().findITerm("A").getNet())
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def expect(what, found, wanted):
    if found != wanted:
        raise SystemExit(f"eco: {what} is {found}, expected {wanted}; not release 1.3's netlist")


# Release 1.3's nets that the change taps, each checked by its logic
held = find_net("u_regs/_284_")
gate = driver(held).getInst()
expect("the driver of held", gate.getMaster().getName(), "NAND2x1_ASAP7_75t_L")
expect("the inputs of held", sorted(source(gate.findITerm(pin).getNet()) for pin in ("A", "B")),
       sorted([f"{HELD_Q}/QN", f"{HELD_LATE_Q}/QN"]))

not_held = find_net("u_regs/_444_")
gate = driver(not_held).getInst()
expect("the driver of ~held", gate.getMaster().getName(), "INVx1_ASAP7_75t_L")
expect("the input of ~held", gate.findITerm("A").getNet().getName(), held.getName())

taken_n = find_net("net10314")
expect("the source of ~taken_q", source(taken_n), f"{TAKEN_Q}/QN")
expect("the scan input of held_q", find_inst(HELD_Q).findITerm("SI").getNet().getName(), taken_n.getName())

not_reset = find_net("u_regs/_323_")
gate = driver(not_reset).getInst()
expect("the driver of ~fab_rst", gate.getMaster().getName(), "INVx2_ASAP7_75t_L")
expect("the input of ~fab_rst", gate.findITerm("A").getNet().getName(), "fab_rst")

ready = find_net("net424")
port_buffer = find_inst("output425")
expect("the port buffer's input", port_buffer.findITerm("A").getNet().getName(), ready.getName())
expect("the port buffer's output", port_buffer.findITerm("Y").getNet().getName(), "ahb_hreadyout")

clock = find_inst(HELD_Q).findITerm("CLK").getNet()
scan_enable = find_inst(HELD_Q).findITerm("SE").getNet()
if block.findInst(REGISTER) is not None:
    raise SystemExit(f"eco: {REGISTER} is already in the database")

# New cells and nets
new_insts = []


def add_inst(master_name, name):
    master = database.findMaster(master_name)
    if master is None:
        raise SystemExit(f"eco: no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    new_insts.append(inst)
    return inst


def add_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


register = add_inst("SDFHx1_ASAP7_75t_L", REGISTER)
select = add_inst("AOI22x1_ASAP7_75t_L", "u_regs/eco_stall_hold_next")
delays = [add_inst("BUFx2_ASAP7_75t_L", f"u_regs/eco_stall_hold_delay{index}") for index in range(4)]
in_reset = add_inst("NOR2x1_ASAP7_75t_L", "u_regs/eco_stall_hold_reset")
ready_gate = add_inst("AO31x2_ASAP7_75t_L", "u_regs/eco_hreadyout")

next_state = add_net("u_regs/eco_stall_hold_next")
state_n = add_net("u_regs/eco_stall_hold_qn")
delayed = [add_net(f"u_regs/eco_stall_hold_qn_delay{index}") for index in range(4)]
stall_in_reset = add_net("u_regs/eco_stall_hold_reset")
ready_new = add_net("u_regs/eco_hreadyout")

# stall_hold_q keeps its value while held and takes taken_q otherwise. The
# flop's QN passes four hold buffers, as the other bus registers' outputs do,
# and then feeds the select, the ready term and held_q's scan input.
register.findITerm("CLK").connect(clock)
register.findITerm("SE").connect(scan_enable)
register.findITerm("SI").connect(taken_n)
register.findITerm("D").connect(next_state)
register.findITerm("QN").connect(state_n)
previous = state_n
for inst, net in zip(delays, delayed):
    inst.findITerm("A").connect(previous)
    inst.findITerm("Y").connect(net)
    previous = net
stall_hold_n = delayed[-1]

find_inst(HELD_Q).findITerm("SI").disconnect()
find_inst(HELD_Q).findITerm("SI").connect(stall_hold_n)

# next = held ? stall_hold_q : taken_q = ~(held & ~stall_hold_q | ~held & ~taken_q)
select.findITerm("A1").connect(held)
select.findITerm("A2").connect(stall_hold_n)
select.findITerm("B1").connect(not_held)
select.findITerm("B2").connect(taken_n)
select.findITerm("Y").connect(next_state)

# ahb_hreadyout = old | fab_rst & stall_hold_q & ~taken_q & held, which equals
# (hreadyout_q | fab_rst) & ~(held & ~(stall_hold_q & fab_rst)) & ~stalled
in_reset.findITerm("A").connect(not_reset)
in_reset.findITerm("B").connect(stall_hold_n)
in_reset.findITerm("Y").connect(stall_in_reset)
ready_gate.findITerm("A1").connect(stall_in_reset)
ready_gate.findITerm("A2").connect(taken_n)
ready_gate.findITerm("A3").connect(held)
ready_gate.findITerm("B").connect(ready)
ready_gate.findITerm("Y").connect(ready_new)
port_buffer.findITerm("A").disconnect()
port_buffer.findITerm("A").connect(ready_new)

power = find_net("VDD")
ground = find_net("VSS")
for inst in new_insts:
    inst.findITerm("VDD").connect(power)
    inst.findITerm("VSS").connect(ground)

# Placement: each new cell starts at the middle of the pins it joins, the
# fill and decap cells around them are removed, and the legalizer moves only
# the new cells
def middle(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            if other.getInst() not in new_insts:
                x, y = other.getInst().getLocation()
                points.append((x, y))
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


centres = [middle(inst) for inst in new_insts]
anchor = (sum(c[0] for c in centres if c) // len([c for c in centres if c]),
          sum(c[1] for c in centres if c) // len([c for c in centres if c]))
for inst, centre in zip(new_insts, centres):
    inst.setLocation(*(centre or anchor))
    inst.setPlacementStatus("PLACED")

units = block.getDbUnitsPerMicron()
window = odb.Rect(anchor[0] - 5 * units, anchor[1] - int(1.1 * units),
                  anchor[0] + 5 * units, anchor[1] + int(1.1 * units))
removed = []
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().isFiller() and box.xMin() < window.xMax() and box.xMax() > window.xMin() \
            and box.yMin() < window.yMax() and box.yMax() > window.yMin():
        removed.append(inst.getName())
        odb.dbInst.destroy(inst)
print(f"eco: {len(removed)} fill and decap cells removed around ({anchor[0] / units:.3f}, {anchor[1] / units:.3f}) um")

kept = {}
for inst in block.getInsts():
    if inst not in new_insts:
        kept[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
for inst in block.getInsts():
    if inst.getName() in kept:
        inst.setPlacementStatus(kept[inst.getName()])
fill = " ".join(f"{name}_ASAP7_75t_{flavor}" for flavor in ("L", "SL")
                for name in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
design.evalTclString(f"filler_placement -prefix ECOFILL_ {{{fill}}}")
design.evalTclString("check_placement")
# The router's pin access crashes in a session whose nets are held as
# obstructions (eco/route_nets.py), so it runs here and that router uses the
# access points stored in the database
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("pin_access")
for inst in new_insts:
    if any(iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"
           and not iterm.getPrefAccessPoints() for iterm in inst.getITerms()):
        raise SystemExit(f"eco: {inst.getName()} has a signal pin without an access point")

for inst in new_insts:
    x, y = inst.getLocation()
    print(f"eco: {inst.getName()} {inst.getMaster().getName()} at ({x / units:.3f}, {y / units:.3f}) um")

# Nets to route, and the scan chain report with the new register after taken_q
touched = [held, not_held, taken_n, not_reset, ready, clock, scan_enable,
           next_state, state_n, *delayed, stall_in_reset, ready_new]
with open(net_list, "w") as handle:
    handle.write("".join(f"net {net.getName()}\n" for net in touched))
    handle.write("".join(f"cell {inst.getName()}\n" for inst in new_insts))
with open(chains_in) as handle:
    lines = handle.read().splitlines()
escaped = TAKEN_Q
position = [index for index, line in enumerate(lines) if line.split()[2:3] == [escaped]]
if len(position) != 1:
    raise SystemExit(f"eco: {TAKEN_Q} is not once in {chains_in}")
chain = lines[position[0]].split()[0]
lines.insert(position[0] + 1, f"{chain} flop {REGISTER} fab_clk")
with open(chains_out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

odb.write_db(database, out)
print(f"eco: {len(new_insts)} cells added, {len(touched)} nets to route, written to {out}")
