# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 75,103 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Placement of run02: network west, resolver over the banks, line buffers south-east](runs/place_run02.png)

**Status: not signed off.** run08 (commit 3624ad8) went from a clean build through
detailed routing (0 router violations) to GDS, and the whole `signoff run` gave SIGNOFF FAIL
with 22 checks passed and six failed: rtl, structure, crossings, ir, slack and electrical.
structure and crossings failed on configuration names, which this commit corrects. The
other misses stand in `signoff/pending` with their figures. Setup passed in both modes at
every corner, as did clocks, DRC, LVS, routing and power (78.6 mW). `make eco` is a first
ECO stage for the scan enable tree, port buffers and hold; its first try crashed in
detailed routing and it has not produced a database yet.

## Targets and results

Figures at the slow corner in `func` mode unless a row says otherwise. Flow figures are the
flow's own estimates, not sign-off's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock setup | 889 ps, uncertainty 27 ps, 5% OCV | WNS +0.8 ps after global route | run05, dd9a150 |
| fabric clock setup | 2.0 ns, uncertainty 60 ps | met (worst fab path +205 ps after the tree) | run03, b71a758 |
| hold, slow and fast corners | 8 ps uncertainty | met at the flow's 15 ps margin after global route | run05, dd9a150 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, e88df6e |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, e88df6e |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 75,103 at `N_OFFSETS` = 8 | run05, dd9a150 |
| starting utilization | 46% | 46.0% (49.5% after global route) | run05, dd9a150 |
| outline | rectangle at 1.6:1 | 244.35 x 152.82 um core | run05, dd9a150 |
| SLVT share | at most 25% of cells | 9.8% (8,355 of 84,975) | run05 global route, dd9a150 |
| global route overflow | 0 | 0 | run05, dd9a150 |
| GCells above 90% usage | at most 5% | 0.40% over all layers (5.53% in the worse direction) | run05, dd9a150 |
| north pin slots | every pin in its listed slot | 389 of 389 | run05 global route, dd9a150 |
| scan | eight chains, near-equal | 8 chains of 1,458 to 1,460 flops, shift simulation passes | run05 global route, dd9a150 |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, routing | clean | not run (detailed route unfinished) | |
| sign-off timing, clocks, electrical | `signoff run` | not run | |
| bench mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | CI on 6bb6f56 |
| coverage | 90% of lines and branches | passed | CI on 6bb6f56 |

## Open items

* Detailed routing. run05's first router pass ended with 30,354 markers, mostly on M2,
  while M5 to M7 carried under 10% of their resources. `flow/fastroute.tcl` now gives the
  lower layers less of their capacity in global routing. On run05's tree this cut M2's
  demand by 42% with no overflow (runs/run06.rst), but no detailed route has run on it yet.
* The whole sign-off run (`make signoff`) has not been made. Only lock, design, bench,
  coverage, mutants, size and the early checks (sdc, constrained, exceptions, taps) have
  passed.
* Port-register clock arrivals. At run05's global route the edge registers were clocked
  535 to 605 ps and the `sp_ready` register 637 ps after the clock edge, against a mean of
  451 ps over all `core_clk` registers. Sign-off's `clocks` check allows 5% of the period
  (44 ps) or 30 ps, so it is expected to fail until the tree holds the port registers near
  the mean. The edge registers sit behind the ingest clock gate at the far side of the die
  from the clock pin.
* Three control mutants survive (bars passed): the readback and resolver valid flags forced
  high during reset, and the ring id loaded on every readback row. The bench reaches no
  output that they change.
* `make views` and `scripts/write_views.tcl` are written but have not run, because no final
  database exists yet.
* The SRAM views are typical only, so every timing figure through a macro is an estimate.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
pytest and then runs the test command:

    make test

It runs the reference model's tests, `signoff run signoff/mvv.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. A clean
clone took 31 minutes. `make signoff` builds everything to GDS, writes the hand-off views and
runs the whole sign-off and our own checks (`make own-checks`: GCell usage, pin slots, SLVT
share, scan shift simulation, four-state reset simulation). The flow stages are
`make synth floorplan place cts route finish`, each kept in `build/flow/results/asap7/mvv/base`
and rebuilt when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `mvv` |
| `sim/` | simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated vector files |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our hooks: floorplan, macros, pins, grid, scan, clock tree, routing |
| `scripts/` | our checks, pin list generator, stage stamps, layout picture, views |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, a record of each, layout pictures |
