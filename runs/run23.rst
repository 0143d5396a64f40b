run23: the gate-level fault of the Booth coding, and the release 1.2 run
========================================================================

run20 carried the work after release 1.1 through detailed route but never through the
gate-level bench, which sign-off alone runs. Before the release run, sign-off's ``power``
group, run on run20's routed flow database for an early power figure, stopped because the
workload failed on the final netlist. This record gives the cause, the fix and the release
run that followed.

Gate-level fault
----------------

``signoff run signoff/mvv.toml --only gatesim -D variant=base`` on run20's databases
(commit 3144882):

.. code-block:: text

   fail synth/test=fab_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [346000]
     fab_reset: surface 0 (block 0,0 dir 0, row 0 in cycle 360): expected 00000020403feffd
     (v -3,-3 conf 0 periodic 1 period 0,1 block 0,0 dir 0), got 00000020403feff8 (v -8,-3 ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [360000]
     workload: surface 2 (block 1,0 dir 0, row 0 in cycle 376): expected 00000102407f8025
     (v 37,-16 ...), got 00000102407f701d (v 29,-18 ...

Every test failed on the synthesized netlist as well as on the final one, so the fault was
in synthesis, not in the layout. The RTL bench passes under Verilator with the same
options as sign-off's gate-level build (``--x-initial unique --x-assign unique``, seeds 1 to
3), so no uninitialized register explains it.

The resolver was then synthesized alone with Yosys (``read_slang``, generic cells) and run
against release 1.1's resolver in a comparison bench of random surfaces (a scratch bench,
not part of the repository): 6,045 of 20,000 results differed. With ``proc`` and
``flatten`` only, Yosys's netlist agreed; after ``techmap`` it did not. A lock-step bench of
the two netlists, comparing every register and the Booth digits each cycle, found the first
difference in ``digit_two[4]``. Digit k of LAMBDA reads bits 2k to 2k+2 of ``lambda_ext``,
which was 10 bits wide, so the top digit read bit 10, beyond the vector. Verilator reads it
as 0; synthesis takes it as X and chose 1, which makes the top digit -2 x D where it is
+D or 0.

Fix, commit 74cd693: ``lambda_ext`` is 11 bits wide, its top bits 0. Then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - resolver synthesized alone, against release 1.1's resolver, seeds 1 to 3
     - 0 of 60,000 results differ
   * - lock-step of the proc-only and the techmapped netlists
     - only ``negated_y_q`` bit 11 differs, a register bit that nothing reads, which
       ``opt_clean`` leaves undriven in one netlist
   * - flow synthesis of 74cd693, then ``signoff run --only gatesim``
     - 11 of 12 items pass: every test on the synthesized netlist from seeds 1 to 3 and from
       all ones; the twelfth item fails because no final database existed yet

The corrected resolver synthesizes to 25,289 cells and 1,689 registers (22,847 and 1,673
with the fault), the whole block to 68,679 (66,237). The counts of the Booth-coded
structures in runs/run17.rst were all of RTL with this fault.

What this shows about the checks: the bench, coverage and mutants run on the RTL in
Verilator, and CI runs only those, so a bit read beyond a vector passes there. The
gate-level bench needs the final database as well, so it first ran in a full sign-off.
Trials that change the RTL now run ``signoff run --only gatesim`` after ``make synth`` and
read its ``synth/`` items (the ``final/`` items fail until a layout exists).

Release run
-----------

One ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` from a fresh clone of 74cd693, with no
hand step, started at 03:06 UTC: every stage, the ECO, the views, ``signoff run`` on the
ECO database and ``make own-checks``. The sign-off step ended at 07:12, 4 hours 6 minutes
in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 2.6 min (Yosys)
     - 68,679 cells (resolver 25,289, 1,689 registers); 10,389 flops swapped to scan flops
   * - Floorplan, placement
     - 1 min, 9 min
     - starting utilization 43.0% (``check_floorplan.py``), 8 chains of 1,249 to 1,252 flops
   * - Tree
     - 12 min
     - SRAM gates placed 2.7 to 2.9 um from their macro pins, 6 SRAM clock buffers, 0 leaf
       buffers moved (worst register 71.6 ps on the estimate), 184 balance buffers, latest
       register 438.8 ps; chains reordered, 1,094 ``core_clk`` hops expected below 10 ps,
       SI wire 43,191 um; setup -20.7 ps after the step's repair (``sp_valid`` to
       ``u_ingest/edge_gate`` ENA), 5,223 hold buffers
   * - Global route
     - 13 min
     - setup +0.24 ps after repair, 727 hold buffers, overflow 0
   * - Detailed route
     - 83 min, 31.3 GB peak
     - 0 violations
   * - Final report
     - 6 min
     - flow extraction: setup +13.0 ps, hold -0.65 ps
   * - ECO, its final report
     - 89 min (82 min of detailed routing, 33.1 GB peak), 5 min
     - 13 hold endpoints at the 2 ps margin, 8 hold buffers, 8 cells added or resized, 16 nets
       touched, the wires of 75,485 nets removed and routed again, 0 violations
   * - Views, sign-off
     - 25 min
     - see below

Hold buffers inserted in all: 5,958 (release 1.1: 6,468).

Sign-off
--------

The sign-off run inside ``make signoff`` (``runs/run23_signoff.txt``) passed 28 checks and
failed only ``record``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 612 s
   PASS  power        4 of 4 items passed, 442 s
   FAIL  record       14 of 20 items passed, 0 s
           fail cell_area_um2: 11259, recorded as 12365 (within 247)
           fail excepted_endpoints: 1096, recorded as 1062 (within 0.02)
           fail power_mw: 63.032, recorded as 80.681 (within 1.61)
           fail synth_cells: 68673, recorded as 74140 (within 1.48e+03)
           fail timed_endpoints: 42034, recorded as 48696 (within 974)
           fail wire_length_um: 5.087e+05, recorded as 5.5635e+05 (within 1.11e+04)
   SIGNOFF FAIL mvv (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared with release 1.1's figures in ``runs/signoff.csv``; each figure that it
failed moved as this work meant it to: fewer cells, registers and endpoints, less area,
wire and power. ``excepted_endpoints`` rose from 1,062 to 1,096 with the SRAM clock gates
and the resolver's registers. ``signoff run --record`` then wrote run23's figures (After the
run).

.. list-table::
   :header-rows: 1

   * - Figure
     - run16 (release 1.1)
     - run23
   * - setup at SS, TT, FF (``func``)
     - +11.9, +157.3, +217.8 ps
     - +9.3, +153.2, +216.8 ps
   * - hold, worst (FF)
     - +0.8 ps
     - +2.9 ps
   * - ``shift`` setup at SS
     - +2.18 ns
     - +2.20 ns
   * - worst slew, capacitance
     - 0.286 ns, 18.6 fF
     - 0.269 ns, 17.5 fF
   * - clock slew at TT
     - 41.3 ps
     - 39.5 ps
   * - port registers from the mean, SS
     - 27.6 ps
     - 23.2 ps
   * - IR drop VDD, VSS
     - 1.84%, 1.58%
     - 1.34% (9.35 mV), 1.32% (9.22 mV)
   * - power at TT
     - 80.68 mW
     - 63.03 mW
   * - clock, registers, combinational, macros
     - 19.06, 15.58, 17.00, 29.04 mW
     - 15.39, 12.87, 17.07, 17.70 mW
   * - wire length
     - 556,346 um
     - 508,699 um
   * - standard-cell area (sign-off)
     - 12,365 um2
     - 11,259 um2
   * - drc markers in the stock rules, not judged
     - 40,849 (17 rules)
     - 38,613 (18 rules)

The setup path at SS runs from ``u_resolver/lane_base_q[0]`` to
``u_resolver/nearer_high_q[184]``; at TT and FF it is ``sp_valid`` to the ENA of
``u_ingest/edge_gate``, the path that the tree step's repair left at -20.7 ps and global
route's repair closed.

Power
-----

From ``runs/measure_run23.txt`` (``scripts/measure_release.py`` on the ECO database with
sign-off's instance report): the six macros draw 7.70 mW from their Liberty (19.4 mW in
release 1.1) plus the limits' 10.00 mW of estimates. The line-buffer macros are enabled in
6.0 to 6.5% of the workload's cycles, and their gated clocks run at 67.5 to 73.1 MHz; each
draws 0.31 to 0.33 mW against 3.2 mW before. The surface banks are enabled every cycle and
stay at 3.2 mW each. The clock network fell from 19.06 to 15.39 mW and the registers from
15.58 to 12.87 mW, mostly in the resolver (7.30 mW in all against 9.8).

Hold buffers
------------

5,582 named hold buffers remain on the final database (release 1.1: 5,450 by the same
count): 1,513 feed only scan inputs (1,844), 1,896 scan inputs and other pins (1,400), and
2,173 only functional pins (2,206), 2,070 of those from a port. By start: 1,818 from
``u_ingest`` registers, 1,526 from ``sp_data`` and 451 from ``sp_hdr``. ``core_clk`` paths
show a median of 35.8 ps from launch to capture at FF, against a spread of 29.9 ps over all
``core_clk`` registers, so hold repair works against the OCV derates on the two clock paths
as much as against the skew. The scan reorder held the scan-only class near 1,500 but the
total stayed near release 1.1's, with more buffers on the ``u_ingest`` port and edge
register paths than in run20. The aim of 2,000 is not met.

Own checks
----------

``make own-checks`` (``runs/run23_own_checks.txt``) passed every item, the ``core_clk`` skew
included:

.. code-block:: text

   core_clk  all          9790    375.3    424.9    405.3     49.6      424.9          -
   ok   core_clk skew 49.6 ps, limit 75 ps
   ok   core_clk insertion 424.9 ps, limit 500 ps
   OWN CHECKS PASSED

At the fast corner ``core_clk`` reads 29.9 ps of skew (limit 60) and 240.7 ps of insertion
(limit 300); ``fab_clk`` 21.7 and 211.0 ps slow, 13.1 and 105.1 ps fast. Release 1.1 read
94.7 ps slow: its earliest registers were the SAD delay line's, which is gone. Congestion on
the ECO's global route: overflow 0, horizontal 3.04%, vertical 0.20%, all layers 0.13%. Pins
389 of 389 in their slots. Utilization 46.0%, SLVT 9,934 of 75,032 cells (13.2%). Port
paths: 320 of 323 port inputs registered at the edge, worst setup 26.2 ps at ``sp_valid``
(SS), worst hold 6.0 ps at ``vp_ready`` (FF). Scan shift simulation: 8 chains, 10,005 flops,
PASS. Four-state reset simulation: 0 unknown samples, XPROP PASS. The floorplan check
(``make check-floorplan`` on this build) reads a starting utilization of 43.0%, an open miss
listed in ``signoff/pending``.

``make signoff`` itself ended with exit status 2 after 4 hours 14 minutes, because the
sign-off step's verdict was FAIL on ``record`` alone.

After the run
-------------

``signoff run --record -j 7`` on the ECO database (``runs/run23_record.txt``) wrote run23's
figures to ``runs/signoff.csv`` and ended ``SIGNOFF PASS mvv: 28 passed``, with ``record``
not applicable while it records. ``signoff run --release -j 8`` (``runs/run23_release.txt``),
where nothing may be open, then ended ``SIGNOFF PASS mvv: 29 passed``, ``record`` 20 of 20.
``make check-views`` beside them: VIEWS CHECK PASSED, worst model against netlist +4.6 ps at
SS (``ahb_hrdata[8]``), +3.9 ps at TT, +4.4 ps at FF, against the 5 ps tolerance. ``make
final-image`` gave ``runs/final_run23.png``, and ``scripts/measure_release.py`` gave
``runs/measure_run23.txt``.

CI: ``.ci/run`` in a fresh clone of a121008 (the release commit with this record's first
part; no code differs from the landing commit), with ``env -i`` and an empty HOME, passed
in 16 minutes 45 seconds beside the sign-off runs, and again on 94a8bff, the commit that
records this run, in 14 minutes 19 seconds.

Open
----

* Resolver cells (25,289 against 20,000), hold buffers (5,958 against 2,000) and the
  starting utilization (43.0% against 46%) stand in ``signoff/pending``.
* The ECO still routes every signal net again (8 hold buffers, 82 minutes of detailed routing).
* The gate-level bench needs a routed database to run as a whole; trials run its synthesized
  half.
