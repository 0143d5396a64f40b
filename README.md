# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 68,679 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Final layout of run23, cells coloured by unit: the surface banks SB0 and SB1 at the south edge, the line buffers LB0 to LB3 south-east](runs/final_run23.png)

**Release 1.3 candidate (run27, commit cfb159f): not signed off.** Release 1.3 holds release
1.2's design on an outline sized again from its netlist (core 236.736 x 147.960 um, die
36,708 um2), with five repairs at the resets and crossings (the vector count across a core
reset, an APPLY that meets the core's own set request, the line buffer's last column across a
new set, AHB accesses on the two `fab_clk` edges after the fabric reset, and an AHB access
after an `ahb_hresetn` pulse that one edge samples) and the SRAMs' 10% derate applied to their
setup and hold checks too (doc/design_review.rst L17 to L22). The bench has a test for each
repair that fails on the old RTL. run27 built it from a fresh clone with `make signoff`
(runs/run27.rst), with the global route stage repairing on layer values scaled to run26's
routed extraction. That estimate matched the clock latency that hold depends on, and the
routed database read hold at FF at +0.03 ps in the ECO stage's session (run26: -8.99 ps), but
it was optimistic on the worst setup paths: the stage left setup at +0.67 ps and the routed
database read -22.76 ps at SS (flow report). The scaling has been taken out again (181e532).
The ECO stage repaired setup to +10.30 ps in its session by 92 threshold swaps and sizings,
inserted 14 hold buffers and routed every net again (92 minutes, 0 router violations). The
whole sign-off of the ECO database (`signoff run`, runs/run27_signoff_eco.txt) passed setup
and hold in both modes at every corner (+5.85 ps at SS, +1.72 ps at FF), clocks, DRC, IR drop,
power (63.92 mW at TT), the bench and gate-level bench (24 of 24 with the new `fab_pulse`
run), equivalence and crossings, and failed `routing`, `lvs` and `parasitics` on 3 nets left
open at the west pins of surface bank SB0, now in `signoff/pending` with `record`. run26, the previous candidate, lacks the fifth repair (runs/run26.rst). The hand-off views,
`make check-views`, `--record` and `--release` were not run on release 1.3.

**Release 1.2: SIGNOFF PASS (`signoff run --release`, 29 checks).** Release 1.2 is commit 74cd693. Its release run, run23
(runs/run23.rst), built the block from a fresh clone with one `make signoff`: every stage to
GDS, the ECO, the hand-off views, the whole `signoff run` in `func` and `shift` at every
corner, and our own checks. The sign-off run inside `make signoff` passed 28 checks and failed only
`record`, whose figures moved by design from release 1.1's in `runs/signoff.csv` (power
-22%, cells -7%, area -9%, wire -9%); `signoff run --record` then wrote run23's figures,
and `signoff run --release`, where nothing may be open, ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and faults not
applicable). Our own checks
all pass, the `core_clk` skew included (49.6 ps slow against 75 ps). The hand-off views
(`make views`, doc/integration.rst) were written from this database, and `make check-views`
read them back and passed. The aims of the work after release 1.1 that were not met, the resolver at 20,000
cells and 2,000 hold buffers, stand in `signoff/pending` with the starting utilization
(Open items).

Release 1.2 takes area and power out of release 1.1 without changing what the ME and the top
level see: function, ports, pins and their slots, outline, modes, clocks, the eight scan
chains and the 29-cycle isolated latency stay. The resolver loads the predictions two cycles
earlier and selects each lane's nearest distance before a Booth radix-4 product, so the SAD
no longer waits in a delay line (doc/design_review.rst L11, L15). Each SRAM wrapper gates the
macro clock on its chip enable (L12), the tree step reorders the scan chains by clock arrival
(L13), and the ECO stage writes an untouched database as read from disk (L14).

