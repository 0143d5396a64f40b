#!/usr/bin/env python3
"""Four-state simulation of the mvv RTL in Icarus: no control output may be X or Z after reset.

Icarus 13 rejects two SystemVerilog constructs of the RTL: assignment of a whole unpacked
array (mvv_minima.sv, mvv_resolver.sv) and a void function with output arguments
(compress in mvv_resolver.sv). We simulate copies in build/xprop_sim/rtl in which each
such assignment is spelled out element by element and such a function becomes a task of
the same name. Nothing else in the copies differs from rtl/.

A known bad input is a replacement for one RTL file, for example a reset synchronizer
whose reset never asserts:

  mkdir -p build/xprop_sim/bad
  sed 's/assign reset_out = .*/assign reset_out = 1'"'"'b0;/' rtl/mvv_reset_sync.sv \\
    > build/xprop_sim/bad/mvv_reset_sync.sv
  scripts/xprop_sim.py --replace build/xprop_sim/bad/mvv_reset_sync.sv
"""

import argparse
import itertools
import pathlib
import re
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
DECLARATION = re.compile(r"^\s*(?:(?:input|output)\s+)?logic\b(?:\s*\[[^\]]+\])*\s+(\w+)\s*((?:\[[^\]]+\]\s*)+)[;,]")
WHOLE_COPY = re.compile(r"^(\s*)(assign\s+)?([\w\[\]]+?)\s*(<=|=)\s*(\w+)\s*;\s*$")
VOID_FUNCTION = re.compile(r"\bfunction(\s+automatic)?\s+void(\s+\w+\s*\([^)]*\boutput\b.*?)\bendfunction\b", re.S)


def unpacked_sizes(text):
    sizes = {}
    for line in text.splitlines():
        found = DECLARATION.match(line)
        if not found:
            continue
        dimensions = re.findall(r"\[([^\]]+)\]", found.group(2))
        if all(re.fullmatch(r"\d+", size.strip()) for size in dimensions):
            sizes[found.group(1)] = [int(size) for size in dimensions]
    return sizes


def rewrite(text):
    text = VOID_FUNCTION.sub(r"task\1\2endtask", text)
    sizes = unpacked_sizes(text)
    lines = []
    for line in text.splitlines():
        copy = WHOLE_COPY.match(line)
        if copy and copy.group(5) in sizes:
            indent, assign, target, operator, source = copy.groups()
            dimensions = sizes[source]
            if assign:
                for index in itertools.product(*(range(size) for size in dimensions)):
                    select = "".join(f"[{i}]" for i in index)
                    lines.append(f"{indent}assign {target}{select} = {source}{select};")
            else:
                loops = "".join(f"for (int i{depth} = 0; i{depth} < {size}; i{depth}++) "
                                for depth, size in enumerate(dimensions))
                select = "".join(f"[i{depth}]" for depth in range(len(dimensions)))
                lines.append(f"{indent}{loops}{target}{select} {operator} {source}{select};")
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--replace", action="append", default=[], metavar="FILE.sv",
                        help="use FILE.sv in place of the RTL file of the same name")
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles after reset")
    options = parser.parse_args()

    work = REPO / "build" / "xprop_sim"
    copies = work / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    for stale in copies.glob("*.sv"):
        stale.unlink()
    replacements = {pathlib.Path(path).name: pathlib.Path(path) for path in options.replace}
    sources = []
    for original in sorted((REPO / "rtl").glob("*.sv")):
        source = replacements.pop(original.name, original)
        copy = copies / original.name
        copy.write_text(rewrite(source.read_text()))
        sources.append(copy)
    if replacements:
        sys.exit(f"xprop_sim: no RTL file to replace for {', '.join(replacements)}")

    # Build and run
    binary = work / "xprop_sim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xprop_sim",
                       f"-Pxprop_sim.CORE_CYCLES={options.cycles}",
                       str(REPO / "scripts" / "xprop_sim.sv"), *map(str, sources),
                       *map(str, sorted((REPO / "sim").glob("*.v")))]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in built.stderr.splitlines() if "constant selects in always_" not in line]
    if built.returncode:
        print("\n".join(errors))
        sys.exit("xprop_sim: Icarus could not build the RTL")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work)
    print(run.stdout, end="")
    if run.returncode or "XPROP PASS" not in run.stdout:
        print(run.stderr, end="")
        sys.exit(1)


if __name__ == "__main__":
    main()
