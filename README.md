# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 74,146 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Final layout of run16, cells coloured by unit: the surface banks SB0 and SB1 at the south edge, the line buffers LB0 to LB3 south-east](runs/final_run16.png)

**Release 1.1: SIGNOFF PASS.** Release 1.1 is commit ae5d4ec. Its release run, run16
(runs/run16.rst), built the block from a fresh clone with one `make signoff`: every stage to
GDS, the ECO, the hand-off views, the whole `signoff run` in `func` and `shift` at every
corner, and our own checks. The sign-off run inside `make signoff` gave SIGNOFF PASS with 29
checks passed (frozen, antenna, rebuilt, levels and faults not applicable), and so did
`signoff run --release`, where nothing may be open; `signoff run --record` then wrote run16's
figures to `runs/signoff.csv`. Our own checks pass but for one item: the plan's `core_clk`
skew at the slow corner is 94.7 ps against 75 ps, which stands in `signoff/pending` after
three attempts (Open items). The hand-off views (`make views`, doc/integration.rst) were
written from this database, and `make check-views` read them back.

Release 1.0 (commit 973f0bf, run14) missed sign-off's clock slew at TT on the 16
`u_ingest/out_bank` registers (68.2 ps against 60 ps). The tree step now moves a leaf buffer
to the middle of its registers when they read a slow edge on its estimate
(`flow/cts_leaves.tcl`, doc/design_review.rst L10), and run16 reads 41.3 ps at worst.

**After release 1.1: work toward release 1.2, not signed off.** The commits after 1ccea69
take area and power out of the block without changing what the ME and the top level see:
function, ports, pins, outline, modes, scan chains and the 29-cycle latency stay. They have
been run through the bench, through the global route, and once through detailed route
without the ECO (runs/run17.rst to run22.rst), so the figures in the targets table are still
release 1.1's.

