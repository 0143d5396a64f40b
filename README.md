# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 75,059 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Routed layout of run10: the surface banks at the south edge, the line buffers south-east](runs/routed_run10.png)

**Status: not signed off.** run10 (commit 649ddc7, with its ECO stage) went from a
clean build through scan, the clock trees, global and detailed routing (no overflow, no
router violations), fill and GDS, then through the ECO stage, and the whole `signoff run`
in `func` and `shift` at every corner gave SIGNOFF OPEN, with 27 checks passed and one setup endpoint at SS open (-35.5 ps). Our own checks pass except the
plan's `core_clk` skew and insertion budgets, which stay open in `signoff/pending`.

The RTL is frozen at commit bd38f8c (doc/plan.rst, RTL freeze). A later RTL change needs a
reason from a sign-off report, a review finding or a failing test.

## Targets and results

Figures are sign-off's (`signoff run`) unless a row names our own script. Timing is in
`func` mode at the slow corner unless a row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, slack open on one endpoint | run10 ECO, 649ddc7 |
| core clock setup, `func` | 889 ps, uncertainty 27 ps, 5% OCV | -35.5 ps at SS on one endpoint (`vp_ready` to the count gate, TNS -35.5 ps), missed; +113.6 ps at TT, +191.6 ps at FF | run10 ECO, 649ddc7 |
| hold, both modes | uncertainty 8 ps (core), 60 ps (fabric) | met in both modes at every corner, worst +7.6 ps at FF | run10 ECO, 649ddc7 |
| `shift` mode setup | 5 ns | +2.19 ns SS (flow database) | run10, 649ddc7 |
| slew and capacitance | Liberty limits | met at every corner, worst slew 0.295 ns against 0.32 ns and capacitance 16.9 fF against 23.0 fF at SS | run10 ECO, 649ddc7 |
| clock slew and port registers (`clocks`) | 60 ps; 5% of the period from the mean | passed, 16 of 16 | run10 ECO, 649ddc7 |
| DRC | no rule beyond a stock block's | passed (80 of 400 windows; 40,463 markers in 18 stock rules not judged) | run10 ECO, 649ddc7 |
| LVS, routing | clean | passed: 0 opens, 0 shorts, 0 router violations | run10 ECO, 649ddc7 |
| antennas | kit rules | none in ASAP7 (N/A) | run10 ECO, 649ddc7 |
| static IR drop | at most 3% per rail | VDD 1.83% (12.8 mV), VSS 1.52% (10.7 mV) | run10 ECO, 649ddc7 |
| power | reported | 78.38 mW at TT over the workload run | run10 ECO, 649ddc7 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, 649ddc7 |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, 649ddc7 |
| coverage | 90% of lines and branches | 98.77% of lines, 95.09% of branches | bench, bd38f8c |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | bench, bd38f8c |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 75,059 synthesized at `N_OFFSETS` = 8 | run10, 649ddc7 |
| starting and final utilization | 46% | 46.0% at the floorplan, 49.4% final (`check_vt.py`) | run10 ECO, 649ddc7 |
| SLVT share | at most 25% of cells | 10.9% (9,157 of 84,392 cells) (`check_vt.py`) | run10 ECO, 649ddc7 |
| global route overflow | 0 | 0 (`congestion.py`) | run10, 649ddc7 |
| GCells above 90% usage | at most 5% | 0.10% over all layers, 5.03% in the worse direction (`congestion.py`) | run10, 649ddc7 |
| north pin slots | every pin in its listed slot | 389 of 389 (`check_pins.tcl`) | run10 ECO, 649ddc7 |
| scan | eight chains, near-equal | 8 chains of 1,457 to 1,462 flops; shift simulation passes | run10 ECO, 649ddc7 |
| four-state reset simulation | no unknown control output | 0 unknown samples (`xprop_sim.py`) | run10 ECO, 649ddc7 |
| `core_clk` skew, slow and fast | 75 ps and 60 ps (doc/plan.rst) | 102.9 ps and 70.3 ps, missed (`check_clock.tcl`) | run10 ECO, 649ddc7 |
| `core_clk` insertion, slow and fast | 500 ps and 300 ps | 506.6 ps, missed, and 281.4 ps | run10 ECO, 649ddc7 |
| `fab_clk` skew and insertion | 50/300 ps slow, 40/180 ps fast | 18.0/196.8 ps and 9.0/95.9 ps | run10 ECO, 649ddc7 |

