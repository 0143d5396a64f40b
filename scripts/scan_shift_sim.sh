#!/bin/bash
# Scan shift simulation through every chain of a placed or routed mvv database
set -euo pipefail

usage() {
  cat <<TEXT
usage: scripts/scan_shift_sim.sh [--report scan_chains.txt] [--swap-si CHAIN] DATABASE.odb

Writes the netlist of DATABASE, simulates it in Verilator with cell models
read from the ASAP7 LVT and SLVT Liberty, and shifts a pseudo-random pattern
through all eight chains in shift mode. Each scan_out must return the pattern
after exactly the chain length in the stitching report (by default the
scan_chains.txt in the reports folder that matches DATABASE's results folder).

--swap-si CHAIN swaps the SI nets of flops 100 and 200 of that chain before
the netlist is written, which must make that chain FAIL 100 flops short:
  scripts/scan_shift_sim.sh --swap-si 3 build/flow_n12/results/asap7/mvv/base/3_place.odb
TEXT
  exit 2
}

report=""
swap=""
while [ $# -gt 1 ]; do
  case "$1" in
    --report) report="$2"; shift 2 ;;
    --swap-si) swap="$2"; shift 2 ;;
    *) usage ;;
  esac
done
[ $# -eq 1 ] || usage
database=$(realpath "$1")
[ -n "$report" ] || report=$(dirname "${database/\/results\//\/reports\/}")/scan_chains.txt
[ -f "$database" ] && [ -f "$report" ] || { echo "scan_shift_sim: missing $database or $report" >&2; exit 2; }

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/scan_shift_sim/$(basename "$database" .odb)${swap:+_swap$swap}
mkdir -p "$work"

# Netlist and traced chains
MVV_SCAN_DB=$database MVV_SCAN_WORK=$work MVV_SCAN_REPORT=$report MVV_SCAN_SWAP=$swap \
  openroad -exit -no_init -threads 4 "$repo/scripts/scan_shift_sim.tcl" > "$work/openroad.log" 2>&1 \
  || { tail "$work/openroad.log"; exit 1; }
grep "swapped" "$work/openroad.log" || true

# Cell models from the Liberty functions
library=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for flavor in LVT SLVT; do
  for lib in "$library"/asap7sc7p5t_{AO,OA,SIMPLE}_${flavor}_TT_nldm_211120.lib.gz \
             "$library"/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz \
             "$library"/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib; do
    [ -f "$lib" ] && commands+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$work/yosys.log" -p "${commands}write_verilog -noattr $work/cells.v" > /dev/null

# read_liberty skips the clock gates, so each ICG master in the netlist gets
# a copy of our own ICGx1 model under its name
: > "$work/clock_gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" "$repo/sim/ICGx1_ASAP7_75t_L.v" >> "$work/clock_gates.v"
done

# Build and run. The C++ is compiled without optimization, which saves
# minutes at 100,000 cells, and the shift itself takes a second or two.
verilator --cc --exe --build -j 4 --verilate-jobs 4 --top-module scan_shift_top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-MULTIDRIVEN \
  --output-split 20000 -CFLAGS -O0 --Mdir "$work/obj" "$repo/scripts/scan_shift_sim.v" \
  "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" "$repo"/sim/fakeram*.v \
  "$repo/scripts/scan_shift_sim.cpp" > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; exit 1; }
"$work/obj/Vscan_shift_top" "$work/chains.txt"