| Figure | Release 1.1 (run16) | After release 1.1 (run20, global route) |
|---|---|---|
| synthesized cells (flow synthesis, before scan swap) | 74,146 | 66,237 |
| resolver cells, registers | 31,309, 3,374 | 22,847, 1,673 |
| hold buffers | 6,467 to global route (6,468 signed off) | 5,125 to global route |
| setup at global route | +1.6 ps | +0.06 ps |
| routed, flow's extraction (no ECO) | setup +15.4 ps, hold -5.9 ps | setup +14.1 ps, hold -5.0 ps |
| `core_clk` skew slow / fast (`check_clock.tcl`) | 94.7 / 58.8 ps (final) | 47.8 / 32.4 ps (routed, no ECO) |
| GCells above 90%, worse direction | 3.73% (ECO's route) | 3.31% |
| SRAM clocks | free-running | gated on the chip enable |
| starting utilization (plan: 46% +-1) | 45.7% | 42.3%, missed, in `signoff/pending` |

The resolver loads the predictions two cycles earlier and selects each lane's nearest
distance before a Booth radix-4 product, so the SAD no longer waits in a delay line
(doc/design_review.rst L11). Each SRAM wrapper gates the macro clock (L12), and the tree step
reorders the scan chains by clock arrival (L13).

The RTL was frozen at commit bd38f8c (doc/plan.rst, RTL freeze). Changes since, each with its
reason: the vector counter steps from a registered transfer flag, after sign-off of run10
missed setup from `vp_ready` to its clock gate, `u_minima`'s `ring_id` register and clock
gate were removed because they reach no output (doc/design_review.rst, L3 and L4), and after
release 1.1 the resolver, the context queue's left prediction and the SRAM wrappers changed
for size and power (L11, L12). The outline is fixed at run10's (doc/plan.rst, Floorplan).

## Targets and results

Figures are sign-off's (`signoff run`) unless a row names our own script. Timing is in
`func` mode at the slow corner unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed (`make signoff`, and `signoff run --release`) | run16 |
| core clock setup, `func` | 889 ps, uncertainty 27 ps, 5% OCV | +11.9 ps at SS, +157.3 ps at TT, +217.8 ps at FF | run16 |
| hold, both modes | uncertainty 8 ps (core), 60 ps (fabric) | met at every corner, worst +0.8 ps at FF | run16 |
| `shift` mode setup | 5 ns | +2.18 ns at SS | run16 |
| slew and capacitance | Liberty limits | met at every corner, worst slew 0.286 ns against 0.32 ns, capacitance 18.6 fF against 23.0 fF | run16 |
| clock slew (`clocks`) | 60 ps at TT | 41.3 ps, 0 of 11,675 clock pins over | run16 |
| port registers (`clocks`) | 5% of the period (44.5 ps) from the mean | 27.6 ps at SS | run16 |
| DRC | no rule beyond a stock block's | passed (80 of 400 windows; 40,849 markers in 17 stock rules not judged) | run16 |
| LVS, routing | clean | passed: 0 opens, 0 shorts, 0 router violations | run16 |
| antennas | kit rules | none in ASAP7 (N/A) | run16 |
| static IR drop | at most 3% per rail | VDD 1.84% (12.9 mV), VSS 1.58% (11.1 mV) | run16 |
| power | reported | 80.68 mW at TT over the workload run | run16 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, run16 |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, run16 |
| coverage | 90% of lines and branches | 98.77% of lines, 95.07% of branches | run16 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run16 |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 74,146 synthesized at `N_OFFSETS` = 8, 69,921 without buffers and ties (sign-off `size`) | run16 |
| die area | 38,700 to 39,100 um2 | 39,093 um2 | run16 |
| starting and final utilization | 46% | 45.7% at the floorplan, 48.9% final (`check_vt.py`) | run16 |
| SLVT share | at most 25% of cells | 10.7% (8,641 of 80,923 cells) (`check_vt.py`) | run16 |
| global route overflow | 0 | 0 (`congestion.py`) | run16 |
| GCells above 90% usage | at most 5% in each direction | horizontal 3.73%, vertical 0.20%, all layers 0.13%, on the ECO's global route (`congestion.py`) | run16 |
| north pin slots | every pin in its listed slot | 389 of 389 (`check_pins.tcl`) | run16 |
| scan | eight chains, near-equal | 8 chains of 1,457 to 1,461 flops; shift simulation passes | run16 |
| four-state reset simulation | no unknown control output | 0 unknown samples (`xprop_sim.py`) | run16 |
| `core_clk` skew, slow and fast | 75 ps and 60 ps (doc/plan.rst) | 94.7 ps, missed, and 58.8 ps (`check_clock.tcl`) | run16 |
| `core_clk` insertion, slow and fast | 500 ps and 300 ps | 468.3 ps and 268.3 ps | run16 |
| `fab_clk` skew and insertion | 50/300 ps slow, 40/180 ps fast | 19.4/205.5 ps and 11.6/101.5 ps | run16 |
| hand-off views | read back by their tools | passed, timing models within 3.7 ps of the netlist with SPEF (`make check-views`) | run16 |

## Open items

* `core_clk` skew at the slow corner is 94.7 ps on run16's final database, against the
  plan's 75 ps (doc/plan.rst, Timing budgets). Fast skew (58.8 ps against 60) and insertion
  (468.3 and 268.3 ps) meet their budgets. `scripts/check_clock.tcl` measures them over every
  flop and latch. In run14 the 768 registers behind `u_resolver/delay_gate` spread from 373.8
  to 456.5 ps routed, where the M5 estimate that the tree step balances on had them within
  36 ps. The global route's own parasitics show the same spread, and in run15 the tree step's
  balance, run again on them, brought the skew to 33.8 ps at global route for 360 buffers,
  with setup at -23.2 ps before any repair. That balance has not been carried through a
  route. The item stands in `signoff/pending` after three attempts.
* In release 1.1 the SRAM clock pins hang on the tree after it is built, at the leaf with the
  nearest register, and are outside sign-off's clock slew check. Read with the flow's
  extraction at TT on run16's routed flow database, `u_linebuf/g_macro[1]` sees 89.2 ps and
  `g_macro[0]` 75.7 ps, within the 227 ps that the macro's Liberty allows. After release 1.1
  each macro clock comes from its wrapper's gate through a buffer beside the pin (21 to 23 ps
  at SS on the tree step's estimate); no routed figure exists yet.
* The release 1.2 aims that the work after release 1.1 has not met, with the best figure so
  far: the resolver at or below 20,000 synthesized cells (22,847 after six structures, runs/
  run17.rst), hold buffers at or below 2,000 (5,125 at global route in run20; about 1,050 sit
  on the fabric stretch of scan chain 0, whose hops all fall short by the 60 ps hold
  uncertainty of `fab_clk`, and about 990 on hops that also feed the next register's data
  pin), and power at TT at or below 70 mW (not measured: no routed database of this work has
  been signed off). With the released outline kept, the starting utilization falls to 42.3%
  against the plan's 46%, and the floorplan check in CI reports it as an open miss listed in
  `signoff/pending`. The input-port registers of `u_ingest`, which the tree step sets near the
  mean arrival that the input budgets count from, are not yet aimed ahead of it: the one
  trial gave the 326 edge registers an unbuffered gate of their own (runs/run22.rst).
* The ECO stage routes every signal net again whenever it touches one (68 minutes in run16,
  for 1 hold buffer). Routing only the touched nets was tried on run10's database and
  stopped at 886,669 violations and 36 GB in the router's first iteration (runs/run12.rst).
* In release 1.1, when the ECO stage touches no net, it writes the database of the session
  that ran `extract_parasitics`, which loses short wire ends from the GDS (runs/run12.rst,
  Threshold swap and the GDS). That branch was not taken in run13, run14 or run16. After
  release 1.1 it writes its input as read from disk, shown once with a copy of the stage at a
  0 ps hold margin, since the stage at its own 2 ps margin repairs release 1.1's database
  again (runs/run21.rst).
* In release 1.1 the scan chains are stitched by placement, not along the clock tree. Of the
  5,450 buffers named by hold repair on its final database, 1,844 feed only scan inputs, 1,400
  scan inputs and other pins, and 2,206 only functional pins, 2,009 of those on paths from a
  port (`sp_data` 1,494, `sp_hdr` 379), where the capturing register's late arrival stands
  about 35 ps after the reference register's early one at FF (runs/measure_run16.txt). After
  release 1.1 the tree step reorders the chains (runs/run20.rst).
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
  adds back the derates that it leaves out. `make check-views` found them within 3.7 ps of the
  netlist with its SPEF (run16), against a 5 ps tolerance, and a change in how
  `write_timing_model` writes its arcs would show there first.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
pytest and then runs the test command:

    make test

It runs the reference model's tests, `signoff run signoff/mvv.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.py`; a miss listed under its key in `signoff/pending` is printed
and leaves it open, as the starting utilization is now) and `signoff run --early` on the
placed database. A clean clone of daad4c4 took 17 minutes with an empty environment and HOME,
beside a flow run at eight threads.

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