## Open items

* Setup at SS misses by 35.5 ps on one endpoint, `vp_ready` to the enable of `u_cdc`'s
  count gate. The ECO's hold repair put a HB4xp67 delay cell (110 ps at SS) on `vp_ready`
  ahead of its fan-out, to mend a hold path into `u_outq` that then kept 36.7 ps to spare at
  FF. `make eco-swap` (`flow/eco_swap.tcl`) swaps the LVT cells of such paths to SLVT without
  touching placement or routing. On run10 it met setup, but sign-off's `lvs` then found 9 M2
  wires of the database missing from the GDS, whose cause was not traced, so it is not part
  of the flow. The next step is a hold repair that places its delay cells after the fan-out
  point, on the hold path alone. The item stands in `signoff/pending`.
* Clock skew and insertion delay of `core_clk` miss the plan's budgets (doc/plan.rst, Timing
  budgets) on run10's ECO database: skew 102.9 ps at the slow corner and 70.3 ps at the fast one, against 75 and 60 ps, and insertion 506.6 ps slow against 500 ps. `scripts/check_clock.tcl` measures them over every flop and
  latch. The tree builder balances the gated branches by level, not by arrival. On run09's
  tree database the resolver's gated subtree took 188 ps from its gate to its flops against
  110 ps for `u_minima`'s `late_sad`. Sign-off's `clocks` check, which judges the port
  registers and the clock slew, passes, and so do setup and hold with the real tree. The
  item stands in `signoff/pending`.
* Two control mutants survive the bench (the bars pass, 30 of 30 and 18 of 20). Both were
  traced by reading the RTL and by a side-by-side simulation of each mutant against the
  unmutated RTL (2.5 million cycles a mutant, random traffic and frequent core resets, with
  every port compared each cycle), which was run outside the repository and is not kept.
  Neither changed a port. Mutant 108 (the `u_minima` ring id loaded on readback rows 0 to 6
  instead of row 7) changes `ring_id`, but `u_decision` holds it in `surface_id` for one
  cycle only, in which nothing reads it, before the resolver's id replaces it. Mutant 95
  (`u_ingest` `rb_valid` high in reset) can give one spurious ring result after reset,
  which the next real pass overwrites before any decision uses it. No test can catch either.
* By the same reasoning, `u_minima`'s `ring_id` register and its clock gate do not reach an
  output: the resolver's id always arrives one cycle after the ring result and replaces it.
  They are left in the frozen RTL and listed here as logic that serves no function.
* The SRAM views are typical only. Every timing figure through a macro rests on the 10% derate
  in the constraints, and power and IR drop include the macros only as Liberty and the
  estimates in the limits state them.
* Static IR drop is fed from the M9 supply pins as ideal sources, since the specification
  gives no bump map. The chip's bumps will add their own drop.
* `drc` ran its deck on 80 of the die's 400 windows, as the command does by default, and did
  not judge 40,463 markers in 18 rules that the stock blocks also break. The SRAM macros are
  black boxes there and in `lvs`, and ASAP7 has no LVS deck, so `lvs` traces metal to cell
  pins without device extraction. ASAP7 has no antenna rules.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
pytest and then runs the test command:

    make test

It runs the reference model's tests, `signoff run signoff/mvv.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. A clean
clone of 32ce347 took 21 minutes at four threads.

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
