#!/usr/bin/env python3
"""Cells, hold buffers, clock arrivals and power of an mvv database, by unit.

Run inside OpenROAD from the repository root:
    openroad -python -no_init -exit scripts/measure_release.py --output TABLE [--odb DATABASE]
        [--spef SPEF | --estimate] [--sdc SDC] [--signoff-dir FOLDER]
"""

import argparse
import collections
import glob
import json
import os
import re
import statistics
import sys
import tomllib

import odb
from openroad import Design, Tech

UNIT_ORDER = ("u_ingest", "u_history", "u_period", "u_minima", "u_context", "u_resolver", "u_linebuf",
              "u_decision", "u_outq", "u_regs", "u_cdc", "u_core_reset", "u_fab_reset")
TOP = "top level"
KINDS = ("registers", "clock gates", "clock tree", "hold buffers", "other buffers", "arithmetic", "and-or",
         "other logic", "macros")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
PHYSICAL_NAMES = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL|ENDCAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ARITHMETIC = re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")
AND_OR = re.compile(r"^(AO|OA|A2O1A1|O2A1O1)")
HOLD_NAME = re.compile(r"^hold\d+$")
# Yosys names its own cells _N_ or after the RTL register with a $ suffix
SYNTHESIZED_NAME = re.compile(r"^_\d+_$|\$")
PIN_KINDS = ("scan input", "data pin", "clock-gate enable", "macro input", "other logic", "output port",
             "scan enable", "register control")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/results/asap7/mvv/eco/6_final.odb")
parser.add_argument("--spef", help="default: 6_final.spef beside the database")
parser.add_argument("--estimate", action="store_true", help="estimate wires from the placement instead of a SPEF")
parser.add_argument("--sdc", default="constraints/mvv_flow.sdc")
parser.add_argument("--signoff-dir", help="sign-off output folder, for power and macro activity")
parser.add_argument("--limits", default="signoff/mvv.limits.toml", help="macro power estimates that sign-off adds")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
if arguments.spef is None and not arguments.estimate:
    arguments.spef = os.path.join(os.path.dirname(arguments.odb), "6_final.spef")
if arguments.spef is not None and arguments.estimate:
    parser.error("--spef and --estimate exclude each other")


