run16: leaf buffer beside the out_bank registers, and the release run
=====================================================================

run14 signed off with ``clocks`` open: clock slew at TT was 56.9 to 68.2 ps on the 16
``u_ingest/out_bank`` registers, 13 of them over the 60 ps of the sign-off. run16 fixes the
cause in the tree step, was judged on a copy of run14's placement through global route, and
was then built from a fresh clone with one ``make signoff``.

Cause
-----

The 16 registers sit in the channel between the surface banks at x 121 to 127 um, y 3 to 18
um. They are ungated, so the tree builder hung them on the register tree
``core_clk_regs``, whose leaf buffer ``clkbuf_3_1__f_core_clk_regs`` (BUFx24) stands at its
H-tree leaf point, (102.0, 52.0) um, with one dummy load beside it. Sign-off's timing at TT
on run14's ECO database shows a sharp edge at the buffer and a slow one at the registers:

.. code-block:: text

   17   24.0070   11.4588   21.3744  318.5075 ^ clkbuf_3_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
                  68.1644   22.1978  340.7052 ^ u_ingest/out_bank[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)

So 22 ps of wire delay after the buffer, over 24 fF of load and 3.2 kOhm of wire resistance summed over the net's segments, turn
an 11.5 ps edge into 68.2 ps. No other register pin of the block reads above 40.1 ps at TT.
The flow repairs clock nets only to Liberty's 320 ps.

The tree step's own estimate (placement parasitics, clock wires on M5, slow corner) sees
the same registers apart from the rest. On run14's tree:

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow-corner estimate after the tree (ps)
     - Sign-off at TT (ps)
   * - 16 ``u_ingest/out_bank``
     - 75.7 to 86.2
     - 56.9 to 68.2
   * - every other register, worst ``u_minima/level1[31]``
     - 68.0 or less
     - 40.1 or less

Fix
---

``flow/cts_leaves.tcl`` runs in the tree step after the SRAM clock pins join the tree and
before the arrival balance. A register clock pin above 72 ps on that estimate, between the
two groups of the table, marks its net. The net's driver, if it is a tree buffer, moves to
the mean place of the registers and clock gates that it drives, with the tree's dummy
loads on the net, and the cells are legalized. The long wire then comes before the buffer,
which restores the edge, and the registers' arrival moves little. SRAM clock pins are left
out: they join the tree after it is built (their slew is not part of ``clocks``; see Open).

Trial at global route
---------------------

The tree and global route stages ran through ORFS on a copy of run14's ``3_place.odb`` in
a work folder of their own, at eight threads, as the flow runs them:

.. code-block:: text

   [INFO FLW-0962] mvv leaves: clkbuf_3_1__f_core_clk_regs (clknet_3_1__leaf_core_clk_regs) moved from (102.0, 52.0) to (123.6, 11.2) um with 1 dummy loads, 16 register clock pins up to 87.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - run14
     - trial
   * - ``out_bank`` clock slew, slow-corner estimate after the tree
     - 75.7 to 86.2 ps
     - 21.3 to 21.7 ps
   * - ``out_bank`` clock arrival, same estimate
     - 980.6 to 984.0 ps
     - 995.9 to 997.1 ps
   * - worst register clock slew, same estimate
     - 86.2 ps (``out_bank[0]``)
     - 68.0 ps (``u_minima/level1[31]``)
   * - balance buffers, latest register
     - 289, 474.1 ps
     - 287, 474.1 ps
   * - hold buffers after the tree, after global route
     - 5,638, 832
     - 5,638, 829
   * - setup worst after global-route repair (flow margins)
     - +1.624 ps
     - +1.541 ps
   * - global route overflow
     - 0
     - 0

The arrivals in this table are the estimate's own figure for the path that ends latest at
the pin, and only their difference counts: the registers come 13 ps later, which the
balance then takes as it comes. Everything else repeated run14 within a few buffers, so
the release run was started on it.

Release run
-----------

One ``make signoff SIGNOFF_THREADS=8`` from a fresh clone of 5b82bf8, at eight flow threads,
with no hand step: every stage, the ECO, the views, ``signoff run`` on the ECO database and
``make own-checks``. Before the sign-off step began, the clone took c830f11, which only drops
the clock slew row from ``signoff/pending``; that file is read by sign-off alone and is no input
of a flow stage. The whole ``make signoff`` took 3 hours 22 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 2.3 min (Yosys)
     - 74,146 cells, as run14
   * - Floorplan
     - 1 min
     - as run14
   * - Placement
     - 10 min
     - as run14, 8 chains of 1,457 to 1,461 flops
   * - Tree
     - 8 min
     - one leaf buffer moved, 0 register clock pins above 72 ps on the estimate, worst
       67.6 ps at ``u_minima/level1[31]``; 287 balance buffers, latest register 474.1 ps;
       5,638 hold buffers
   * - Global route
     - 10 min
     - 829 hold buffers, overflow 0
   * - Detailed route
     - 65 min, 32.8 GB peak
     - 0 violations
   * - Final report
     - 5 min
     - setup +15.43 ps at SS
   * - ECO
     - 68 min
     - 7 hold endpoints at the 2 ps margin, 1 hold buffer, 5 cells added or resized, 10 nets
       touched, every signal wire removed and routed again (61 minutes of detailed routing,
       35.1 GB peak), 0 violations; setup +11.89 ps at SS in the ECO's final report