| Figure | Release 1.1 (run16) | Release 1.2 (run23) |
|---|---|---|
| synthesized cells (flow synthesis; sign-off `size` counts 68,673 in run23, and release 1.1's record holds 74,140) | 74,146 | 68,679 |
| resolver cells, registers (flow synthesis) | 31,309, 3,374 | 25,289, 1,689 (aim 20,000 cells, missed) |
| registers, whole block (flops and the lockup latch, final) | 11,675 | 10,006 |
| standard-cell area (sign-off `cell_area_um2`) | 12,365 um2 | 11,259 um2 |
| hold buffers inserted (tree step, global route, ECO) | 6,468 (5,638, 829, 1) | 5,958 (5,223, 727, 8); aim 2,000, missed |
| power at TT over the workload | 80.68 mW | 63.03 mW (aim 70 mW) |
| clock network, registers, combinational, macros | 19.06, 15.58, 17.00, 29.04 mW | 15.39, 12.87, 17.07, 17.70 mW |
| setup at SS, `func` | +11.9 ps | +9.3 ps |
| worst hold (FF) | +0.8 ps | +2.9 ps |
| `core_clk` skew slow / fast (`check_clock.tcl`, plan 75 / 60 ps) | 94.7 / 58.8 ps | 49.6 / 29.9 ps |
| `core_clk` insertion slow / fast (plan 500 / 300 ps) | 468.3 / 268.3 ps | 424.9 / 240.7 ps |
| utilization at the floorplan (plan 46% +-1), final (`check_vt.py`) | 45.7%, 48.9% | 43.0% (missed), 46.0% |
| wire length | 556,346 um | 508,699 um |
| GCells above 90%, horizontal / vertical | 3.73% / 0.20% | 3.04% / 0.20% |

Release 1.1 (commit ae5d4ec, run16) signed off with the same bench, limits and outline.
Release 1.0 (commit 973f0bf, run14) missed sign-off's clock slew at TT on the 16
`u_ingest/out_bank` registers; the tree step has since moved a leaf buffer beside them
(`flow/cts_leaves.tcl`, doc/design_review.rst L10).

The RTL was frozen at commit bd38f8c (doc/plan.rst, RTL freeze). Changes since, each with its
reason: the vector counter steps from a registered transfer flag, after sign-off of run10
missed setup from `vp_ready` to its clock gate, `u_minima`'s `ring_id` register and clock
gate were removed because they reach no output (doc/design_review.rst, L3 and L4), and after
release 1.1 the resolver, the context queue's left prediction and the SRAM wrappers changed
for size and power (L11, L12), and the resolver's Booth coding was corrected after sign-off's
gate-level bench failed on a trial's netlists (L15). The outline is fixed at run10's
(doc/plan.rst, Floorplan).

## Targets and results

The table gives release 1.2's figures, the last signed-off release. The figures of the release
1.3 candidates are in runs/run26.rst and runs/run27.rst. Figures are sign-off's (`signoff run`)
unless a row names our own script. Timing is in
`func` mode at the slow corner unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed (`signoff run --release`, after `--record`); inside `make signoff` 28 passed and `record` failed on the figures that moved from release 1.1 | run23 |
| core clock setup, `func` | 889 ps, uncertainty 27 ps, 5% OCV | +9.3 ps at SS, +153.2 ps at TT, +216.8 ps at FF | run23 |
| hold, both modes | uncertainty 8 ps (core), 60 ps (fabric) | met at every corner, worst +2.9 ps at FF | run23 |
| `shift` mode setup | 5 ns | +2.20 ns at SS | run23 |
| slew and capacitance | Liberty limits | met at every corner, worst slew 0.269 ns against 0.32 ns, capacitance 17.5 fF against 23.0 fF | run23 |
| clock slew (`clocks`) | 60 ps at TT | 39.5 ps, 0 of 10,006 clock pins over | run23 |
| port registers (`clocks`) | 5% of the period (44.5 ps) from the mean | 23.2 ps at SS | run23 |
| DRC | no rule beyond a stock block's | passed (80 of 400 windows; 38,613 markers in 18 stock rules not judged) | run23 |
| LVS, routing | clean | passed: 0 opens, 0 shorts, 0 router violations | run23 |
| antennas | kit rules | none in ASAP7 (N/A) | run23 |
| static IR drop | at most 3% per rail | VDD 1.34% (9.35 mV), VSS 1.32% (9.22 mV) | run23 |
| power | reported; at most 70 mW at TT for release 1.2 | 63.03 mW at TT over the workload run | run23 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, run23 |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, run23 |
| coverage | 90% of lines and branches | 98.82% of lines, 95.45% of branches | run23 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run23 |
| gate-level bench | every test on the synthesized and final netlists | 22 of 22 items passed | run23 |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 68,679 synthesized at `N_OFFSETS` = 8, 64,680 without buffers and ties (sign-off `size`) | run23 |
| die area | 38,700 to 39,100 um2 | 39,093 um2 | run23 |
| starting and final utilization | 46% | 43.0% at the floorplan, missed (`signoff/pending`), 46.0% final (`check_vt.py`) | run23 |
| SLVT share | at most 25% of cells | 13.2% (9,934 of 75,032 cells) (`check_vt.py`) | run23 |
| global route overflow | 0 | 0 (`congestion.py`) | run23 |
| GCells above 90% usage | at most 5% in each direction | horizontal 3.04%, vertical 0.20%, all layers 0.13%, on the ECO's global route (`congestion.py`) | run23 |
| north pin slots | every pin in its listed slot | 389 of 389 (`check_pins.tcl`) | run23 |
| scan | eight chains, near-equal | 8 chains of 1,249 to 1,252 flops; shift simulation passes (10,005 flops) | run23 |
| four-state reset simulation | no unknown control output | 0 unknown samples (`xprop_sim.py`) | run23 |
| `core_clk` skew, slow and fast | 75 ps and 60 ps (doc/plan.rst) | 49.6 ps and 29.9 ps (`check_clock.tcl`) | run23 |
| `core_clk` insertion, slow and fast | 500 ps and 300 ps | 424.9 ps and 240.7 ps | run23 |
| `fab_clk` skew and insertion | 50/300 ps slow, 40/180 ps fast | 21.7/211.0 ps and 13.1/105.1 ps | run23 |
| hand-off views | read back by their tools | passed, timing models within 4.6 ps of the netlist with SPEF (`make check-views`) | run23 |

## Open items

* Aims of the work after release 1.1 that run23 does not meet, each after three attempts, in
  `signoff/pending` with its best figure:
  * the resolver at or below 20,000 synthesized cells: 25,289 (31,309 in release 1.1). What
    remains is each lane's four distance adds and compares, the Booth rows and the cost
    compares, 16 lanes a cycle (runs/run17.rst, runs/run23.rst). The Booth-coded counts
    of runs/run17.rst (down to 22,847) were of RTL whose top digit read a bit beyond its
    vector; corrected, the same structure gives 25,289 (doc/design_review.rst L15).
  * hold buffers at or below 2,000: 5,958 inserted in run23 (6,468 in release 1.1), of which
    5,582 named hold buffers remain on the final database (runs/measure_run23.txt): 1,513
    feed only scan inputs, 1,896 scan inputs and other pins, 2,173 only functional pins.
    Of the last, 2,070 start at a port (`sp_data` 1,526, `sp_hdr` 451), where the capturing
    register's late arrival stands a median 32 ps after the reference register's early one
    at FF, and 1,818 buffers in all start at a `u_ingest` register. The input-port registers
    of `u_ingest` are set near the mean arrival that the input budgets count from; the one
    trial that aimed them ahead of it failed (runs/run22.rst).
  * starting utilization: 43.0% in release 1.2; the outline sized again from its netlist
    starts at 46.34% with the repaired RTL (run25) and at 45.64% with run27's netlist
    (`check_floorplan.py`, held to 46% +-0.5),
    so the row left `signoff/pending`.
* Release 1.3 is not signed off. run27's ECO database fails sign-off only on 3 open nets at
  surface bank SB0's west pins (`routing`, `lvs`, `parasitics`), whose cause was not read,
  and on `record`. Its views, `make check-views`, `--record` and `--release` were not run. run26's flow database, without the fifth repair,
  missed only hold at FF by 8.99 ps. The hand-off views, `make check-views`, `--record` and
  `--release` were not run on release 1.3.
* A global route stage whose estimate matches the routed clock latency (run27) left hold at
  +0.03 ps after routing but setup 22.76 ps short, and the platform's estimate (run26) did
  the opposite (setup +12.07 ps, hold -8.99 ps). A repair scheme that uses each estimate
  where it errs on the safe side was not tried, so every release run so far has needed the
  ECO's route of every net, which takes about as long as the flow's own detailed route (101
  minutes at 14 threads in run27).
* Hold buffers: the tree step and global route inserted 6,956 in run27, 6,472 in run26 and 6,811 in run25,
  over release 1.2's 5,958. In run25 most of the rise was in `u_cdc` (1,220 named hold
  buffers against 713, runs/measure_run25.txt), where the APPLY repair's applied-set
  register loads the transfer register on `fab_clk`, under the fabric clock's 60 ps hold
  uncertainty; those paths were not traced one by one.
