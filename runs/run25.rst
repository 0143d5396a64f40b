run25: the repair at the resets and crossings, release 1.3
==========================================================

This run lays out the RTL with the four repairs at the resets and crossings and the
constraints with the SRAM check derate, from synthesis, on the outline of run24. It replaces
run24 as the release run of release 1.3.

What changed since run24
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Effect on the layout
   * - ``mvv_cdc``: the fabric adds the vector-count step of the sample that first reads core
       ready low, ready falls two core cycles after the last step, and the Gray count clears
       12 core cycles after the core reset ends (doc/design_review.rst L17)
     - cd65290
     - a 4-bit reset-age counter and one ready flop
   * - ``mvv_cdc``: a 64-bit applied-set register feeds the transfer register, and an APPLY
       that meets the core's own request waits and follows it (L18)
     - cd65290
     - 64 fabric flops and a clock gate
   * - ``mvv_linebuf``: the last-column test is taken with the block at the decision push (L19)
     - cd65290
     - one flop
   * - ``mvv_regs``: an address phase on the first two ``fab_clk`` edges after
       ``ahb_hresetn`` rises is held with wait states and then carried out (L20)
     - cd65290
     - four fabric flops
   * - constraints: the SRAMs' setup and hold checks derated by 10% (``-cell_check``, L21)
     - 5903ca4
     - 5 ps more setup and hold on every macro input pin
   * - ECO: setup repair at a 10 ps margin by sizing and threshold swaps before hold, and a
       hold margin of 5 ps (was 2)
     - d0a7c4e, 3e49fd0
     - aimed at run24's -1.77 ps setup and -1.18 ps hold

Release run
-----------

One ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` from a fresh clone of 3e49fd0 started
at 23:27 UTC. Every stage took about twice as long as in run24 on this machine, and detailed
routing 2 hours 5 minutes against 53 minutes. The ECO stage's repairs ran, and its new route
of every signal net was stopped at 03:18 UTC, because a route of that length and the sign-off
after it could not end inside the session. So this run has no ECO database, no hand-off
views and no sign-off of the release database. The flow's own routed database
(``base/6_final.odb``) was signed off instead with ``signoff run -D variant=base``, and ``make
own-checks FINAL_VARIANT=base`` ran on it. The bench changes that followed 3e49fd0 (the four
new tests, merged at 90c0cf8) touch no input of the layout, and that sign-off ran them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 6.0 min (Yosys)
     - 10,463 flops swapped to scan flops (run24 10,389)
   * - Floorplan, placement
     - 2.1 min, 20 min
     - starting utilization 46.34% (cells 10,309.2 um2, macros 5,921.2 um2,
       ``check_floorplan.py``), setup +41.95 ps on the placement estimate (run24 +26.8)
   * - Tree
     - 27 min
     - 2 leaf buffers moved, 183 balance buffers, latest register 437.7 ps, 1,029 ``core_clk``
       hops expected below 10 ps, SI wire 43,693 um; setup +0.78 ps after the step's repair,
       5,922 hold buffers (run24 5,230)
   * - Global route
     - 27 min
     - setup +0.06 ps after repair, 889 hold buffers (run24 351), overflow 0
   * - Detailed route
     - 125 min
     - 0 violations, 520,685 um of wire, 32.8 GB peak; the flow's final report read setup
       +7.52 ps at SS and hold -4.36 ps at FF
   * - ECO (stopped)
     - 9 min to the route
     - 1 cell resized for setup (+17.77 ps), 42 hold buffers for 87 endpoints, 171 nets
       touched; stopped in its route of all 77,561 nets

On the flow's global route ``scripts/congestion.py`` read overflow 0, horizontal 3.98% and
vertical 0.16% of GCells above 90% (run24 4.33% and 0.23%).

The 6,811 hold buffers of the tree step and global route are 1,230 more than run24 inserted
in all. ``scripts/measure_release.py`` on the flow's database (``runs/measure_run25.txt``,
with sign-off's power) counts 5,982 named hold buffers: 1,220 in ``u_cdc`` against 713 in
release 1.2 (``runs/measure_run23.txt``), and 1,783 on ``fab_clk`` to ``fab_clk`` paths
against 1,213. None feeds a macro input, so the SRAM check derate is not the cause. The new
``fab_clk`` register-to-register paths in ``u_cdc`` are the 64 bits from the applied-set
register of the APPLY repair to the transfer register, and the fabric clock carries 60 ps of
hold uncertainty, so we take them to be most of the rise. The paths were not traced one by
one.

Sign-off of the flow's database
-------------------------------

``signoff run signoff/mvv.toml -D variant=base -j 6`` ran from the main checkout at 90c0cf8
(the same layout inputs as 3e49fd0, and the bench with the four new tests) while the ECO
stage started. It passed 23 groups and failed six (``runs/run25_signoff.txt``):

.. code-block:: text

   FAIL  routing      5 of 6 items passed
     fail opens: 1 of 77656 signal nets open: u_ingest/net6642 (u_ingest/bank[0].sram/macro/
       wd_in[220] on M4 at 114.502 32.268 um does not reach u_ingest/place6643/Y)
   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.00407 ns (at least 0), u_ingest/edge_data[32]$_DFF_P_/QN to
       u_history/history[373]$_DFF_P_/SI; 5 of 20973 endpoints miss
     fail hold/shift/FF: the same path
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 68.536 ps (at most 60), u_ingest/out_bank[4]$_DFF_P_/CLK; 13 of
       10080 pins over
   SIGNOFF FAIL mvv (not signed off): 23 passed; failed: routing, lvs, parasitics, slack,
     clocks, record

``lvs`` and ``parasitics`` fail on the same open net. ``record`` failed on the outline (by
design), the wire length (+2.4%) and the excepted endpoints (1,240 against 1,096, from the
new fabric registers). Setup passed in both modes at every corner, with the SRAM check
derate: +7.5 ps at SS, +163.6 ps at TT and +228.5 ps at FF in ``func``. The bench (15 of
15, the four new tests among them), the gate-level bench (22 of 22), coverage, mutants (30
of 30, 19 of 20 in control), equivalence, crossings, DRC, the grid, IR drop (VDD 2.27%, VSS
2.14%) and power passed.

The three misses have different causes:

* Hold. The flow's own report read -4.36 ps at FF. The ECO's repair, at its 5 ps margin,
  found 87 endpoints and inserted 42 buffers before its route was stopped, so this miss is
  the one the ECO stage exists for.
* The open. The net carries write-data bit 220 from one driver in the banks' channel to both
  banks. Its global route guide covers M4 from x = 114.0 to 127.1 um at the pins' row, but
  the detailed route joins only bank 1's pin, and the router counted 0 violations. Whether
  the ECO's new route, from the same guides, connects it is not known.
* Clock slew at TT. The tree step's leaf move (``flow/cts_leaves.tcl``) judges the
  estimate against 72 ps and read 62.3 ps at the worst register, while sign-off reads
  68.5 ps at TT on the routed wires. The ECO does not touch clock nets, so this needs a
  change of the move. (Corrected in run26: this record first named
  ``clkbuf_3_1__f_core_clk_regs``, which the move had placed at (69.1, 23.5) um and which
  drives only 3 of the 16 ``out_bank`` registers. The 13 that miss are on
  ``clknet_3_3__leaf_core_clk_regs``, whose buffer the move left at (103.1, 56.3) um, 56 um
  from the middle of its registers; the router laid 51 um of that net on M3
  (runs/run26.rst).)

Own checks
----------

``make own-checks FINAL_VARIANT=base`` passed every item (``runs/run25_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - run24 (after its ECO)
     - run25 (flow database)
   * - starting utilization (``check_floorplan.py``)
     - 45.90%
     - 46.34%
   * - ``core_clk`` skew, slow / fast
     - 46.7 / 27.3 ps
     - 62.2 / 46.2 ps
   * - ``core_clk`` insertion, slow / fast
     - 448.1 / 252.8 ps
     - 443.5 / 260.2 ps
   * - ``fab_clk`` skew and insertion, slow
     - 16.5, 205.6 ps
     - 20.3, 200.8 ps
   * - GCells above 90%, horizontal / vertical
     - 3.96% / 0.20% (ECO's global route)
     - 3.98% / 0.16% (flow's global route)
   * - final utilization, SLVT
     - 49.2%, 13.3%
     - 49.7%, 13.4% (10,374 of 77,191 cells)
   * - pins, scan shift, four-state reset
     - pass
     - 389 of 389; 8 chains, 10,079 flops, PASS; 0 unknown, PASS
   * - hold buffers inserted
     - 5,583 (tree 5,230, global route 351, ECO 2)
     - 6,811 before the ECO (tree 5,922, global route 889)
   * - power at TT over the workload (sign-off)
     - 65.24 mW
     - 63.38 mW (clock 15.12, registers 12.89, combinational 17.66, macros 17.71)
   * - synthesized cells (sign-off ``size``), cell area
     - 68,673, 11,303 um2
     - 69,876, 11,481 um2
   * - wire length
     - 515,260 um
     - 520,690 um

Not run on this run: the ECO stage to its end, the hand-off views and ``make check-views``,
``signoff run --record`` and ``--release``. Release 1.3 is not signed off.

Next
----

The next release run needs the leaf move to hold the ``out_bank`` registers' clock slew at
TT, a look at the open net after the ECO's new route, and a
whole run with the ECO to its end. On this machine that took about twice run24's time: 125
minutes of detailed routing, so the ECO's route of every net would have taken as long
again.