Hold buffers in all: 6,468 (run14: 6,473).

Sign-off
--------

The sign-off run inside ``make signoff`` (``runs/run16_signoff.txt``) passed every check that
applies:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 606 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mvv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock slew item now reads:

.. code-block:: text

   slew/func/TT  41.335 ps (at most 60), u_minima/level2[14]$_DFF_P_/CLK; 0 of 11675 pins over

``record`` compared with run14's figures in ``runs/signoff.csv`` and found all within 2%.
The flow's own extraction at TT on the base database, read before the ECO, gave the
``out_bank`` registers 14.3 to 15.3 ps of clock slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14
     - run16
   * - setup at SS, TT, FF (``func``)
     - +9.5, +153.6, +218.4 ps
     - +11.9, +157.3, +217.8 ps
   * - hold, worst (FF)
     - +1.7 ps
     - +0.8 ps
   * - ``shift`` setup at SS
     - +2.19 ns
     - +2.18 ns
   * - worst slew, capacitance
     - 0.255 ns, 18.6 fF
     - 0.286 ns, 18.6 fF
   * - clock slew at TT
     - 68.2 ps, 13 pins over
     - 41.3 ps, 0 over
   * - port registers from the mean, SS
     - 27.3 ps
     - 27.6 ps
   * - IR drop VDD, VSS
     - 1.84%, 1.62%
     - 1.84% (12.9 mV), 1.58% (11.1 mV)
   * - power at TT
     - 80.74 mW
     - 80.68 mW
   * - wire length
     - 556,274 um
     - 556,346 um
   * - drc markers in the 17 stock rules, not judged
     - 40,648
     - 40,849

Own checks
----------

``make own-checks`` (``runs/run16_own_checks.txt``) failed on one item, the ``core_clk`` skew
at the slow corner, which stands in ``signoff/pending``:

.. code-block:: text

   core_clk  all         11459    373.6    468.3    442.9     94.7      468.3          -
   FAIL core_clk skew 94.7 ps is over the limit of 75 ps
   ok   core_clk insertion 468.3 ps, limit 500 ps

At the fast corner ``core_clk`` reads 58.8 ps of skew (limit 60) and 268.3 ps of insertion
(limit 300); ``fab_clk`` 19.4 and 205.5 ps slow, 11.6 and 101.5 ps fast. Congestion on the
ECO's global route: overflow 0, horizontal 3.73%, vertical 0.20%, all layers 0.13%. Pins 389
of 389 in their slots. Utilization 48.9%, SLVT 8,641 of 80,923 cells (10.7%). Port paths:
320 of 323 port inputs registered at the edge, worst setup 30.0 ps at ``sp_valid`` (SS), worst
hold 1.7 ps at ``vp_ready`` (FF). Scan shift simulation: 8 chains, 11,674 flops, PASS. Four-state
reset simulation: 0 unknown samples, XPROP PASS.

``make check-views`` afterwards: VIEWS CHECK PASSED, worst model against netlist +3.7 ps at SS,
+3.1 ps at TT, +2.8 ps at FF, each at ``ahb_hrdata[0]``.

After the run
-------------

``signoff run --record`` on the ECO database (``runs/run16_record.txt``) wrote run16's figures
to ``runs/signoff.csv`` and ended ``SIGNOFF PASS mvv: 28 passed``, with ``record`` itself not
applicable while it records. ``signoff run --release`` (``runs/run16_release.txt``), where
nothing may be open, ended ``SIGNOFF PASS mvv: 29 passed``. Both ran at seven threads, side by
side, and ``make check-views`` and ``make final-image`` (``runs/final_run16.png``) beside them.

Open
----

* ``core_clk`` skew at the slow corner, 94.7 ps against the plan's 75 ps, our own check;
  it stands in ``signoff/pending`` after three attempts (run10, run13 and run14, run15).
* The SRAM clock pins are no leaves of the tree and the leaf move leaves them out. On the
  flow's extraction at TT of run16's routed flow database ``u_linebuf/g_macro[1]`` sees
  89.2 ps and ``g_macro[0]`` 75.7 ps of clock slew, inside the macro Liberty's 227 ps;
  sign-off's ``clocks`` does not judge macro pins.
* The 72 ps limit of the leaf move comes from one run's table (run14): the registers that
  missed read 75.7 ps and more on the estimate, the worst that passed 68.0 ps. After the move
  the worst register reads 67.6 ps on the estimate and 41.3 ps in sign-off, so a register near
  the limit is not moved.
* The ECO still routes every signal net again (68 minutes for one hold buffer).

After the sign-off runs, a stage-stamp check of the ECO stage was called by hand with the ECO
folder as its results folder instead of the base folder. It found no stamp there and, as
``scripts/stage.py check`` does, removed ``build/flow/results/asap7/mvv/eco`` of the release
build. Sign-off, ``--record``, ``--release``, the views, ``make check-views`` and the own
checks had all run on that database before; sign-off's copy of it
(``build/signoff/mvv/layout/final.odb``) and the views in ``build/views`` remain. The
check with the right folder then found every stage, the ECO's included, up to date on
ae5d4ec. Nothing was rebuilt, and the build folder is not part of the repository.