* The gate-level bench runs only in sign-off, which needs a routed database, and CI runs the
  bench on the RTL in Verilator alone. A bit read beyond a vector passed there and failed in
  gate-level simulation (doc/design_review.rst L15). Trials that change the RTL now run
  `signoff run --only gatesim` after `make synth` and read its `synth/` items.
* The SRAM clock pins are driven by each wrapper's clock gate and a buffer beside the pin,
  outside the register tree's balance and outside sign-off's clock slew check. On the tree
  step's estimate the line-buffer macros' clocks arrive 55 to 63 ps before the register mean
  at the fast corner and 84 to 102 ps at the slow one (run23); hold repair covers their
  inputs, and sign-off's timing through the macros rests on their typical-only views.
* The ECO stage routes every signal net again whenever it touches one (run23: 8 hold
  buffers, 82 minutes of detailed routing; about 2 hours on the machine of run25 and run26).
  Routing only the touched nets has not worked: on run10's database with the extraction in
  the same session the router stood at 886,669 violations (runs/run12.rst), and in run26,
  with the extraction in a session of its own, at 941 after its second iteration, not
  converging (runs/run26.rst).
* The block's worst hold slack is +2.9 ps at FF. Hold inside a block has been seen 4 to 6 ps
  worse in flat timing at a top than in the block alone (`signoff help closing`, section
  asap7 at 20,000 cells and more), so a chip that times MVV flat should expect misses of a few ps that the block's own
  sign-off does not show. Not measured here: no top exists.
