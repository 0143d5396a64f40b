run26: the leaf move by distance and the ECO's own extraction, release 1.3
=========================================================================

This run repeats run25 (the RTL with the four repairs at the resets and crossings, and the
SRAM check derate) with two changes of the flow that answer run25's misses: the tree step's
leaf move also takes a leaf buffer that stands far from its registers, and the ECO stage
extracts in a session of its own and routes only the nets that it touched (taken back after
this run, since that route was not converging). It replaces run25 as the release run of
release 1.3.

Causes found on run25's database
--------------------------------

Clock slew at TT. run25's record named the leaf buffer ``clkbuf_3_1__f_core_clk_regs``,
which its leaf move had placed at (69.1, 23.5) um. That buffer drives only 3 of the 16
``u_ingest/out_bank`` registers, and they passed. The 13 that missed (61.7 to 68.5 ps at TT)
are on ``clknet_3_3__leaf_core_clk_regs``, whose buffer the move left at (103.1, 56.3) um,
56 um from the middle of its registers at (116.7 to 119.7, 6.2 to 21.1) um, because the tree
step's slow-corner estimate read them under its 72 ps limit. The router laid 51.5 um of that
net on M3, 17.4 um on M2 and 3.0 um on M4; the ``u_minima/level1_clock`` leaf nets, as far
from their buffers (50 to 66 um), ran 46 to 47 um on M6 and signed off at 36 ps or less.
Against distance, sign-off's TT clock slew on run25's routed database (its ``sta.tsv``
register rows, joined to each register's Manhattan distance from its leaf buffer):

.. list-table::
   :header-rows: 1

   * - Distance from the leaf buffer
     - Registers
     - Worst clock slew at TT
   * - under 10 um
     - 8,541
     - 25.5 ps
   * - 10 to 40 um
     - 1,420
     - 37.6 ps
   * - 40 to 50 um
     - 46
     - 61.7 ps (``out_bank``)
   * - 50 to 60 um
     - 50
     - 65.3 ps (``out_bank``)
   * - 60 um and more
     - 22
     - 68.5 ps (``out_bank``)

So ``flow/cts_leaves.tcl`` now also moves every tree buffer whose registers' middle lies more
than 40 um from it (b63813e). On run25's tree that is 16 buffers, ten of them leaves of the
``u_minima/level1_clock`` branches.

The ECO's route. ``extract_parasitics`` rewrites the wires of the session that runs it, so
the ECO stage routed every net again whenever it touched one (run25's was stopped after
2 hours). The extraction now runs in an OpenROAD session of its own and the ECO session
keeps the routed wires as read (77ed353). Tried on run25's ECO input: the same repair (42
hold buffers, one threshold swap) touched 164 nets, and the router's first iteration ended
at 914 violations against 12,537 for run25's whole route, in about the same time (it walks
the whole die in each iteration); the trial was stopped in the second iteration to free the
machine for this run. In this run the same ECO did not converge (below), and the stage is
back to its route of every net. A hold repair by threshold swaps alone was tried as well and dropped:
run25's hold paths held two SLVT cells in all, and after the two swaps the ECO session read
a worst setup slack of -1,641 ps, which was not traced.

Release run
-----------

One ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` from a fresh clone of b63813e started
at 05:09 UTC on an empty build folder. The clone took 77ed353 (the ECO change, which touches
only ``flow/eco.tcl``, an input of the ECO stage alone) at 06:50, while the flow was in
detailed route, so that every stage ran at the inputs of 77ed353. Synthesis, floorplan and
placement gave the same placed database as run25 (same stage stamp, same database
checksum).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 6.5 min (Yosys)
     - as run25
   * - Floorplan, placement
     - 2.2 min, 24 min
     - as run25: starting utilization 46.34%
   * - Tree
     - 29 min
     - 16 leaf buffers moved (run25: 2), 310 balance buffers (183), latest register
       456.9 ps (437.7), 1,034 ``core_clk`` hops expected below 10 ps; setup +1.11 ps after
       the step's repair, 6,042 hold buffers (5,922)
   * - Global route
     - 23 min
     - setup +0.54 ps after repair, 430 hold buffers (889), overflow 0; GCells above 90%
       horizontal 3.98%, vertical 0.16% (``scripts/congestion.py``)
   * - Detailed route
     - 112 min (105 in the router)
     - 0 violations, 521,661 um of wire, 31.4 GB peak; the flow's final report read setup
       +12.07 ps at SS and hold -9.45 ps at FF (``u_minima/group_id[1]`` SI)
   * - ECO
     - 9 min to the route; route not converging
     - setup met at its 10 ps margin with no change, 24 endpoints under the 5 ps hold
       margin, 20 hold buffers, 40 nets touched; the router walked the whole die in each
       iteration and stood at 996 violations after the first (38 min) and 941 after the
       second (34 min), against 12,909 and 2,082 for the whole route; it had not ended when
       the session ended

Sign-off of the flow's database
-------------------------------

``signoff run signoff/mvv.toml -D variant=base -j 6`` from the clone (77ed353), while the
ECO stage ran (``runs/run26_signoff_base.txt``):

Sign-off passed 23 groups. Setup passed in both modes at every corner, with the SRAM check
derate: +12.1 ps at SS, +168.9 ps at TT and +233.0 ps at FF in ``func``. Clock slew at TT
read 44.8 ps at worst (``u_ingest/frame_error``), 0 of 10,080 clock pins over 60 ps (run25:
68.5 ps on 13 pins), and the ``out_bank`` registers no longer lead the list. ``routing``
found 0 of 77,450 signal nets open, so ``lvs`` and ``parasitics`` passed too; run25's open
net, whose cause was not found, did not recur on this route. Port registers stood within
18.7 ps of their mean at SS (limit 44.5 ps), IR drop read VDD 2.11% and VSS 2.53%, power
64.96 mW at TT over the workload, and the bench (15 of 15), gate-level bench (22 of 22),
coverage, mutants, equivalence, crossings and DRC passed.

Four groups failed only because their pending rows, written for run25's misses, no longer
fail (``routing``, ``lvs``, ``parasitics``, ``clocks``); those rows have been removed. Two
stay open under their rows:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
     fail hold/func/FF: -0.008992 ns (at least 0), u_ingest/row_data[157]$_DFF_P_/QN to
       u_minima/group_id[1]$_DFF_P_/SI; 2 of 20973 endpoints miss, by 0.01007 ns in all
     fail hold/shift/FF: the same path
   OPEN  record       14 of 20 items passed: cell area 11,513 um2 (11,259), core and die
     area (the outline), excepted endpoints 1,240 (1,096), power 64.958 mW (63.032), wire
     521,660 um (508,700), against release 1.2's record

The hold miss is a scan-input path from ``u_ingest`` to ``u_minima`` whose capture clock
arrives late through a balance buffer and a 29 ps wire (the flow's own final report read
-9.45 ps on the same endpoint). It is the kind of miss that the ECO stage repairs.

Own checks
----------

``make own-checks FINAL_VARIANT=base`` passed every item (``runs/run26_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - run25 (flow database)
     - run26 (flow database)
   * - ``core_clk`` skew, slow / fast
     - 62.2 / 46.2 ps
     - 47.3 / 31.5 ps
   * - ``core_clk`` insertion, slow / fast
     - 443.5 / 260.2 ps
     - 448.1 / 254.2 ps
   * - ``fab_clk`` skew and insertion, slow
     - 20.3, 200.8 ps
     - 20.1, 200.3 ps
   * - GCells above 90% on the flow's global route, horizontal / vertical
     - 3.98% / 0.16%
     - 3.98% / 0.16%
   * - final utilization, SLVT
     - 49.7%, 13.4%
     - 49.8%, 13.5% (10,374 of 76,985 cells)
   * - pins, scan shift, four-state reset
     - pass
     - 389 of 389; 8 chains, 10,079 flops, PASS; 0 unknown, PASS
   * - worst hold slack at an input port, FF (``port_paths.tcl``)
     - 6.0 ps at ``vp_ready``
     - 4.0 ps at ``vp_ready``
   * - hold buffers inserted before the ECO
     - 6,811 (tree 5,922, global route 889)
     - 6,472 (tree 6,042, global route 430)
   * - power at TT over the workload (sign-off)
     - 63.38 mW
     - 64.96 mW

The layout picture of the flow's database is ``runs/final_run26.png`` (``make final-image
FINAL_VARIANT=base``).

Not run on this run: the ECO stage to its end, the hand-off views and ``make check-views``,
``signoff run --record`` and ``--release``. Release 1.3 is not signed off.

Next
----

The ECO's route of only the touched nets kept about 950 violations that the router did not
clear, so a route of 40 nets was no shorter than a whole route and was not converging. Which
rule those violations break was not read (the router writes its report at its end). The
ECO stage is therefore back to its route of every signal net (``flow/eco.tcl`` as at
a211773, which converged in run23); the version that was tried stays at 77ed353.

The flow's database misses only hold at FF, on 2 endpoints by 9 ps, and the ECO's repair
for that is known. What remains is the ECO stage with its whole route (about two hours on
this machine, as run25's flow route took), then the
sign-off inside ``make signoff`` (48 minutes here), the hand-off views with ``make
check-views``, ``signoff run --record`` and ``--release``. On this machine the flow took 3
hours 30 minutes to its final report, so the whole chain from an empty build, about 8
hours, does not fit in one working session. The ECO's route is the part that a flow
database closed for hold at FF would save.
