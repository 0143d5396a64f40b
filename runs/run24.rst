run24: the outline from release 1.2's netlist, release 1.3
=========================================================

Release 1.2 started its floorplan at 43.0% on the outline of RTL freeze. This run lays the
same design out on an outline sized from release 1.2's netlist, and is the release run of
release 1.3.

Outline and floorplan
---------------------

At the floorplan, release 1.2's netlist holds 10,157.4 um2 of standard cells with their scan
flops and 5,921.2 um2 of macros (``flow/floorplan.tcl`` on run23, commit 74cd693). Over 0.46
at 1.6:1 that is a core of 236.55 x 147.84 um. On the grids this becomes 4,384 sites by 548
rows, 236.736 x 147.960 um, and with the 2.16 um margin a die of 241.056 x 152.280 um
(36,708 um2, inside the limits' 36,300 to 36,900 um2). Commit 595d465 fixes these in
``flow/config.mk``. A floorplan-only build of that change, from a scratch clone, printed the
same figures as this run:

.. code-block:: text

   mvv floorplan: cells 10157.4 um2, macros 5921.2 um2, core 236.736 x 147.960 um at 45.90%
   mvv pins: 389 on M5 from 8.796 at 0.576 um pitch
   mvv pins: 108 on M5 from 5.244 at 0.672 um pitch
   mvv pdn: core 236.736 x 147.960 um, M9 strap offset 7.840, M8 6.800, M7 8.368 um

The macros are placed by query as before, so they follow the new core: the banks stand 3.8
um further west, the line buffers 7.7 um. The north pins fit at 12 M5 tracks (0.576 um)
against 13 before. The strap offsets are now derived from the core. pdngen takes the offset
as the centre line of the first strap, while ``flow/pdn.tcl`` treats it as the start of the
pair, so the straps stand 7.04 um from the west edge of the core and 8.90 um from the east
edge (6.00 and 7.56 um south and north). The comment in ``flow/pdn.tcl`` says that they are
equally far from the edges, which is true only to within 1.9 um. No strap is cut by an edge.

Release run
-----------

One ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8`` from a fresh clone of 595d465, with
no hand step, started at 09:09 UTC. The flow ran at 12 threads, not 8 as in run23, to
shorten detailed routing. The placement and global route were read while the run went on,
as the judgement of this floorplan before detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 3.1 min
     - same netlist as run23 (68,679 cells, 10,389 flops swapped to scan flops)
   * - Floorplan, placement
     - 1.5 min, 10.5 min
     - starting utilization 45.90% (``check_floorplan.py``, FLOORPLAN CHECK PASSED), 8
       chains of 1,250 to 1,251 flops; setup +26.8 ps on the placement estimate (run23
       +31.5)
   * - Tree
     - 12 min
     - 6 SRAM clock buffers, 1 leaf buffer moved (worst register 66.5 ps on the
       estimate), 402 balance buffers (run23 184), latest register 451.6 ps (438.8); 1,035
       ``core_clk`` hops expected below 10 ps, SI wire 44,950 um; setup -22.5 ps after the
       step's repair at the same ENA of ``u_ingest/edge_gate`` (run23 -20.7), 5,230 hold
       buffers (5,223)
   * - Global route
     - 11 min
     - setup -3.3 ps after repair (run23 +0.24), 351 hold buffers (727), overflow 0

The placement picture shows the floorplan of release 1.2 on the smaller die: the periodicity
network in the west, the resolver over the banks, the readback of ``u_ingest`` and
``u_minima`` in the banks' channel, the context queue, decision and output queue above the
line buffers. The band along the north edge holds only the edge registers, as before.

On the flow's global route, ``scripts/congestion.py`` read overflow 0, horizontal 4.33% and
vertical 0.23% of GCells above 90% (run23: 3.30% and 0.20% on the same database). The
horizontal GCells above 90% lie mostly over the macros, where M2 and M4 are blocked and M6 is
the only horizontal layer. Counted by the GCell's lower left corner inside a macro's outline:

.. list-table::
   :header-rows: 1

   * - Horizontal GCells above 90%
     - run23
     - run24
   * - over the two banks
     - 1,824
     - 2,428
   * - over the four line buffers
     - 1,134
     - 1,155
   * - elsewhere
     - 996
     - 1,294
   * - all (of 119,900 and 112,674)
     - 3,954
     - 4,877

The rise is mostly over the banks, where the resolver's wires cross a die 7.7 um narrower,
and a little in the cell area. Both directions are under the 5% limit, so no padding or
density limit was added.

Detailed route, ECO and sign-off
--------------------------------

Detailed routing took 53 minutes at 12 threads (run23: 83 minutes at 8), with 0 violations
and a peak of 32.1 GB. The flow's final report read setup -1.53 ps at SS
(``u_resolver/cost_q[113]`` to ``u_resolver/group_cost_q[19]``) and hold +0.27 ps. The ECO
found 7 hold endpoints under its 2 ps margin, inserted 2 hold buffers, touched 8 nets and
routed the wires of 75,231 nets again. Its final report read setup -1.77 ps. ``make
signoff`` ended at 12:24 UTC, 3 hours 15 minutes in, with exit status 2.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 270 s
     fail setup/func/SS: -0.001767 ns (at least 0), u_resolver/cost_q[113]$_SDFF_PP1_/QN to
       u_resolver/group_cost_q[17]$_DFF_P_/D; 2 of 20910 endpoints miss, by 0.003196 ns in all
     fail hold/func/FF: -0.001182 ns (at least 0), u_linebuf/lb_above[16]$_DFF_P_/QN to
       u_context/entry[14].left_present_q$_DFF_P_/SI; 3 of 20824 endpoints miss
     fail hold/shift/FF: the same path
   FAIL  record       17 of 20 items passed
     fail core_area_um2: 35027, recorded as 37358
     fail die_area_um2: 36708, recorded as 39093
     fail power_mw: 65.241, recorded as 63.032
   SIGNOFF FAIL mvv (not signed off): 27 passed; failed: slack, record

Every other group passed: gatesim 22 of 22, lvs, drc, routing, grid, ir, power, clocks,
electrical, macros, goals (the die area of 36,708 um2 inside the new limits). ``record``
failed on the outline, which moved by design, and on power, which rose from 63.03 to
65.24 mW at TT (+3.5%, against the record's 2%). The power rise was not traced.

``make own-checks`` passed every item:

.. list-table::
   :header-rows: 1

   * - Check
     - run23
     - run24
   * - ``core_clk`` skew, slow / fast
     - 49.6 / 29.9 ps
     - 46.7 / 27.3 ps
   * - ``core_clk`` insertion, slow / fast
     - 424.9 / 240.7 ps
     - 448.1 / 252.8 ps
   * - ``fab_clk`` skew and insertion, slow
     - 21.7, 211.0 ps
     - 16.5, 205.6 ps
   * - GCells above 90% on the ECO's global route, horizontal / vertical
     - 3.04% / 0.20%
     - 3.96% / 0.20%
   * - final utilization, SLVT
     - 46.0%, 13.2%
     - 49.2%, 13.3% (9,932 of 74,746 cells)
   * - pins, scan shift, four-state reset
     - pass
     - 389 of 389; 8 chains, 10,005 flops, PASS; 0 unknown, PASS
   * - hold buffers inserted (tree, global route, ECO)
     - 5,958 (5,223, 727, 8)
     - 5,583 (5,230, 351, 2)

Wire length 515,260 um (run23 508,699), sign-off cell area 11,303 um2 (11,259).

Fix, not yet run as a whole
---------------------------

The 2 setup endpoints belong to the resolver's cost compare, which the ECO left as the flow
had it, since the ECO repaired hold only. ``flow/eco.tcl`` now repairs setup first, with a
10 ps margin, by sizing and threshold swaps only (no buffers, no cloning), and then hold as
before. Run on run24's finished database up to the end of the repairs (``6_0_test``, 3
threads, no routing), it resized 4 cells and read setup +10.54 ps, then inserted 2 hold
buffers and read hold +2.30 ps, on the flow's extraction. The sign-off hold miss of
-1.18 ps, on a scan input from ``u_linebuf`` at FF, is not addressed by that change: the
flow read that endpoint above its 2 ps margin. No second release run was made, so release
1.3 is not signed off. ``make check-views``, ``signoff run --record`` and ``--release`` were
not run on run24.
