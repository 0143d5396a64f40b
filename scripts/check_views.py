#!/usr/bin/env python3
"""Read every hand-off view once with the tool that consumes it, and hold it to the final database.

    python3 scripts/check_views.py --views build/views --odb build/flow/results/asap7/mvv/eco/6_final.odb
"""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
KIT_LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
VIEWS = ["mvv.gds", "mvv.lef", "mvv.v", "mvv_pg.v", "mvv.spef", "mvv_pins.csv"] + \
    [f"mvv_{corner}{part}.lib" for corner in CORNERS for part in ("", "_min")] + [f"mvv_{mode}.sdc" for mode in MODES]

# Model against netlist, per port, edge and check. Both sides time the same
# ports with the same constraints and zero input slew. The inputs agreed to
# 0.001 ps on run10, and the outputs, whose arcs are tables over the load,
# to 3.4 ps. The derates that write_timing_model leaves out moved the port
# slacks by 15 to 35 ps at SS, and the longest clock-to-output taken as the
# shortest by 70 to 340 ps.
TOLERANCE_PS = 5.0

# Constraints that the model side keeps: clocks, port delays and loads.
# Derates and exceptions are already inside the model.
PORT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                 "set_input_delay", "set_output_delay", "set_load")
SIGNOFF_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|set_driving_cell|-reference_pin")

failures = []


def fail(check, text):
    failures.append(check)
    print(f"FAIL {check}: {text}")


