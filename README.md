# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, about 76,000 cells and six SRAM macros, built
with OpenROAD-flow-scripts and our own hooks.

![Placement of run02: network west, resolver over the banks, line buffers south-east](runs/place_run02.png)

**Status: not signed off.** The RTL, bench, constraints and flow through placement are in
place. The clock tree, routing and the whole sign-off run are the next work, and their
figures will replace the "not run" entries below.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, slow corner, `func` | 889 ps, setup uncertainty 27 ps | placed WNS +25.0 ps (ideal clocks) | run02, b71a758 |
| fabric clock | 2.0 ns, uncertainty 60 ps | placed, no violation | run02, b71a758 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, e88df6e |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, e88df6e |
| hold at the fast corner | 8 ps uncertainty | not run (needs the clock tree) | |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 76,003 at `N_OFFSETS` = 8 | run02, b71a758 |
| starting utilization | 46% | 45.9% | run02, b71a758 |
| outline | rectangle at 1.6:1 | 245.1 x 153.4 um | run02, b71a758 |
| SLVT share | at most 25% of cells | not run | |
| global route | no overflow, at most 5% of GCells above 90% | not run | |
| static IR drop | at most 3% per rail | not run | |
| scan | eight chains, near-equal | 8 chains of 1,459 or 1,460 flops | run02, b71a758 |
| bench mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | e88df6e |
| coverage | 90% of lines and branches | passed (`signoff --only coverage`) | 1cc8a88 |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
pytest and then runs the test command:

    make test

It runs the reference model's tests, `signoff run signoff/mvv.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. The flow
stages are `make synth floorplan place cts route finish`, each kept in
`build/flow/results/asap7/mvv/base` and rebuilt when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file, top `mvv` |
| `sim/` | simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated vector files |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our hooks: floorplan, macros, pins, grid, scan, clock tree |
| `scripts/` | pin list generator, floorplan check, GCell usage report, stage stamps, picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, a record of each, layout pictures |