* One control mutant survives the bench (the bars pass, 30 of 30 and 19 of 20). Mutant 98
  (`u_ingest` `rb_valid` high in reset) can give one spurious ring result after reset, which
  the next real pass overwrites before any decision uses it. No test can catch it.
* The SRAM views are typical only. Every timing figure through a macro rests on the 10% derate
  in the constraints, on its arcs and on its setup and hold checks, and power and IR drop include the macros only as Liberty and the
  estimates in the limits state them. The hand-off models carry the same estimate.
* Static IR drop is fed from the M9 supply pins as ideal sources, since the specification
  gives no bump map. The chip's bumps will add their own drop.
* `drc` ran its deck on 80 of the die's 400 windows, as the command does by default, and did
  not judge the markers in the rules that the stock blocks also break. The SRAM macros are
  black boxes there and in `lvs`, and ASAP7 has no LVS deck, so `lvs` traces metal to cell
  pins without device extraction. ASAP7 has no antenna rules.
* The timing models come from OpenROAD's `write_timing_model`, and `scripts/view_liberty.tcl`
  adds back the derates that it leaves out. `make check-views` compares them with the
  netlist and its SPEF within a 5 ps tolerance; run23 read 4.6 ps at worst (SS,
  `ahb_hrdata[8]`), against 3.7 ps in release 1.1, so little margin is left, and a change in
  how `write_timing_model` writes its arcs would show there first.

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
placed database. A clean clone of 94a8bff took 14 minutes with an empty environment and HOME,
with no other run on the machine.

`make signoff` builds everything to GDS, runs the ECO stage on the routed database, writes
the hand-off views (`make views`) and runs the whole sign-off and our own checks (`make
own-checks`: GCell usage in each direction, pin slots, SLVT share and utilization, clock skew
and insertion at each corner, the input-port report, scan shift simulation, four-state reset
simulation). `make check-views` reads every view back. The flow stages are `make synth
floorplan place cts route finish eco`. The first six keep their databases in
`build/flow/results/asap7/mvv/base`, and the ECO stage (`flow/eco.tcl`: slew, output port
buffers, setup at a 10 ps margin by sizing and threshold swaps, hold at a 5 ps margin, then a
new route if it changed anything) in `.../eco`. Its extraction rewrites the wires of its own
session, so the new route takes every signal net. A version that extracts in a session of its
own and routes only the touched nets (commit 77ed353) was not converging in run26: the router
stood at 996 violations after its first iteration and 941 after its second, walking the whole
die each time, so the stage is as at a211773 again (runs/run26.rst).
Each stage is rebuilt when the content of its inputs changes. `FINAL_VARIANT=base` signs off
and hands over the flow's own database instead of the ECO's.

Two scripts stay in the tree outside the flow, the build and CI, since no release layout needs
them: `make eco-swap` (`flow/eco_swap.tcl`, threshold swaps on the ECO's routed database for
setup; it ran last in run12, on run10's flow database, and runs as committed at ea542db), and
`scripts/balance_grt_trial.tcl` (the tree's arrival balance repeated on global-route
parasitics, runs/run15.rst) runs at 8da8b31.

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