def run(check, command, env=None, log=None):
    """Run one tool session; its output goes to the log. Returns whether it passed, and the output."""
    result = subprocess.run(command, cwd=REPO, env=env, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if log:
        log.write_text(output)
    if result.returncode != 0:
        tail = "\n".join(line for line in output.splitlines() if not line.startswith(("[INFO", "[WARNING")))[-1500:]
        fail(check, f"{' '.join(command)} exited with {result.returncode}\n{tail}")
    return result.returncode == 0, output


def environment(**names):
    import os
    return dict(os.environ, **{key: str(value) for key, value in names.items()})


def figure(output, pattern):
    found = re.search(pattern, output or "")
    return found.group(1) if found else None


def sdc_commands(path):
    """The commands of a written SDC, each joined onto one line."""
    commands, current = [], ""
    for line in path.read_text().splitlines():
        if not current and (line.startswith("#") or not line.strip()):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append(current + line)
        current = ""
    return commands


def wrapper(netlist, path):
    """A top with one mvv instance, with the same ports, for timing the model."""
    text = netlist.read_text()
    header = re.search(r"^module mvv\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z]\w*_ASAP7|fakeram)", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module mvv header in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", header.group(2), re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module mvv_top ({', '.join(names)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(" mvv u_mvv (" + ",\n  ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_sdc(sdc, path):
    """The port constraints of the stand-alone SDC, and the ports that its exceptions name."""
    kept, excepted = [], set()
    for command in sdc_commands(sdc):
        word = command.split()[0]
        if word in ("set_max_delay", "set_false_path", "set_multicycle_path"):
            for group in re.findall(r"get_ports \{([^}]*)\}", command):
                excepted.update(group.split())
        if word in PORT_COMMANDS and "get_pins" not in command:
            kept.append(command)
    path.write_text("# port constraints of " + sdc.name + ", for the timing model\n" + "\n".join(kept) + "\n")
    return excepted


def read_table(path):
    with open(path) as stream:
        return {(row["port"], row["edge"], row["delay"]): row["slack_ps"] for row in csv.DictReader(stream)}


def liberty_conditions(path):
    text = path.read_text(errors="replace")[:20000]
    return tuple(float(figure(text, rf"nom_{key}\s*:\s*([-0-9.]+)") or "nan") for key in ("voltage", "temperature"))


def check_liberty(views, work, corner, excepted, instances):
    check = f"liberty/{corner}"
    import os
    kit = liberty_conditions(pathlib.Path(os.path.expandvars(KIT_LIBERTY.format(corner=corner))))
    for part in ("", "_min"):
        model = liberty_conditions(views / f"mvv_{corner}{part}.lib")
        if model != kit:
            fail(check, f"mvv_{corner}{part}.lib is at {model[0]} V and {model[1]} C, the kit's {corner} cells "
                 f"at {kit[0]} V and {kit[1]} C")

    tables = {}
    for side in ("netlist", "model"):
        table = work / f"ports_{corner}_{side}.csv"
        passed, output = run(check, ["sta", "-no_init", "-exit", "scripts/check_view_timing.tcl"],
                     environment(MVV_SIDE=side, MVV_CORNER=corner, MVV_VIEWS=views, MVV_TABLE=table,
                                 MVV_WRAPPER=work / "mvv_top.v", MVV_PORT_SDC=work / "mvv_func_ports.sdc"),
                     work / f"timing_{corner}_{side}.log")
        if not passed:
            return
        if side == "netlist":
            unannotated = figure(output, r"mvv views: (\d+) unannotated drivers with loads")
            if unannotated != "0":
                fail(check, f"mvv.spef leaves {unannotated} drivers unannotated")
            linked = figure(output, r"mvv views: linked (\d+) instances")
            if linked != instances:
                fail(check, f"mvv.v links {linked} instances, the database holds {instances}")
            unmatched = [line for line in output.splitlines() if "Warning" in line and "mvv_func.sdc" in line]
            if unmatched:
                fail(check, f"mvv_func.sdc reads with {len(unmatched)} warnings, the first: {unmatched[0]}")
        tables[side] = read_table(table)

    worst, worst_key, compared, misses = 0.0, None, 0, []
    for key, netlist_slack in tables["netlist"].items():
        if key[0] in excepted:
            continue
        model_slack = tables["model"].get(key)
        if model_slack is None or (netlist_slack == "none") != (model_slack == "none"):
            misses.append(f"{' '.join(key)}: netlist {netlist_slack}, model {model_slack}")
            continue
        if netlist_slack == "none":
            continue
        compared += 1
        difference = float(model_slack) - float(netlist_slack)
        if abs(difference) > abs(worst):
            worst, worst_key = difference, key
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"{' '.join(key)}: netlist {netlist_slack} ps, model {model_slack} ps")
    for miss in misses[:10]:
        print(f"MISS {check}: {miss}")
    print(f"{check}: {compared} port slacks compared, ports under exceptions left out ({', '.join(sorted(excepted))}); "
          f"worst model - netlist {worst:+.3f} ps at {' '.join(worst_key or ())}, tolerance {TOLERANCE_PS} ps")
    if misses or compared == 0:
        fail(check, f"{len(misses)} port slacks differ by more than {TOLERANCE_PS} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views).resolve()
    odb = pathlib.Path(arguments.odb).resolve()
    work = views.with_name(views.name + "-check")
    work.mkdir(parents=True, exist_ok=True)

    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        fail("files", f"missing or empty: {', '.join(missing)}")
        print("VIEWS CHECK FAILED")
        return 1

    # GDS in KLayout
    passed, output = run("gds", ["klayout", "-b", "-r", "scripts/check_view_gds.py", "-rd", f"gds={views / 'mvv.gds'}",
                         "-rd", f"lef={views / 'mvv.lef'}"], log=work / "gds.log")
    print(figure(output, r"(check_view_gds:.*)") or "")

    # LEF in OpenROAD, against the database
    passed, output = run("lef", ["openroad", "-no_init", "-exit", "scripts/check_view_lef.tcl"],
                 environment(MVV_ODB=odb, MVV_VIEWS=views), work / "lef.log")
    print(figure(output, r"(check_view_lef:.*)") or "")
    instances = figure(output, r"mvv views: database instances (\d+)")

    # Pin list against check_pins.tcl's view of the database
    passed, output = run("pins", ["openroad", "-no_init", "-exit", "-db", str(odb), "scripts/check_pins.tcl"],
                 environment(MVV_PIN_LIST=views / "mvv_pins.csv"), work / "pins.log")
    print(figure(output, r"(check_pins:.*)") or "")

    # Netlist with supply pins, linked in OpenROAD
    passed, output = run("netlist", ["openroad", "-no_init", "-exit", "scripts/check_view_netlist.tcl"],
                 environment(MVV_VIEWS=views), work / "netlist.log")
    print(figure(output, r"(check_view_netlist:.*)") or "")
    linked = figure(output, r"mvv views: mvv_pg.v instances (\d+)")
    if linked != instances:
        fail("netlist", f"mvv_pg.v holds {linked} instances, the database {instances}")

    # Constraints stand alone
    for mode in MODES:
        text = (views / f"mvv_{mode}.sdc").read_text()
        if not re.search(r"^# Generated by \S+", text, re.M):
            fail(f"sdc/{mode}", "the file does not say what generated it")
        found = sorted(set(SIGNOFF_WORDS.findall(text)))
        if found:
            fail(f"sdc/{mode}", f"holds {', '.join(found)}")
    passed, output = run("sdc/shift", ["sta", "-no_init", "-exit", "scripts/check_view_timing.tcl"],
                 environment(MVV_SIDE="shift", MVV_CORNER="SS", MVV_VIEWS=views, MVV_TABLE=work / "ports_shift.csv"),
                 work / "sdc_shift.log")
    unmatched = [line for line in output.splitlines() if "Warning" in line and "mvv_shift.sdc" in line]
    if unmatched:
        fail("sdc/shift", f"reads with {len(unmatched)} warnings, the first: {unmatched[0]}")

    # Liberty in OpenSTA, against the netlist with its parasitics, at each corner
    wrapper(views / "mvv.v", work / "mvv_top.v")
    excepted = port_sdc(views / "mvv_func.sdc", work / "mvv_func_ports.sdc")
    for corner in CORNERS:
        check_liberty(views, work, corner, excepted, instances)

    print("VIEWS CHECK FAILED" if failures else "VIEWS CHECK PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
