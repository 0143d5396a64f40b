run13: the closing run
======================

A build of the closing commit at eight threads from a fresh clone. Synthesis, floorplan and
placement ran at commit 2b38a39. The tree step and everything after it ran at 32ce347, which
changed only tree-step inputs (``flow/cts_balance.tcl``, ``flow/cts_post.tcl``,
``flow/cts_ports.tcl``, ``flow/cts.mk``) and files outside the flow; the stage stamps
(``scripts/stage.py``) confirm that the earlier stages' inputs are the same at 837bd57.
It holds the registered vector-count flag, the fixed outline, the port budgets taken after
the parasitics, the tree balanced by arrival, port nets held during hold repair and the
margins of ``flow/margins.mk``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 74,146 cells (16,256 um2); core 244.458 x 152.820 um, 45.71% at the start
   * - Scan
     - 8 chains of 1,457 to 1,461 flops, one lockup latch, a port buffer on each
       ``scan_out``
   * - Tree, arrival balance and repair
     - a BUFx24 at the clock pin and 289 delay buffers, latest register 474.1 ps in the
       M5 estimate; farthest port register 19.5 ps from the mean; setup -13.1 ps on one
       endpoint (``u_ingest/edge_gate`` ENA from ``sp_valid``) after repair; 2,817 hold
       endpoints, 5,638 hold buffers
   * - Global route and repair
     - overflow 0, usage 20.55%; setup +1.6 ps after repair; 798 hold endpoints, 832 hold
       buffers. Requirement 6: horizontal 4.90%, vertical 0.22%, all layers 0.12%
   * - Detailed route
     - 70 minutes; 20,064 violations after the first iteration, 2,393 after the second, 0
       at the end
   * - Flow database, its own extraction
     - setup +11.6 ps, hold -3.87 ps at FF on 12 endpoints; slew and capacitance within
       their limits with 61.7 ps and 6.6 fF to spare

Sign-off of the flow database (``-D variant=base``, stopped by memory after 13 minutes) passed
lock, placement, size, structure, design, grid, lvs, crossings, equiv, parasitics,
electrical, macros, corners, coverage and power. ``slack`` failed on hold at FF only, by
3.87 ps on 12 endpoints (``u_ingest/rb_data[144]`` to ``u_minima/late_sad[144]``), the
same figure that the flow's extraction gave. Slew passed, so the 20% slew margin mended
run10's miss without the ECO.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Step
     - run10
     - run13
   * - after the tree
     - 8,562 (15 ps margin)
     - 5,638 (10 ps)
   * - after global route
     - 797
     - 832
   * - ECO
     - 196
     - 3 (2 ps)
   * - total
     - 9,555
     - 6,473

The hold margin came down from 15 to 10 ps on the correlation of run12.rst, and the
balanced tree took about 400 of the tree step's buffers (run11.rst). Most of the rest lie on
scan hops between neighbouring flops, whose order was not changed to follow the tree.

ECO
---

The ECO stage ran for 91 minutes. Hold repair at the 2 ps margin found 26 endpoints and added
3 buffers, the stage counted 23 cells added or resized and 46 nets touched, and with every
signal wire removed the router finished with 0 violations. The
ECO's final report read setup +9.51 ps at SS. With the tree's 5,638 and global route's 832,
the run carries 6,473 hold buffers.

Sign-off
--------

``signoff run --record`` on the ECO database had passed lock, placement, size, structure,
crossings, design, bench, equiv, coverage, lvs, parasitics, electrical, slack (36 of 36),
corners, grid, macros, rtl, constrained, exceptions, sdc, power, routing, gatesim and ir, and
had failed ``clocks`` on 2 of its 16 items, when the machine was shut down with ``drc``,
``mutants`` and the rest still running. Its verdict, the two ``clocks`` items and the own
checks of the ECO database were lost with the build folder and were never read. The
release run (run14.rst) repeats the build from a fresh clone.

Clock tree, routed
------------------

``scripts/check_clock.tcl`` on the routed database with its SPEF:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - run10
     - run13
     - budget
   * - skew, slow
     - 102.9 ps
     - 97.8 ps, missed
     - 75 ps
   * - skew, fast
     - 70.3 ps
     - 58.0 ps
     - 60 ps
   * - insertion, slow
     - 506.6 ps
     - 470.8 ps
     - 500 ps
   * - insertion, fast
     - 281.4 ps
     - 266.9 ps
     - 300 ps

The balance brought every gate's registers together in the M5 estimate, but routed, the
768 registers of ``u_resolver/delay_gate`` spread from 373.0 to 453.5 ps at SS, against 441
to 477 ps in the estimate, and they alone make the slow skew. No other gate spreads by more
than 42.2 ps (``u_resolver/product_gate``). The earliest registers are ``u_resolver``'s
``delay1`` and ``delay2``. The estimate that the balance reads is therefore too coarse for
this branch, and a balance on the routed tree's extraction, with a new route, is the next
step.