def fail(message):
    print(f"MEASURE FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def tcl(script):
    # evalTclString hands back an error message as if it were a result
    code = design.evalTclString("catch {\n" + script + "\n} ::measure_result")
    result = design.evalTclString("set ::measure_result")
    if code not in ("0", "2"):
        fail(f"Tcl error: {result}")
    return result


def tcl_list(words):
    for word in words:
        if re.search(r"[{}\s]", word):
            fail(f"cannot pass '{word}' to Tcl")
    return " ".join("{" + word + "}" for word in words)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read a figure from '{text}' ({where})")


def picoseconds(text, where):
    return number(text, where) * 1e12


# Inputs
inputs = [arguments.odb, arguments.sdc] + ([arguments.spef] if arguments.spef else [])
library = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/lib/NLDM")
liberty_files = {}
for corner, process in (("slow", "SS"), ("fast", "FF")):
    files = []
    for threshold in ("LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = glob.glob(f"{library}/asap7sc7p5t_{family}_{threshold}_{process}_nldm_*.lib*")
            if len(found) != 1:
                fail(f"expected one {family} {threshold} {process} library in {library}, found {len(found)}")
            files += found
    # The RVT buffers are read only for the SDC's port driver
    files.append(f"{library}/asap7sc7p5t_INVBUF_RVT_{process}_nldm_220122.lib.gz")
    files += [f"{library}/fakeram7_64x256.lib", f"{library}/fakeram_256x64.lib"]
    liberty_files[corner] = files
    inputs += files
signoff_files = {}
if arguments.signoff_dir:
    for key, name in (("report", "report.json"), ("instances", "power/instances.tsv"),
                      ("groups", "power/clocks.log"), ("activity", "activity/activity.tcl")):
        signoff_files[key] = os.path.join(arguments.signoff_dir, name)
    inputs += list(signoff_files.values()) + [arguments.limits]
for path in inputs:
    if not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

# Timer at both corners
tech = Tech()
design = Design(tech)
tcl("suppress_message STA 1212\nsuppress_message STA 1140\nsuppress_message ORD 2056")
tcl("define_corners slow fast")
for corner, files in liberty_files.items():
    for path in files:
        tcl(f"read_liberty -corner {corner} {{{path}}}")
tcl(f"read_db {{{arguments.odb}}}")
block = design.getBlock()
if block is None:
    fail(f"{arguments.odb} holds no design")
if arguments.spef:
    for corner in liberty_files:
        tcl(f"read_spef -corner {corner} {{{arguments.spef}}}")
else:
    tcl("source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl\nestimate_parasitics -placement")

# The SDC sets its port budgets from the clock arrivals, so it is read after
# the parasitics
tcl(f"set ::clock_tree_built 1\nread_sdc {{{arguments.sdc}}}\nset_propagated_clock [all_clocks]\nsta::find_timing")

# A SPEF written while the clocks were ideal leaves out the tree's nets
if arguments.spef:
    annotation = tcl("sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }\n"
                     "set text")
    lines = annotation.splitlines()
    if not lines or not re.match(r"^Found \d+ unannotated drivers", lines[0]):
        fail(f"cannot read the annotation report: {lines[:1]}")
    unannotated = {line.strip() for line in lines[1:] if line.strip()}
    parasitics = f"SPEF {arguments.spef} ({lines[0].split()[1]} drivers unannotated)"
else:
    unannotated = set()
    parasitics = "wires estimated from the placement"
clock_driver_lines = tcl("""
set lines {}
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name -
  } else {
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
  lappend lines "[$net getName]\t$driver_name"
}
join $lines \\n
""").splitlines()
clock_nets = set()
for line in clock_driver_lines:
    fields = line.split("\t")
    if len(fields) != 2:
        fail(f"cannot read the clock net line '{line}'")
    clock_nets.add(fields[0])
    if fields[1] in unannotated or plain(fields[1]) in unannotated:
        fail(f"clock net {fields[0]} has no parasitics in {arguments.spef}")
if not clock_nets:
    fail("the SDC's clocks reach no net")

# Kind of every cell
physical = collections.Counter()
physical_area = collections.Counter()
kind_of = {}
area_of = {}
units_per_micron = block.getDbUnitsPerMicron()


def on_clock_net(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getName() in clock_nets
               for iterm in inst.getITerms() if iterm.isInputSignal())


for inst in block.getInsts():
    master = inst.getMaster()
    cell = master.getName()
    area = master.getWidth() * master.getHeight() / units_per_micron ** 2
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(cell):
        label = "decap" if cell.startswith("DECAP") else "fill" if cell.startswith("FILL") else "tap and endcap"
        physical[label] += 1
        physical_area[label] += area
        continue
    name = inst.getName()
    area_of[name] = area
    if master.isBlock():
        kind = "macros"
    elif CLOCK_GATE.match(cell):
        kind = "clock gates"
    elif REGISTER.match(cell):
        kind = "registers"
    elif (BUFFER.match(cell) or INVERTER.match(cell)) and on_clock_net(inst):
        kind = "clock tree"
    elif BUFFER.match(cell) and HOLD_NAME.match(name):
        kind = "hold buffers"
    elif BUFFER.match(cell) or INVERTER.match(cell):
        kind = "other buffers"
    elif ARITHMETIC.match(cell):
        kind = "arithmetic"
    elif AND_OR.match(cell):
        kind = "and-or"
    else:
        kind = "other logic"
    kind_of[name] = kind
odd_clock = [name for name, kind in kind_of.items() if kind in ("other logic", "and-or", "arithmetic")
             and on_clock_net(block.findInst(name))]


def name_unit(name):
    found = re.match(r"(u_\w+)/", name)
    return found[1] if found else None


def final_loads(inst, through):
    """Input pins and output ports fed by inst, looking past the instances in through."""
    loads = []
    seen = {inst.getName()}
    pending = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            sink = iterm.getInst()
            if sink.getName() in through:
                if sink.getName() not in seen:
                    seen.add(sink.getName())
                    pending += [output.getNet() for output in sink.getITerms()
                                if output.isOutputSignal() and output.getNet()]
                continue
            loads.append(iterm)
        loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


# Unit of every cell
# A flow buffer without a unit prefix goes with the unit that holds most of
# the pins it finally feeds, looking past other such buffers
flow_buffers = {name for name, kind in kind_of.items() if kind in ("hold buffers", "other buffers")
                and name_unit(name) is None and not SYNTHESIZED_NAME.search(name)}
unit_of = {}
for name, kind in kind_of.items():
    unit_of[name] = TOP if kind == "clock tree" else name_unit(name) or TOP
units_found = sorted({unit for unit in unit_of.values() if unit != TOP})
units = [unit for unit in UNIT_ORDER if unit in units_found] + \
        [unit for unit in units_found if unit not in UNIT_ORDER] + [TOP]


def load_unit(load):
    if isinstance(load, odb.dbBTerm):
        return TOP
    return unit_of[load.getInst().getName()]


for name in flow_buffers:
    votes = collections.Counter(load_unit(load) for load in final_loads(block.findInst(name), flow_buffers))
    if votes:
        unit_of[name] = min(votes, key=lambda unit: (-votes[unit], units.index(unit)))

# Clock tree cells by the unit of the registers and gates below them
tree_cells = {name for name, kind in kind_of.items() if kind == "clock tree"}
tree_unit = {}
for name in tree_cells:
    votes = collections.Counter(load_unit(load) for load in final_loads(block.findInst(name), tree_cells))
    tree_unit[name] = min(votes, key=lambda unit: (-votes[unit], units.index(unit))) if votes else TOP

output = []


def write(line=""):
    output.append(line)


def table(header, rows, first=24, width=10):
    write(f"{header[0]:<{first}}" + "".join(f"{text:>{width}}" for text in header[1:]))
    write("-" * (first + width * (len(header) - 1)))
    for row in rows:
        if row is None:
            write("-" * (first + width * (len(header) - 1)))
            continue
        write(f"{row[0]:<{first}}" + "".join(f"{text:>{width}}" for text in row[1:]))
    write()


def describe(values):
    if not values:
        return ["-", "-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}",
            f"{max(values) - min(values):.1f}"]


write("mvv measurement, generated by scripts/measure_release.py")
write(f"database {arguments.odb}")
write(f"{parasitics}, constraints {arguments.sdc}")
if os.path.basename(arguments.sdc) == "mvv_flow.sdc":
    write("These constraints leave scan_en free, as the flow's and the ECO's hold repair saw it.")
write()

# Cells and area
write("1. Cells and cell area by unit and kind")
write()
write("A cell counts with the unit of its name (u_NAME/...). Buffers that the flow added without a")
write("unit prefix (hold*, place*, input*, output*, wire*, load_slew*, scan_out_buffer*) count with")
write("the unit holding most of the pins they finally feed, looking past other such buffers; an output")
write("port counts as top level. The clock tree (buffers and inverters on clock nets: clkbuf*, clkload*,")
write("delaybuf*, mvv_balance_*, the clock port buffer), the top-level registers and logic and the scan")
write("lockup latch count as top level. ASAP7 has no multiplexer cell, so multiplexers are mapped to the")
write("and-or cells (AO*, OA*, AOI*, OAI*). Arithmetic is XOR, XNOR, MAJ, FA and HA.")
write()
counts = collections.defaultdict(collections.Counter)
areas = collections.defaultdict(collections.Counter)
for name, kind in kind_of.items():
    counts[unit_of[name]][kind] += 1
    areas[unit_of[name]][kind] += area_of[name]
short = {"registers": "regs", "clock gates": "ICG", "clock tree": "tree", "hold buffers": "hold",
         "other buffers": "buf/inv", "arithmetic": "arith", "and-or": "and-or", "other logic": "logic",
         "macros": "macros"}
for title, data, style in (("cells", counts, "{:d}"), ("cell area, um2", areas, "{:.1f}")):
    rows = []
    for unit in units:
        values = [data[unit][kind] for kind in KINDS]
        rows.append([unit] + [style.format(value) for value in values] + [style.format(sum(values))])
    totals = [sum(data[unit][kind] for unit in units) for kind in KINDS]
    rows += [None, ["all"] + [style.format(value) for value in totals] + [style.format(sum(totals))]]
    write(title)
    table(["unit"] + [short[kind] for kind in KINDS] + ["total"], rows, first=14, width=10)
standard = sum(1 for kind in kind_of.values() if kind != "macros")
write(f"standard cells {standard}, macros {sum(counts[unit]['macros'] for unit in units)}; not counted above:")
for label in sorted(physical):
    write(f"  {label}: {physical[label]} cells, {physical_area[label]:.1f} um2")
if odd_clock:
    write(f"  note: {len(odd_clock)} logic cells drive clock nets, for example {odd_clock[0]}")
write()
tree_rows = []
tree_count = collections.Counter(tree_unit.values())
tree_area = collections.Counter()
for name, unit in tree_unit.items():
    tree_area[unit] += area_of[name]
for unit in units:
    if tree_count[unit]:
        tree_rows.append([unit, f"{tree_count[unit]}", f"{tree_area[unit]:.1f}"])
write("clock tree cells by the unit of the registers and clock gates below them")
table(["unit fed", "cells", "area um2"], tree_rows, first=14, width=10)

# Register clock arrivals, as scripts/check_clock.tcl reads them, at the
# active edge: late at the slow corner and early at the fast corner
ARRIVALS = r"""
proc measure_latency {vertex transition side corner} {
  set found [dict create]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock mark]} continue
    if {$path_corner ne $corner} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set value [expr {([$path arrival] - $edge_time) * 1e12}]
    if {[dict exists $found $clock]} {
      set value [tcl::mathfunc::$side $value [dict get $found $clock]]
    }
    dict set found $clock $value
  }
  $paths finish
  return $found
}

set lines {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active ni {rise fall}} {
    if {[[$inst getMaster] isBlock]} continue
    error "[$inst getName]: no clock-to-output arc"
  }
  foreach {corner side} {slow max fast min} {
    dict for {clock value} [measure_latency $vertex $active $side $corner] {
      lappend lines "[$inst getName]\t$corner\t$clock\t$value"
    }
  }
}
join $lines \n
"""
latency = {}
arrivals = collections.defaultdict(list)
for line in tcl(ARRIVALS).splitlines():
    fields = line.split("\t")
    if len(fields) != 4:
        fail(f"cannot read the arrival line '{line}'")
    name, corner, clock, value = fields
    if name not in unit_of:
        fail(f"the timer names a register {name} that the database lacks")
    latency[(name, corner, clock)] = float(value)
    if clock == "core_clk" and kind_of[name] != "macros":
        arrivals[(corner, unit_of[name])].append(float(value))
        arrivals[(corner, "all")].append(float(value))
if not arrivals[("slow", "all")] or not arrivals[("fast", "all")]:
    fail("no core_clk register has a propagated clock")

# Hold buffers by what they feed
holds = sorted(name for name, kind in kind_of.items() if kind == "hold buffers")
through = {name for name, kind in kind_of.items() if kind in ("hold buffers", "other buffers")
           and BUFFER.match(block.findInst(name).getMaster().getName())}


def pin_kind(load):
    if isinstance(load, odb.dbBTerm):
        return "output port"
    inst = load.getInst()
    pin = load.getMTerm().getName()
    kind = kind_of[inst.getName()]
    if kind == "macros":
        return "macro input"
    if kind == "clock gates":
        return "clock-gate enable"
    if kind == "registers":
        return {"SI": "scan input", "D": "data pin", "SE": "scan enable"}.get(pin, "register control")
    return "other logic"


def load_name(load):
    if isinstance(load, odb.dbBTerm):
        return "port:" + load.getName()
    return load.getInst().getName() + "/" + load.getMTerm().getName()


fed = {}
pin_unit = {}
pin_kinds = {}
for name in holds:
    loads = final_loads(block.findInst(name), through)
    fed[name] = [load_name(load) for load in loads]
    for load in loads:
        pin_unit[load_name(load)] = load_unit(load)
        pin_kinds[load_name(load)] = pin_kind(load)

# Worst fast-corner hold path into each endpoint fed, then through the
# buffer itself where no endpoint's worst path passes it
PATH_QUERY = r"""
proc measure_path {ends name} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  if {$worst eq ""} { return "$name\tnone" }
  set start [get_property $worst startpoint]
  if {[$start is_top_level_port]} {
    set start_name port:[get_full_name $start]
  } else {
    set db_start [sta::sta_to_db_pin $start]
    set start_name [[$db_start getInst] getName]/[[$db_start getMTerm] getName]
  }
  set first_arrival [[lindex [get_property $worst points] 0] arrival]
  # The report gives the credit in ps
  sta::redirect_string_begin
  sta::report_path_end $worst
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    error "no reconvergence pessimism in the report of the path to $name"
  }
  set end_pin [[$worst vertex] pin]
  if {[$end_pin is_top_level_port]} {
    set end_name port:[get_full_name $end_pin]
  } else {
    set db_end [sta::sta_to_db_pin $end_pin]
    set end_name [[$db_end getInst] getName]/[[$db_end getMTerm] getName]
  }
  set launch [get_property $worst startpoint_clock]
  set capture [get_property $worst endpoint_clock]
  set cells {}
  foreach pin [[$worst path] pins] {
    if {[$pin is_top_level_port]} continue
    lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  return [join [list $name [$worst slack] $first_arrival [$worst target_clk_delay] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    $start_name $end_name [join [lsort -unique $cells] " "] $crpr] \t]
}

set ::measure_ports [dict create]
foreach port [all_outputs] { dict set ::measure_ports [get_full_name $port] [sta::get_port_pin $port] }

proc measure_find {name} {
  if {[string match port:* $name]} {
    set port_name [string range $name 5 end]
    if {![dict exists $::measure_ports $port_name]} { error "no output port $port_name" }
    return [dict get $::measure_ports $port_name]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name" }
  return $pin
}
"""
tcl(PATH_QUERY)


def read_paths(text):
    found = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] == "none":
            found[fields[0]] = None
            continue
        if len(fields) != 10:
            fail(f"cannot read the path line '{line}'")
        name, slack, first, capture, launch_clock, capture_clock, start, end, cells, crpr = fields
        # A port launches at its input delay from the reference register,
        # a register at the early arrival on its clock pin
        if start.startswith("port:"):
            launch = picoseconds(first, name)
        else:
            key = (start.rsplit("/", 1)[0], "fast", launch_clock)
            if key not in latency:
                fail(f"no fast-corner {launch_clock} arrival at {key[0]}, the start of the path at {name}")
            launch = latency[key]
        found[name] = {"slack": picoseconds(slack, name), "launch": launch, "capture": picoseconds(capture, name),
                       "launch_clock": launch_clock, "capture_clock": capture_clock, "start": start, "end": end,
                       "cells": set(cells.split()), "crpr": abs(number(crpr, name))}
    return found


endpoint_kinds = {"scan input", "data pin", "clock-gate enable", "macro input", "output port", "scan enable",
                  "register control"}
endpoints = sorted({pin for name in holds for pin in fed[name] if pin_kinds[pin] in endpoint_kinds})
paths_to = read_paths(tcl(f"""
set lines {{}}
foreach name {{{tcl_list(endpoints)}}} {{
  set ends [find_timing_paths -to [measure_find $name] -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  lappend lines [measure_path $ends $name]
}}
join $lines \\n
"""))
if set(paths_to) != set(endpoints):
    fail("the timer left out some endpoints fed by hold buffers")

hold_path = {}
missing = []
for name in holds:
    through_here = [paths_to[pin] for pin in fed[name] if paths_to.get(pin) and name in paths_to[pin]["cells"]]
    if through_here:
        hold_path[name] = min(through_here, key=lambda path: path["slack"])
    else:
        missing.append(name)
if missing:
    outputs = []
    for name in missing:
        inst = block.findInst(name)
        found = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(found) != 1:
            fail(f"{name} has {len(found)} outputs")
        outputs.append(name + "/" + found[0].getMTerm().getName())
    paths_through = read_paths(tcl(f"""
set lines {{}}
foreach name {{{tcl_list(outputs)}}} {{
  set ends [find_timing_paths -through [measure_find $name] -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  lappend lines [measure_path $ends $name]
}}
join $lines \\n
"""))
    for name, pin in zip(missing, outputs):
        if pin not in paths_through:
            fail(f"the timer gave no line for {pin}")
        hold_path[name] = paths_through[pin]

write("2. Hold buffers by the pins they finally feed")
write()
write("Each buffer named hold* (repair_timing -hold in the flow and in the ECO) is followed past further")
write("buffers to the pins it feeds. Its path is the worst hold path at the fast corner into those")
write("pins that passes the buffer, else the worst hold path through the buffer. Skew is the capture")
write("clock arrival (late) minus the launch clock arrival (early) of that path, so it holds the OCV")
write("derates of both clock paths. A port launches at its input delay after the arrival at the SDC's")
write("reference register, which sits at the mean arrival. Columns: buffers, those with a timed path,")
write("median and mean skew in ps, buffers whose capture is more than 20 ps after launch, the median")
write("skew less the path's clock reconvergence pessimism credit, paths from a port, and the median")
write("hold slack in ps.")
write()


def skew_row(label, names):
    measured = [hold_path[name] for name in names if hold_path.get(name)]
    skews = [path["capture"] - path["launch"] for path in measured]
    credited = [path["capture"] - path["launch"] - path["crpr"] for path in measured]
    ports = sum(1 for path in measured if path["start"].startswith("port:"))
    if not skews:
        return [label, f"{len(names)}", "0", "-", "-", "-", "-", "-", "-"]
    return [label, f"{len(names)}", f"{len(skews)}", f"{statistics.median(skews):.1f}", f"{statistics.fmean(skews):.1f}",
            f"{sum(1 for skew in skews if skew > 20)}", f"{statistics.median(credited):.1f}", f"{ports}",
            f"{statistics.median(path['slack'] for path in measured):.1f}"]


skew_header = ["pins fed", "buffers", "paths", "median", "mean", "late>20", "less CRPR", "from port", "slack"]
groups = collections.defaultdict(list)
classes = collections.defaultdict(list)
for name in holds:
    kinds = {pin_kinds[pin] for pin in fed[name]}
    label = " + ".join(kind for kind in PIN_KINDS if kind in kinds) or "nothing"
    groups[label].append(name)
    if kinds == {"scan input"}:
        classes["scan inputs only"].append(name)
    elif "scan input" in kinds:
        classes["scan input and others"].append(name)
    elif kinds:
        classes["functional pins only"].append(name)
    else:
        classes["nothing"].append(name)
write("by class, skew and median slack in ps")
rows = [skew_row(label, classes[label]) for label in
        ("scan inputs only", "scan input and others", "functional pins only", "nothing") if classes[label]]
rows += [None, skew_row("all", holds)]
table(skew_header, rows, first=40)
write("by the kinds of pin fed")
rows = [skew_row(label, groups[label]) for label in sorted(groups, key=lambda label: -len(groups[label]))]
table(skew_header, rows, first=40)

write("by the clocks of the path")
clock_pairs = collections.defaultdict(list)
for name in holds:
    path = hold_path.get(name)
    clock_pairs[f"{path['launch_clock']} to {path['capture_clock']}" if path else "no path"].append(name)
rows = [skew_row(label, clock_pairs[label]) for label in sorted(clock_pairs, key=lambda label: -len(clock_pairs[label]))]
table(["clocks"] + skew_header[1:], rows, first=40)

write("by the start of the path: a port, or the unit of the launching register")
starts = collections.defaultdict(list)
for name in holds:
    path = hold_path.get(name)
    if path is None:
        starts["no path"].append(name)
    elif path["start"].startswith("port:"):
        starts["port " + re.sub(r"\[\d+\]$", "", path["start"][5:])].append(name)
    else:
        starts[unit_of[path["start"].rsplit("/", 1)[0]]].append(name)
rows = [skew_row(label, starts[label]) for label in sorted(starts, key=lambda label: -len(starts[label]))]
table(["start"] + skew_header[1:], rows, first=40)

write("pins fed, by unit of the pin (each pin once)")
pins_by_unit = collections.defaultdict(collections.Counter)
for pin, kind in pin_kinds.items():
    pins_by_unit[pin_unit[pin]][kind] += 1
present = [kind for kind in PIN_KINDS if any(pins_by_unit[unit][kind] for unit in units)]
rows = [[unit] + [f"{pins_by_unit[unit][kind]}" for kind in present] + [f"{sum(pins_by_unit[unit].values())}"]
        for unit in units if pins_by_unit[unit]]
rows += [None, ["all"] + [f"{sum(pins_by_unit[unit][kind] for unit in units)}" for kind in present] +
         [f"{len(pin_kinds)}"]]
table(["unit"] + [kind.replace("clock-gate enable", "ICG enable") for kind in present] + ["total"], rows, first=14, width=12)

write("buffers by unit of the pins fed, skew in ps (a buffer feeding several units counts in each)")
buffers_by_unit = collections.defaultdict(list)
for name in holds:
    for unit in {pin_unit[pin] for pin in fed[name]}:
        buffers_by_unit[unit].append(name)
rows = []
for unit in units:
    if not buffers_by_unit[unit]:
        continue
    scan = [name for name in buffers_by_unit[unit]
            if {pin_kinds[pin] for pin in fed[name] if pin_unit[pin] == unit} == {"scan input"}]
    functional = [name for name in buffers_by_unit[unit] if name not in set(scan)]
    rows.append(skew_row(unit + " scan only", scan))
    rows.append(skew_row(unit + " other", functional))
table(["unit"] + skew_header[1:], rows, first=28)
write(f"{len(missing)} of {len(holds)} buffers were timed through the buffer itself, because no endpoint's worst")
write("hold path passed them.")
write()

write("3. core_clk arrival at the registers' clock pins, in ps")
write()
write("Late arrival of the active edge at the slow corner, early at the fast corner, with the SDC's")
write("derates, over every flop and latch of core_clk (the SRAM macros are left out).")
write()
rows = []
for unit in units + ["all"]:
    if unit == "all":
        rows.append(None)
    slow = arrivals[("slow", unit)]
    fast = arrivals[("fast", unit)]
    if slow or fast:
        rows.append([unit, f"{len(slow)}"] + describe(slow) + describe(fast))
table(["unit", "registers", "slow min", "mean", "max", "spread", "fast min", "mean", "max", "spread"], rows, first=14, width=9)

# Power from sign-off
if arguments.signoff_dir:
    with open(signoff_files["report"]) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{signoff_files['report']} has no figure {key}")
    with open(arguments.limits, "rb") as file:
        macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})

    with open(signoff_files["instances"]) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {signoff_files['instances']}")
    watts = {}
    cell_of = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot read the power line '{line}'")
        try:
            watts[fields[0]] = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"cannot read the power line '{line}'")
        cell_of[fields[0]] = fields[1]
    names = {plain(name): name for name in kind_of}
    physical_names = {plain(inst.getName()) for inst in block.getInsts() if inst.getName() not in kind_of}
    unknown = [name for name in watts if name not in names and name not in physical_names]
    if unknown:
        fail(f"{len(unknown)} instances of the power report are not in the database, for example {unknown[0]}")
    absent = [name for name in names if name not in watts]
    if absent:
        fail(f"{len(absent)} cells of the database are not in the power report, for example {absent[0]}")

    # Groups as sign-off forms them: the GROUP lines, then macros
    group_of = {}
    with open(signoff_files["groups"]) as file:
        for line in file:
            found = re.match(r"^GROUP (\w+) (\S+)$", line)
            if found:
                group_of[found[2]] = found[1]
    if not group_of:
        fail(f"no GROUP line in {signoff_files['groups']}")
    estimate = collections.Counter()
    for name, original in names.items():
        if kind_of[original] == "macros":
            group_of[name] = "macro"
            master = block.findInst(original).getMaster().getName()
            estimate[name] = macro_mw.get(master, 0.0) / 1e3
    power = collections.defaultdict(collections.Counter)
    power_kind = collections.defaultdict(collections.Counter)
    power_tree = collections.Counter()
    power_physical = collections.Counter()
    for name, values in watts.items():
        group = group_of.get(name, "combinational")
        if name not in names:
            power_physical[group] += values[3]
            continue
        original = names[name]
        total = values[3] + estimate[name]
        power[unit_of[original]][group] += total
        power_kind[kind_of[original]][group] += total
        if original in tree_unit:
            power_tree[tree_unit[original]] += total
    group_names = ("clock", "sequential", "combinational", "macro")
    sums = {group: sum(power[unit][group] for unit in units) + power_physical[group] for group in group_names}
    grand = sum(sums.values())
    for group in group_names:
        if abs(sums[group] * 1e3 - figures[f"{group}_power_mw"]) > 0.005:
            fail(f"{group} power adds up to {sums[group] * 1e3:.3f} mW, sign-off's figure is {figures[f'{group}_power_mw']:.3f} mW")
    if abs(grand * 1e3 - figures["power_mw"]) > 0.005:
        fail(f"power adds up to {grand * 1e3:.3f} mW, sign-off's figure is {figures['power_mw']:.3f} mW")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])

    write("4. Power at TT over the workload, in mW, from sign-off's instance report")
    write()
    write(f"From {signoff_files['instances']},")
    write("in sign-off's groups: clock (cells whose outputs carry a clock), registers, combinational, and")
    write(f"macros (the SRAMs, each with its estimate from {arguments.limits} added as sign-off adds it).")
    write(f"Units as in table 1, with the clock tree at top level. Sign-off's total is {figures['power_mw']:.2f} mW,")
    write("and every group below adds up to sign-off's own figure for it.")
    for note in notes:
        write(f"sign-off note: {note}")
    write()
    rows = []
    for unit in units:
        rows.append([unit] + [f"{power[unit][group] * 1e3:.2f}" for group in group_names] +
                    [f"{sum(power[unit].values()) * 1e3:.2f}"])
    rows += [None, ["all"] + [f"{sums[group] * 1e3:.2f}" for group in group_names] + [f"{grand * 1e3:.2f}"]]
    table(["unit", "clock", "registers", "combin.", "macros", "total"], rows, first=14, width=11)
    write("by kind of cell")
    rows = []
    for kind in KINDS:
        rows.append([kind] + [f"{power_kind[kind][group] * 1e3:.2f}" for group in group_names] +
                    [f"{sum(power_kind[kind].values()) * 1e3:.2f}"])
    table(["kind", "clock", "registers", "combin.", "macros", "total"], rows, first=14, width=11)
    write("clock tree power by the unit of the registers and clock gates below it")
    rows = [[unit, f"{power_tree[unit] * 1e3:.2f}"] for unit in units if power_tree[unit]]
    table(["unit fed", "mW"], rows, first=14, width=10)
    macro_liberty = sums["macro"] - sum(estimate.values())
    write(f"macros: {macro_liberty * 1e3:.2f} mW from their Liberty, {sum(estimate.values()) * 1e3:.2f} mW estimates added")
    write(f"tap, fill and decap cells: {sum(power_physical.values()) * 1e3:.2f} mW, in the totals above only")
    write()

    # Macro enables from sign-off's activity
    activity = {}
    with open(signoff_files["activity"]) as file:
        for line in file:
            found = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.rstrip("\n"))
            if found:
                activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"no activity line in {signoff_files['activity']}")
    write("5. SRAM activity over the workload, from sign-off's activity annotation")
    write()
    write("Duty is the share of time the pin is high. ce_in and we_in change at the clock edges, so the")
    write("ce_in duty is the share of cycles in which the macro is enabled. Toggles per us and the")
    write("clock frequency come from the same annotation; Liberty mW is the macro's own figure in the")
    write("instance report, before the estimate is added.")
    write()
    rows = []
    for name in sorted(name for name, kind in kind_of.items() if kind == "macros"):
        pins = {}
        for pin in ("ce_in", "we_in", "clk"):
            key = plain(name).replace("/", ".") + "." + pin
            if key not in activity:
                fail(f"sign-off's activity has no entry for {key}")
            pins[pin] = activity[key]
        rows.append([plain(name), block.findInst(name).getMaster().getName().replace("fakeram", "ram"),
                     f"{pins['clk'][0] / 2e6:.1f}",
                     f"{pins['ce_in'][1]:.4f}", f"{pins['ce_in'][0] / 1e6:.1f}", f"{pins['we_in'][1]:.4f}",
                     f"{watts[plain(name)][3] * 1e3:.2f}"])
    table(["macro", "cell", "clk MHz", "ce duty", "ce tog/us", "we duty", "Liberty mW"], rows, first=36, width=12)
else:
    write("4 and 5. Power and SRAM activity: not measured, no --signoff-dir given")

with open(arguments.output, "w") as file:
    file.write("\n".join(output).rstrip("\n") + "\n")
print(f"measurement written to {arguments.output}")
