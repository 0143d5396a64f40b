# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 74,146 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Final layout of run14, cells coloured by unit: the surface banks SB0 and SB1 at the south edge, the line buffers LB0 to LB3 south-east](runs/final_run14.png)

**Release 1.0: not signed off.** Release 1.0 is commit 973f0bf. Its release run, run14
(runs/run14.rst), built the block from a fresh clone with one `make signoff`: every stage to
GDS, the ECO, the hand-off views, the whole `signoff run` in `func` and `shift` at every
corner, and our own checks. Sign-off passed 27 checks, among them slack at every corner and
mode, electrical, DRC, LVS, routing, IR drop and power. It left `clocks` open, because the
clock slew at TT is 68.2 ps against 60 ps on 13 registers. Our own checks pass but for the
plan's `core_clk` skew at the slow corner (94.0 ps against 75 ps). Both misses stand in
`signoff/pending`. The sign-off run inside `make signoff` also failed `record`, which still
compared with run10's figures, and `signoff run --record` then wrote run14's and gave
SIGNOFF OPEN. `signoff run --release`, where nothing may be open, gave SIGNOFF FAIL on
`clocks` with 28 checks passed. The hand-off views (`make views`, doc/integration.rst) were
written from this database, which is the best routed one so far.

The RTL was frozen at commit bd38f8c (doc/plan.rst, RTL freeze). Two changes followed, each
with its reason: the vector counter steps from a registered transfer flag, after sign-off of
run10 missed setup from `vp_ready` to its clock gate, and `u_minima`'s `ring_id`
register and clock gate were removed because they reach no output (doc/design_review.rst,
L3 and L4). The outline is fixed at run10's (doc/plan.rst, Floorplan).

## Targets and results

Figures are sign-off's (`signoff run`) unless a row names our own script. Timing is in
`func` mode at the slow corner unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, `clocks` open (`signoff run --record`) | run14 |
| core clock setup, `func` | 889 ps, uncertainty 27 ps, 5% OCV | +9.5 ps at SS, +153.6 ps at TT, +218.4 ps at FF | run14 |
| hold, both modes | uncertainty 8 ps (core), 60 ps (fabric) | met at every corner, worst +1.7 ps at FF | run14 |
| `shift` mode setup | 5 ns | +2.19 ns at SS | run14 |
| slew and capacitance | Liberty limits | met at every corner, worst slew 0.255 ns against 0.32 ns, capacitance 18.6 fF against 23.0 fF | run14 |
| clock slew (`clocks`) | 60 ps at TT | 68.2 ps on 13 of 11,675 clock pins, missed | run14 |
| port registers (`clocks`) | 5% of the period (44.5 ps) from the mean | 27.3 ps at SS | run14 |
| DRC | no rule beyond a stock block's | passed (80 of 400 windows; 40,648 markers in 17 stock rules not judged) | run14 |
| LVS, routing | clean | passed: 0 opens, 0 shorts, 0 router violations | run14 |
| antennas | kit rules | none in ASAP7 (N/A) | run14 |
| static IR drop | at most 3% per rail | VDD 1.84% (12.9 mV), VSS 1.62% (11.4 mV) | run14 |
| power | reported | 80.74 mW at TT over the workload run | run14 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, run14 |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, run14 |
| coverage | 90% of lines and branches | 98.77% of lines, 95.07% of branches | run14 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run14 |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 74,146 synthesized at `N_OFFSETS` = 8, 69,921 without buffers and ties (sign-off `size`) | run14 |
| die area | 38,700 to 39,100 um2 | 39,093 um2 | run14 |
| starting and final utilization | 46% | 45.7% at the floorplan, 49.0% final (`check_vt.py`) | run14 |
| SLVT share | at most 25% of cells | 10.7% (8,640 of 80,949 cells) (`check_vt.py`) | run14 |
| global route overflow | 0 | 0 (`congestion.py`) | run14 |
| GCells above 90% usage | at most 5% in each direction | horizontal 3.69%, vertical 0.21%, all layers 0.16%, on the ECO's global route (`congestion.py`) | run14 |
| north pin slots | every pin in its listed slot | 389 of 389 (`check_pins.tcl`) | run14 |
| scan | eight chains, near-equal | 8 chains of 1,457 to 1,461 flops; shift simulation passes | run14 |
| four-state reset simulation | no unknown control output | 0 unknown samples (`xprop_sim.py`) | run14 |
| `core_clk` skew, slow and fast | 75 ps and 60 ps (doc/plan.rst) | 94.0 ps, missed, and 56.1 ps (`check_clock.tcl`) | run14 |
| `core_clk` insertion, slow and fast | 500 ps and 300 ps | 467.8 ps and 265.6 ps | run14 |
| `fab_clk` skew and insertion | 50/300 ps slow, 40/180 ps fast | 19.7/205.8 ps and 11.7/101.7 ps | run14 |
| hand-off views | read back by their tools | passed, timing models within 3.8 ps of the netlist with SPEF (`make check-views`) | run14 |

