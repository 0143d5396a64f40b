run14: the release run
======================

One ``make signoff SIGNOFF_THREADS=8`` from a fresh clone of ddf29d5, at eight flow threads,
with no hand step: every stage, the ECO, the views, ``signoff run`` on the ECO database and
``make own-checks``. The sign-off configuration read ``signoff/pending`` with the clock slew
row added (below), which is read by sign-off only and is no input of a flow stage. The release
commit, named in the README, differs from ddf29d5 in documents, run records, ``signoff/pending``,
``runs/signoff.csv`` and ``scripts/balance_grt_trial.tcl``, none of them a stage input, and
``scripts/stage.py check`` finds every stage up to date on it.

Every stage repeated run13 to the figure, as runs at a fixed thread count do here, and the
final picture (``runs/final_run14.png``) is byte for byte run13's. The whole ``make signoff``
took 3 hours 52 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 2.4 min (Yosys)
     - 74,146 cells, 16,256 um2
   * - Floorplan
     - 1 min
     - core 244.458 x 152.820 um, 45.7% effective utilization
   * - Placement
     - 8 min (global)
     - 8 chains of 1,457 to 1,461 flops
   * - Tree
     - 9 min
     - 289 balance buffers, latest register 474.1 ps in the M5 estimate, farthest port
       register 19.5 ps from the mean; 2,817 hold endpoints, 5,638 hold buffers
   * - Global route
     - 13 min
     - 798 hold endpoints, 832 hold buffers
   * - Detailed route
     - 81 min
     - 0 violations
   * - Final report
     - 5 min
     - setup +11.56 ps at SS, hold -3.87 ps at FF
   * - ECO
     - 75 min
     - 26 hold endpoints at the 2 ps margin, 3 hold buffers, 46 nets touched, every signal
       wire removed and routed again: 68 minutes of detailed routing, 0 violations, setup +9.51 ps at SS in the ECO's final report

Sign-off
--------

The sign-off run inside ``make signoff`` (``runs/run14_signoff.txt``) passed 27 checks and
ended SIGNOFF FAIL:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 835 s
   FAIL  record       18 of 20 items passed, 0 s
           fail power_mw: 80.738, recorded as 78.381 (within 1.57)
           fail setup_slack_ns: 0.009513, recorded as -0.035537 (within 0.0178)
   SIGNOFF FAIL mvv (not signed off): 27 passed; failed: record; open: clocks

``record`` compared the figures with ``runs/signoff.csv`` as run10 had left it. Setup moved
from -35.5 to +9.5 ps, since the ``vp_ready`` path went with the registered vector count, and
power rose by 3%. ``signoff run --record`` then wrote run14's
figures (below). ``clocks`` failed only on the clock slew at TT, which was already in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run10 (ECO)
     - run14 (ECO)
   * - setup, SS
     - -35.5 ps
     - +9.5 ps
   * - hold, FF
     - +7.6 ps
     - +1.7 ps
   * - slew, worst
     - 0.295 ns
     - 0.255 ns
   * - cell area
     - 12,545 um2
     - 12,368 um2
   * - wire length
     - 562,511 um
     - 556,274 um
   * - power, TT workload
     - 78.38 mW
     - 80.74 mW
   * - IR drop, VDD and VSS
     - 1.83% and 1.52%
     - 1.84% and 1.62%
   * - DRC markers in stock rules, not judged
     - 40,463 in 18 rules
     - 40,648 in 17 rules

Clock slew at TT
----------------

``signoff run --only clocks -D variant=base`` on the flow database, run while the ECO went
on, failed 2 of 16 items:

.. code-block:: text

   fail slew/func/TT: 67.966 ps (at most 60), u_ingest/out_bank[0]$_DFF_P_/CLK; 13 of 11675 pins over
   fail slew/shift/TT: 67.966 ps (at most 60), u_ingest/out_bank[0]$_DFF_P_/CLK; 13 of 11675 pins over

These are the two ``clocks`` items that run13's sign-off failed before the machine stopped.
The 16 ``u_ingest/out_bank`` registers stand at x = 120 to 127 um and y = 3 to 18 um, beside
the surface banks at the south edge. Their leaf buffer ``clkbuf_3_1__f_core_clk_regs`` (a
BUFx24) stands at (101.2, 51.8) um, 35 to 49 um away, with only a dummy load beside it. The
flow repairs clock nets against Liberty's 320 ps limit, so nothing in it sees a 60 ps bar.
The cure is a leaf buffer beside the registers, or a sink cluster diameter that keeps the
tree builder from such a cluster. Either changes the routed clock, so it waits for the next
route, and the item stands in ``signoff/pending``.

Own checks
----------

``make own-checks`` (``runs/run14_own_checks.txt``) failed on the slow-corner skew alone:

.. code-block:: text

   judged    horizontal (M2,M4,M6)   4422 gcells   3.69%
   judged    vertical   (M3,M5,M7)    252 gcells   0.21%
   check_pins: 389 north slots from pins_north.csv, 108 pins on the south edge, 0 misses
   utilization 49.0% (cells and macros over the core area, limit 52%)
   SLVT 8640 of 80949 standard cells, 10.7% (limit 25%)
   FAIL core_clk skew 94.0 ps is over the limit of 75 ps
   ok   core_clk skew 56.1 ps, limit 60 ps
   PASS: 8 chains, 11674 flops, 3178 cycles shifted
   XPROP PASS

The skew on the ECO database is 94.0 ps, against 97.8 ps on run13's flow database, which is
run14's too. With the ECO's new route the earliest register arrival moved from 373.0 to 373.8
ps and the latest from 470.8 to 467.8 ps. The delay gate's 768 registers spread from 373.8 to 456.5
ps. Requirement 6 was judged on the ECO's global route, which its wires come from.

Views
-----

``make views`` ran inside ``make signoff``, and ``scripts/check_views.py`` (the command of
``make check-views``) read them back afterwards:

.. code-block:: text

   check_view_gds: 1 top cells ['mvv'], 182 cells, 0 misses
   check_view_lef: outline 248.778 x 157.140 um, 497 signal pins, 0 misses
   check_pins: 389 north slots from mvv_pins.csv, 108 pins on the south edge, 0 misses
   check_view_netlist: 206971 instances, 413942 supply pins, 0 misses
   liberty/SS: 1960 port slacks compared, ...; worst model - netlist +3.801 ps at ahb_hrdata[0] rise max, tolerance 5.0 ps
   liberty/TT: ...; worst model - netlist +3.191 ps at ahb_hrdata[0] rise max, tolerance 5.0 ps
   liberty/FF: ...; worst model - netlist +2.947 ps at ahb_hrdata[0] rise max, tolerance 5.0 ps
   VIEWS CHECK PASSED

The stand-alone SDC states the same mean arrivals at the port registers as run13's views
(``core_clk`` SS 392.0, TT 304.9, FF 255.4 ps).

Record and release
------------------

``signoff run --record`` on the ECO database (``runs/run14_record.txt``) wrote the 18
figures to ``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mvv (not signed off): 27 passed; open: clocks

``signoff run --release`` then (``runs/run14_release.txt``), where nothing may be open:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 767 s
   SIGNOFF FAIL mvv (not signed off): 28 passed; failed: clocks

``record`` passed there against the new figures. Release 1.0 is therefore not signed off. The
clock slew at TT stays open in ``signoff/pending``, and the plan's slow-corner skew in our own
check. Both need a new route of the clock tree.
