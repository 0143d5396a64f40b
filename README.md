# Valladolid-MVV

MVV is the periodic-structure motion-vector validator of an 8K frame-rate converter. For
every 8x8 block and direction the motion estimator sends a 16x8 SAD surface. MVV measures
how similar the surface is to itself at eight lattice offsets, finds its minima, and when the
surface looks periodic it returns the candidate that agrees best with the neighbouring
vectors. It accepts one surface every 8 cycles at 1.125 GHz and returns each vector within 36
cycles. The block is one flat level on ASAP7, 67,957 synthesized cells and six SRAM macros,
built with OpenROAD-flow-scripts and our own hooks.

![Final layout of run30, release 1.5, cells coloured by unit: the surface banks SB0 and SB1 at the south edge, the line buffers LB0 to LB3 south-east, the AHB register file u_regs in the south-west corner](runs/final_run30.png)

**Release 1.5: SIGNOFF PASS (`signoff run --release`, 29 checks).** Release 1.5 is laid out
again from RTL (run30, runs/run30.rst). `rtl/` and `tb/` hold release 1.4's hold of an AHB
access across a short fabric reset and its repair: a hold that a stall started is no hold on
an edge where the synchronized reset is still high, so a second reset of two or three edges
that falls while an access is held no longer drops the master's next access or writes its data
to the old register (doc/design_review.rst L23, doc/interface.rst, Where requests meet). The
bench case `access_after_second_reset` in the `fab_pulse` run fails on release 1.4's register
file in all 48 rounds and passes now. run30 ran `make reconnect` from an empty build folder,
then the new drop stage, which moves five write-data buffers off a VDD rail that the tree step
had loaded with three large clock buffers (the reconnect stage's database read 3.01% of drop
on VDD in sign-off). On the drop stage's database `signoff run --record` and `signoff run
--release` passed, and so did our own checks and `make check-views`. Release 1.5 is commit
64ad39c; later commits change documents and run records only.

**Release 1.4: SIGNOFF PASS (`signoff run signoff/mvv_fix.toml --release`, 30 checks).** Release 1.4
(commit 8e2b790, run29, runs/run29.rst) was release 1.3's database with a functional ECO of 8
cells in the AHB register file (`stall_hold_q`), made by `make fix` from
`eco/ahb_reset_hold.patch` and signed off with a `[frozen]` table against release 1.3. Its
hold logic had the fault that release 1.5 repairs (doc/design_review.rst L23).

**Release 1.3: SIGNOFF PASS (`signoff run --release`, 29 checks).** Release 1.3 is commit 7390aa1,
its release run run28 (runs/run28.rst). It holds release 1.2's design on an outline sized
again from its netlist (core 236.736 x 147.960 um, die 36,708 um2), with five repairs at the
resets and crossings (the vector count across a core reset, an APPLY that meets the core's own
set request, the line buffer's last column across a new set, AHB accesses on the two `fab_clk`
edges after the fabric reset, and an AHB access after an `ahb_hresetn` pulse that one edge
samples) and the SRAMs' 10% derate applied to their setup and hold checks too
(doc/design_review.rst L17 to L22). The bench has a test for each repair that fails on the old
RTL. run27 built the block from a fresh clone with `make signoff` through the ECO stage
(runs/run27.rst): its global route repaired on layer values scaled to run26's routed
extraction, the routed database read setup -22.76 ps at SS, and the ECO repaired it by 92
threshold swaps and sizings, inserted 14 hold buffers and routed every net again. The router
left 3 write-data nets short of surface bank SB0's pins with no violation reported; the new
reconnect stage (`make reconnect`, `flow/reconnect_route.py`) routed them and 21 neighbours
again in a session that holds every other wire (`make reconnect` on the same build, from the
same content). run28 is `make signoff` from a fresh clone of 3a7b4bd on run27's build: every
stage through the reconnect was up to date by its content stamp, and the run made the hand-off
views, the whole sign-off and our own checks.
The sign-off inside `make signoff` failed only on the three pending rows of the open nets,
which no longer failed (removed), with `record` open; `signoff run --record` then wrote
run28's figures and `signoff run --release` passed (runs/run28_release.txt). Our own checks
and `make check-views` pass. No stage before the reconnect was run again from an empty build
for release 1.3; run27 built them from a fresh clone of the same flow content. Commits after
7390aa1 up to 3cfa618 change documents and run records only.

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

| Figure | Release 1.2 (run23) | Release 1.3 (run28) | Release 1.4 (run29) | Release 1.5 (run30) |
|---|---|---|---|---|
| synthesized cells (flow synthesis; sign-off `size` counts 68,673 in run23 and 67,651 in run28) | 68,679 | 67,657 | 67,569 in the ECO copy's synthesis (sign-off `size`); the layout holds release 1.3's netlist and 8 cells | 67,957 (sign-off `size` 67,951) |
| resolver cells, registers (flow synthesis) | 25,289, 1,689 (aim 20,000 cells, missed) | not counted at synthesis; 23,813 cells and 1,689 registers on the final database (runs/measure_run28.txt) | as release 1.3 | not counted |
| registers, whole block (flops and the lockup latch, final) | 10,006 | 10,081 | 10,082 | 10,082 |
| standard-cell area (sign-off `cell_area_um2`) | 11,259 um2 | 11,314 um2 | 11,315 um2 | 11,262 um2 |
| hold buffers inserted (tree step, global route, ECO) | 5,958 (5,223, 727, 8); aim 2,000, missed | 6,970 (6,722, 234, 14); aim 2,000, missed | 6,974 (release 1.3's and the functional ECO's 4) | 6,332 (5,888, 437, 7); aim 2,000, missed |
| power at TT over the workload | 63.03 mW (aim 70 mW) | 63.92 mW | 63.92 mW | 63.58 mW |
| clock network, registers, combinational, macros | 15.39, 12.87, 17.07, 17.70 mW | 15.95, 12.84, 17.42, 17.71 mW | 15.95, 12.84, 17.42, 17.71 mW | 15.74, 12.90, 17.24, 17.70 mW |
| setup at SS, `func` | +9.3 ps | +5.9 ps | +5.9 ps | +3.0 ps |
| worst hold (FF) | +2.9 ps | +1.7 ps | +1.7 ps | +3.6 ps |
| `core_clk` skew slow / fast (`check_clock.tcl`, plan 75 / 60 ps) | 49.6 / 29.9 ps | 57.1 / 48.6 ps | 57.1 / 48.6 ps | 50.2 / 36.2 ps |
| `core_clk` insertion slow / fast (plan 500 / 300 ps) | 424.9 / 240.7 ps | 471.8 / 279.6 ps | 471.8 / 279.6 ps | 447.4 / 257.2 ps |
| utilization at the floorplan (plan 46% +-1), final (`check_vt.py`) | 43.0% (missed), 46.0% | 45.64%, 49.2% | 45.64%, 49.2% | 45.79%, 49.1% |
| wire length | 508,699 um | 516,021 um | 516,065 um | 510,534 um |
| GCells above 90%, horizontal / vertical | 3.04% / 0.20% | 3.63% / 0.18% | 4.09% / 0.20% on a global route of the final database (release 1.3 4.08% / 0.20% the same way) | 3.64% / 0.18% on the ECO stage's global route |

Release 1.1 (commit ae5d4ec, run16, figures in runs/run16.rst) signed off with the same bench, limits and outline.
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

The table gives release 1.5's figures (run30, the drop stage's database). Figures are
sign-off's (`signoff run`) unless a row names our own script. Timing is in `func` mode at the
slow corner unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks (`signoff run --release`, after `--record`, which passed 28 and wrote the new rows of `runs/signoff.csv`) | run30 |
| core clock setup, `func` | 889 ps, uncertainty 27 ps, 5% OCV | +3.0 ps at SS, +152.9 ps at TT, +225.0 ps at FF | run30 |
| hold, both modes | uncertainty 8 ps (core), 60 ps (fabric) | met at every corner, worst +3.6 ps at FF | run30 |
| `shift` mode setup | 5 ns | +2.20 ns at SS | run30 |
| slew and capacitance | Liberty limits | met at every corner, worst slew 0.316 ns against 0.32 ns, capacitance 18.3 fF against 23.0 fF | run30 |
| clock slew (`clocks`) | 60 ps at TT | 42.2 ps, 0 of 10,082 clock pins over | run30 |
| port registers (`clocks`) | 5% of the period (44.5 ps) from the mean | 19.4 ps at SS | run30 |
| DRC | no rule beyond a stock block's | passed (80 of 400 windows; 37,744 markers in 18 stock rules not judged) | run30 |
| LVS, routing | clean | passed: 0 of 75,312 signal nets open, 0 shorts, 0 violations | run30 |
| antennas | kit rules | none in ASAP7 (N/A) | run30 |
| static IR drop | at most 3% per rail | VDD 2.76% (19.3 mV), VSS 2.68% (18.8 mV); the reconnect stage's database read VDD 3.01% | run30 |
| power | reported | 63.58 mW at TT over the workload run | run30 |
| throughput | at least 125,000 surfaces per Mcycle | 125,000 | bench `workload`, run30 |
| latency, row 0 to `vp_valid` | at most 36 cycles | 29 | bench `workload`, run30 |
| coverage | 90% of lines and branches | 98.85% of lines, 95.72% of branches | run30 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run30 |
| gate-level bench | every test on the synthesized and final netlists | 24 of 24 items passed | run30 |
| size | about 50,000 cells, `N_OFFSETS` 8 to 16 | 67,951 synthesized at `N_OFFSETS` = 8, 63,986 without buffers and ties (sign-off `size`) | run30 |
| die area | the outline of doc/plan.rst (Floorplan), 241.056 x 152.280 um | 36,708 um2 | run30 |
| starting and final utilization | 46% | 45.79% at the floorplan (`check_floorplan.py`), 49.1% final (`check_vt.py`) | run30 |
| SLVT share | at most 25% of cells | 12.6% (9,448 of 74,848 cells) (`check_vt.py`) | run30 |
| global route overflow | 0 | 0 (`congestion.py`, on the ECO stage's global route, from which every final wire but the drop stage's 17 nets comes) | run30 |
| GCells above 90% usage | at most 5% in each direction | horizontal 3.64%, vertical 0.18%, all layers 0.17% (`congestion.py`, same route) | run30 |
| north pin slots | every pin in its listed slot | 389 of 389 (`check_pins.tcl`) | run30 |
| scan | eight chains, near-equal | 8 chains, 10,081 flops (1,260 or 1,261 each); shift simulation passes (2,778 cycles) | run30 |
| four-state reset simulation | no unknown control output | passes (`xprop_sim.py`) | run30 |
| `core_clk` skew, slow and fast | 75 ps and 60 ps (doc/plan.rst) | 50.2 ps and 36.2 ps (`check_clock.tcl`) | run30 |
| `core_clk` insertion, slow and fast | 500 ps and 300 ps | 447.4 ps and 257.2 ps | run30 |
| `fab_clk` skew and insertion | 50/300 ps slow, 40/180 ps fast | 20.0/206.2 ps and 9.7/101.6 ps | run30 |
| hand-off views | read back by their tools | passed, timing models within 3.8 ps of the netlist with SPEF at every corner (`make check-views`) | run30 |

## Open items

* Aims of the work after release 1.1 that are not met, each after three attempts, in
  `signoff/pending` with its best figure:
  * the resolver at or below 20,000 synthesized cells: 25,289 in release 1.2 (31,309 in
    release 1.1). What remains is each lane's four distance adds and compares, the Booth rows
    and the cost compares, 16 lanes a cycle (runs/run17.rst, runs/run23.rst). The Booth-coded
    counts of runs/run17.rst (down to 22,847) were of RTL whose top digit read a bit beyond
    its vector; corrected, the same structure gives 25,289 (doc/design_review.rst L15).
  * hold buffers at or below 2,000: 6,332 inserted in release 1.5 (run30: tree step 5,888,
    global route 437, ECO 7; release 1.3 6,970, release 1.2 5,958, release 1.1 6,468). Of the 6,823 named hold
    buffers on run28's database (runs/measure_run28.txt), 1,809 feed only scan inputs, 2,626
    scan inputs and other pins and 2,388 only functional pins; 2,113 start at a port
    (`sp_data` 1,569, `sp_hdr` 389), where the capturing register's late arrival stands a
    median 40 ps after the reference register's early one at FF, 1,849 at a `u_ingest`
    register, and 1,222 at a `u_cdc` register, where the APPLY repair's applied-set register
    loads the transfer register on `fab_clk` under the fabric clock's 60 ps hold uncertainty
    (713 in release 1.2). The input-port registers of `u_ingest` are set near the mean
    arrival that the input budgets count from; the one trial that aimed them ahead of it
    failed (runs/run22.rst).
  * starting utilization: 43.0% in release 1.2; release 1.3's outline, sized again from its
    netlist, starts at 45.64% (`check_floorplan.py`, held to 46% +-0.5), so the row left
    `signoff/pending`.
* Each VDD and VSS rail in the 7.8 um channel between surface banks SB0 and SB1 is fed by one
  M5 strap through a single via stack, since the straps' 5.4 um pitch leaves one pair in the
  channel. run30's tree step put three BUFx24 clock buffers on one such rail, and its west end
  dropped 3.01% of VDD. The drop stage moves five write-data buffers off that rail (VDD 2.76% in run30),
  but the weakness is the grid's: the next floorplan should give the channel a second strap
  pair or keep large clock buffers out of it. Moving the clock buffer itself cost hold at its
  registers (runs/run30.rst).
* The drop stage's route check (`eco/check_routes.tcl` in `eco/route_nets.py`) counts only
  markers between two nets, because the router's check also marks single held nets against
  themselves. A real violation of one rerouted net against itself would pass that check;
  sign-off's `routing` and `drc` judge the final database (both passed in run30).
* `scripts/congestion.py` reads the GCell usage stored in a database and cannot tell whether it
  came from a route of that database's netlist. A first global route of the ECO's database
  routed 0 nets, since the global router skips nets with wire, and the script passed on the
  usage stored from release 1.3's ECO (runs/run29.rst); `eco/global_route.tcl` now removes the
  wires first, and its log gives the nets routed (76,231).
* The scan shift simulation keeps its Verilator objects under `build/scan_shift_sim`, named
  after the database's file name. In run29 a folder left by run28's clone, whose make rules
  name that clone's path, made it fail; it passed once the folder was removed.
* run30 built every stage from an empty build folder at 14 threads, in the working tree of
  commit 73d2f7e, whose flow inputs the release commit keeps (the later commits add the drop
  stage and change documents, the Makefile's targets and the bench). It was not repeated from a fresh clone
  of the release commit, so that the release commit gives the same databases rests on the flow
  repeating exactly at 14 threads, as earlier runs did.
* The router has left a net short of a pin of the mirrored surface bank SB0 with no violation
  reported in three of five recent databases (runs/run28.rst; none in run30): another net's wire on the pin's
  own M4 track next to the macro edge takes the only access. The reconnect stage repairs this
  on the routed database and fails when it cannot, but its test looks at macro pins only;
  sign-off's `routing` and `lvs` judge every net. Nothing in the floorplan or the pin access
  was changed to keep the router off those tracks.
* The global route stage repairs on layer values scaled to run26's routed extraction. That
  estimate matched the routed clock latency, so hold came out right (+0.03 ps before the ECO
  in run27), but it read the worst data paths 20 ps fast, and run27's routed database missed
  setup by 22.76 ps, which the ECO's threshold swaps and sizings recovered. The platform's
  estimate (run26) did the opposite (setup +12.07 ps, hold -8.99 ps). A scheme that repairs
  setup on the platform's values and hold on the scaled ones (runs/run27.rst, Next) was tried
  in one session and not routed, so every release run so far has needed the ECO's route of
  every net, which takes about as long as the flow's own detailed route (92 minutes at 14
  threads in run27).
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
  buffers, 82 minutes of detailed routing; 92 minutes in run27, 56 in run30). Routing only the touched
  nets on the routed database has not worked: on run10's database with the extraction in the
  same session the router stood at 886,669 violations (runs/run12.rst), in run26 at 941 after
  its second iteration (runs/run26.rst), and for run27's 3 open nets at 876 (runs/run28.rst).
  The reconnect stage's way, a scratch session in which every other net is held as
  obstructions, routed 24 nets clean in under 5 minutes, and `eco/route_nets.py` (every
  other net held as special wiring) routes the drop stage's moved cells; neither has been tried
  for the ECO stage's own changes, which resize cells and add hold buffers across the die.
* The block's worst hold slack is +3.6 ps at FF (run30). Hold inside a block has been seen 4 to 6 ps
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
  gives no bump map. The chip's bumps will add their own drop. On release 1.3's smaller
  outline the block's own drop is 2.76% on VDD and 2.68% on VSS (19.3 and 18.8 mV, run30) against the 3% limit, up
  from 1.32% in release 1.2, so little of the budget is left to the chip's grid.
* `drc` ran its deck on 80 of the die's 400 windows, as the command does by default, and did
  not judge the markers in the rules that the stock blocks also break. The SRAM macros are
  black boxes there and in `lvs`, and ASAP7 has no LVS deck, so `lvs` traces metal to cell
  pins without device extraction. ASAP7 has no antenna rules.
* The timing models come from OpenROAD's `write_timing_model`, and `scripts/view_liberty.tcl`
  adds back the derates that it leaves out. `make check-views` compares them with the
  netlist and its SPEF within a 5 ps tolerance; run30 read 3.8 ps at worst (SS,
  `ahb_hrdata[8]`), run23 4.6 ps (`ahb_hrdata[8]`), so the margin is thin, and a change in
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
placed database. A clean clone of 64ad39c took 22 minutes with an empty environment and an
empty HOME folder on an otherwise idle machine (`.ci/run`, passed).

`make signoff` builds everything to GDS, runs the ECO stage on the routed database, writes
the hand-off views (`make views`) and runs the whole sign-off and our own checks (`make
own-checks`: GCell usage in each direction, pin slots, SLVT share and utilization, clock skew
and insertion at each corner, the input-port report, scan shift simulation, four-state reset
simulation). `make check-views` reads every view back. The flow stages are `make synth
floorplan place cts route finish eco reconnect drop`. The first six keep their databases in
`build/flow/results/asap7/mvv/base`, and the ECO stage (`flow/eco.tcl`: slew, output port
buffers, setup at a 10 ps margin by sizing and threshold swaps, hold at a 5 ps margin, then a
new route if it changed anything) in `.../eco`. Its extraction rewrites the wires of its own
session, so the new route takes every signal net. A version that extracts in a session of its
own and routes only the touched nets (commit 77ed353) was not converging in run26: the router
stood at 996 violations after its first iteration and 941 after its second, walking the whole
die each time, so the stage is as at a211773 again (runs/run26.rst).
The reconnect stage (`make reconnect`, `flow/reconnect.tcl` and `flow/reconnect_route.py`)
follows on the ECO's routed database: nets whose wire misses a macro pin are routed again with
their neighbours in a scratch session that holds every other net as obstructions, their new
routing is read into the database, and the stage fails while a macro pin is still missed.
The drop stage (`make drop`, `flow/drop_move.py`) repairs static drop on the result in the
flow variant `drop`: it moves five write-data buffers off the overloaded VDD rail between the
surface banks with every other cell locked and fails if they are not where run30 found them.
`eco/route_nets.py` routes their nets in a scratch session where every other net is special
wiring of its own shapes, checks that routing with every net as ordinary wire
(`eco/check_routes.tcl`) and routes the held nets of any marked pair again, up to five rounds,
and `flow/reconnect.tcl` reads the routing in. Each stage is rebuilt when the content of its
inputs changes.

`FINAL_VARIANT=drop`, the default, signs off and hands over the drop stage's database,
`FINAL_VARIANT=eco` the reconnect stage's and `FINAL_VARIANT=base` the flow's own.

Some scripts stay in the tree outside the flow, the build and CI, since no release layout
needs them:

| Scripts | What they did | Runs as committed at |
|---|---|---|
| `make eco-swap`, `flow/eco_swap.tcl` | threshold swaps on the ECO's routed database for setup, last in run12 on run10's flow database | ea542db |
| `scripts/balance_grt_trial.tcl` | the tree's arrival balance repeated on global-route parasitics (runs/run15.rst) | 8da8b31 |
| `eco/ahb_reset_hold.patch`, `eco/ahb_hold.py`, `eco/design_copy.py`, `eco/global_route.tcl`, `signoff/mvv_fix.toml` | release 1.4's functional ECO on release 1.3's database (runs/run29.rst): the patch applied to a copy of the design by `make fix-src`, the database edit, the global route (stages `fix` and `fixgrt`), and its sign-off configuration with a `[frozen]` table; its route, `eco/route_nets.py` and `eco/check_routes.tcl`, now serves the drop stage | 8e2b790 |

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
| `eco/` | release 1.4's functional ECO, outside the build (the patch of RTL and bench, the database edit, its global route), and its scratch route and check, which the drop stage uses |
| `scripts/` | our checks, pin list generator, stage stamps, layout picture, views |
| `signoff/` | sign-off configurations of the design and of its functional ECO, their shared settings, and the specification's locked limits |
| `runs/` | table of runs, a record of each, layout pictures |