## Open items

* `core_clk` skew at the slow corner is 94.0 ps on run14's final database, against the
  plan's 75 ps (doc/plan.rst, Timing budgets). Fast skew (56.1 ps) and insertion (467.8 and
  265.6 ps) meet their budgets. `scripts/check_clock.tcl` measures them over every flop and
  latch. The 768 registers behind `u_resolver/delay_gate` spread from 373.8 to 456.5 ps
  routed, where the M5 estimate that the tree step balances on had them within 36 ps. The
  global route's own parasitics show the same spread, and in run15 the tree step's balance,
  run again on them, brought the skew to 33.8 ps at global route for 360 buffers, with setup
  at -23.2 ps before any repair. That balance has not been carried through a route. The item
  stands in `signoff/pending`.
* Clock slew at TT misses sign-off's 60 ps on 13 of the 16 `u_ingest/out_bank` registers
  (68.2 ps), in `func` and `shift`. Their leaf buffer stands 35 to 49 um from them, and the
  flow repairs clock nets only to Liberty's 320 ps. A leaf buffer beside the registers needs
  a new route. The item stands in `signoff/pending`.
* The ECO stage routes every signal net again whenever it touches one (75 minutes in run14,
  for 3 hold buffers). Routing only the touched nets was tried on run10's database and
  stopped at 886,669 violations and 36 GB in the router's first iteration (runs/run12.rst).
* When the ECO stage touches no net, it writes the database of the session that ran
  `extract_parasitics`, which loses short wire ends from the GDS (runs/run12.rst, Threshold
  swap and the GDS). That branch was not taken in run13 or run14.
* Scan chains are stitched by placement, not along the clock tree, and most of the 6,473 hold
  buffers lie on scan hops between neighbouring flops.
* One control mutant survives the bench (the bars pass, 30 of 30 and 19 of 20). Mutant 95
  (`u_ingest` `rb_valid` high in reset) can give one spurious ring result after reset, which
  the next real pass overwrites before any decision uses it. No test can catch it.
* The SRAM views are typical only. Every timing figure through a macro rests on the 10% derate
  in the constraints, and power and IR drop include the macros only as Liberty and the
  estimates in the limits state them. The hand-off models carry the same estimate.
* Static IR drop is fed from the M9 supply pins as ideal sources, since the specification
  gives no bump map. The chip's bumps will add their own drop.
* `drc` ran its deck on 80 of the die's 400 windows, as the command does by default, and did
  not judge the markers in the rules that the stock blocks also break. The SRAM macros are
  black boxes there and in `lvs`, and ASAP7 has no LVS deck, so `lvs` traces metal to cell
  pins without device extraction. ASAP7 has no antenna rules.
* The timing models come from OpenROAD's `write_timing_model`, and `scripts/view_liberty.tcl`
  adds back the derates that it leaves out. `make check-views` found them within 3.8 ps of the
  netlist with its SPEF (run14), against a 5 ps tolerance, and a change in how
  `write_timing_model` writes its arcs would show there first.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
pytest and then runs the test command:

    make test

It runs the reference model's tests, `signoff run signoff/mvv.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. A clean
clone of ddf29d5 took 20 minutes at four threads, beside a flow run at eight.

`make signoff` builds everything to GDS, runs the ECO stage on the routed database, writes
the hand-off views (`make views`) and runs the whole sign-off and our own checks (`make
own-checks`: GCell usage in each direction, pin slots, SLVT share and utilization, clock skew
and insertion at each corner, the input-port report, scan shift simulation, four-state reset
simulation). `make check-views` reads every view back. The flow stages are `make synth
floorplan place cts route finish eco`. The first six keep their databases in
`build/flow/results/asap7/mvv/base`, and the ECO stage (`flow/eco.tcl`: slew, output port
buffers and hold at a 2 ps margin, then a new route if it changed anything) in `.../eco`.
Each stage is rebuilt when the content of its inputs changes. `FINAL_VARIANT=base` signs off
and hands over the flow's own database instead of the ECO's. `make eco-swap`
(`flow/eco_swap.tcl`, threshold swaps on the routed database) is not part of the flow.

Our own timing aids: `scripts/slack_dump.tcl` and `scripts/correlate.py` compare the flow's
slack with sign-off's endpoint by endpoint, and `scripts/port_paths.tcl` lists every input
port with its loads and slack.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `mvv` |
| `sim/` | simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench and its generated vector files |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | ORFS configuration and our hooks: floorplan, macros, pins, grid, scan, clock tree, routing, ECO |
| `scripts/` | our checks, pin list generator, stage stamps, layout picture, views |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs, a record of each, layout pictures |
