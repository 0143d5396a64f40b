run30: a second fabric reset after a held access, and the layout again from RTL
================================================================================

Release 1.4 (run29) hid a hold that a stall started from ``ahb_hreadyout`` while ``fab_rst``
was high, but let the hold run on. A second ``ahb_hresetn`` fall of two or three edges just
after an access on the first edge after a release then broke the next access. The access was
carried out between the two resets, the second reset stalled it again, and the hidden hold kept
its address phase. With the first reset released just after edge E, the access B1 on E+1 and the
pin low on E+2 and E+3:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``ahb_hreadyout``
     - Release 1.4's ``mvv_regs``
   * - E+3
     - 0
     - ``fab_rst`` low between the resets, B1 carried out (``taken_q`` set)
   * - E+4
     - 0
     - stall, a new hold with ``stall_hold_q`` set
   * - E+5
     - 1
     - the hold hidden while ``fab_rst`` is high, B1's data phase ends
   * - E+6
     - 0
     - ``held_late_q`` still set, B2's address phase dropped, B1 carried out again
   * - E+7
     - 1
     - B2's data phase ends with no wait state and B2's data goes to B1's register

Change
------

A hold that a stall started is now no hold on an edge where ``fab_rst`` is still high: ``held``
is ``held_q & ~(stall_hold_q & fab_rst) | held_late_q``, and ``held_late_q`` does not follow such
a hold. On that edge the block keeps no address phase and adds no wait state, so a transfer
taken there (with HREADY high, the first or second edge after the second release) starts a
hold of its own and is carried out. After a pulse, ``fab_rst`` is low on the hold's first edge,
and the access is carried out as before. ``ahb_hreadyout`` is back to release 1.3's expression.

The change goes into ``rtl/`` with release 1.4's patch, so this run lays the block out from RTL
again, and the functional ECO's scripts leave the build (they run at 8e2b790).

The bench case ``access_after_second_reset`` at the end of the ``fab_pulse`` run drives 48
rounds: a first reset of one edge or of 4 to 8 edges, B1 (a write of PER_THRESH or a read of
ID) on E+1, a second reset of two or three edges falling just after E+1, and B2 (a write of
MARGIN with 0x8454, a write of a value that fits PER_THRESH, or a read of LAMBDA) either on
E+6 behind an IDLE to another slave or driven from the first edge after the second release
until HREADY takes it. It checks B2's response edge, its read data, PER_THRESH (its reset
value or B1's own value), MARGIN and the other live registers, CONFIG_ERR and the vector
count. On release 1.4's ``mvv_regs`` every round fails (first messages):

.. code-block:: text

   fab_pulse: write of MARGIN 00008454 on E+6 behind an IDLE to another slave, after a fabric reset pulse released after E, a write of PER_THRESH 000006a2 on E+1 and a second reset of 2 edges (...): register 010 reads 00000100, expected 00008454
   ... : CONFIG_ERR reads 1, expected 0
   ... second reset of 3 edges (...): address phase on E+6, completed on E+7 with 0 wait states, expected E+8 with 1

With the change every round passes: B2 is taken on E+5 when driven early and on E+6 behind the
IDLE, and completes on E+7 after a two-edge and on E+8 after a three-edge second reset. Bench
16 of 16, coverage 98.8% of lines and 95.7% of branches, mutants 30 of 30 and 19 of 20 in
control.

Release run
-----------

``make reconnect FLOW_THREADS=14`` ran in ``/work/main`` at 73d2f7e on an empty build folder
(14:06 to 17:13 UTC), then the drop stage below, ``signoff run --record`` and
``--release``, ``make views``, ``make own-checks`` and ``make check-views``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 5 min
     - 67,957 cells, 15,332 um2 (run27: 67,657)
   * - Floorplan, placement
     - 1 min, 10 min
     - starting utilization 45.79%
   * - Tree
     - 12 min
     - 5,888 hold buffers; port registers within 15.4 ps of the mean
   * - Global route
     - 10 min
     - setup -7.85 ps before repair and +0.06 ps after it, 437 hold buffers; overflow 0, GCells
       above 90% horizontal 3.91%, vertical 0.18%
   * - Detailed route
     - 63 min (14 threads)
     - 0 violations, 510,586 um of wire, 33.2 GB peak
   * - Final report
     - 5 min
     - setup -8.60 ps at SS, hold +1.63 ps at FF
   * - ECO
     - 9 min, then 56 min of routing
     - 25 threshold swaps and 2 sizings for setup (+10.05 ps), 7 hold buffers; every net routed
       again, 0 violations
   * - Reconnect
     - 1 min
     - 0 nets miss a macro pin
   * - Drop stage
     - 22 min
     - 5 buffers moved, 17 nets routed again in 3 rounds

Sign-off of the reconnect stage's database
------------------------------------------

``signoff run --record`` on the reconnect stage's database (the variant ``eco``) failed one
check, with every other one passing (setup +2.966 ps, hold +3.580 ps):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 870 s
           fail drop/VDD: 3.0111 % (at most 3), 21.1 mV at u_ingest/place6572 (116.775, 22.95)

The worst nodes all lie on one VDD rail, at y = 22.95 um, in the 7.8 um channel between
surface banks SB0 and SB1. The rail segment there runs from x = 116.586 to 124.416 um and is
fed by the one M5 strap in the channel (x = 121.26 um) through a single via stack: its feed
point already reads 0.6873 V, against 0.690 to 0.695 V on the channel's other rails, and its
west end 0.6789 V. The tree step placed three BUFx24 clock buffers on it:
``clkbuf_1_0__f_u_ingest/readback_clock`` at the west end (39 uW over the workload),
``clkbuf_leaf_14_u_minima/late_clock`` (20 uW) and ``clkbuf_2_3__f_u_resolver/product_clock``
(32 uW) beside the strap, with five BUFx2 write-data buffers of the surface banks (2 uW each)
at the west end. Every gap of 1.6 um or more in the channel's rows lies at its west side, so no
cell can move next to the strap.

Drop stage
----------

A first version moved the readback clock's BUFx24 one row up with its two nets routed again.
Sign-off then failed ``slack`` on hold:

.. code-block:: text

   fail hold/func/FF: -0.005072 ns (at least 0), u_ingest/out_index[0]$_DFF_P_/QN to u_ingest/rb_index[0]$_DFF_P_/SI; 6 of 20976 endpoints miss, by 0.01833 ns in all

The clock tree stays as the tree step built it now. ``flow/drop_move.py`` moves the five
write-data buffers (``u_ingest/place6572``, ``6555``, ``6561``, ``6513``, ``6541``) two rows up
at the same x into the gap in the row at y = 23.49 um, whose rail read 0.6909 V at its west end,
with every other cell locked. ``eco/route_nets.py`` routed their 10 nets in a scratch session
that holds every other net as special wiring. Its check with every net as ordinary wire marked
4 pairs and then 3, and the held nets of those pairs were routed with the others, 17 nets in
all, with no marker at a routed net after round 3. ``flow/reconnect.tcl`` found no macro pin
missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reconnect stage
     - Drop stage
   * - VDD drop
     - 3.01% (21.1 mV), fail
     - 2.76% (19.3 mV), at ``clkbuf_1_0__f_u_ingest/readback_clock``
   * - VSS drop
     - 2.68%
     - 2.68% (18.8 mV)
   * - setup at SS
     - +2.966 ps
     - +2.965 ps
   * - hold at FF
     - +3.580 ps
     - +3.584 ps
   * - power
     - 63.58 mW
     - 63.58 mW
   * - wire
     - 510,524 um
     - 510,534 um

Sign-off and checks
-------------------

On the drop stage's database ``signoff run --record`` (b3d943d) ended SIGNOFF PASS with 28
checks and wrote the rows of ``runs/signoff.csv`` (``runs/run30_record.txt``), and
``signoff run --release`` (64ad39c) SIGNOFF PASS with 29 (``runs/run30_release.txt``).
``make own-checks`` and ``make check-views`` passed (``runs/run30_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run29)
     - Release 1.5 (run30)
   * - setup at SS, hold at FF
     - +5.862 ps, +1.718 ps
     - +2.965 ps, +3.584 ps
   * - power at TT
     - 63.92 mW
     - 63.58 mW
   * - VDD, VSS drop
     - 1.89%, 2.65%
     - 2.76%, 2.68%
   * - cell area, wire
     - 11,315 um2, 516,065 um
     - 11,262 um2, 510,534 um
   * - hold buffers
     - 6,974
     - 6,332
   * - ``core_clk`` skew slow / fast
     - 57.1 / 48.6 ps
     - 50.2 / 36.2 ps
   * - GCells above 90%, horizontal / vertical
     - 4.09% / 0.20%
     - 3.64% / 0.18%
   * - views, worst model against netlist
     - 2.9 ps
     - 3.8 ps

What was not done: the flow ran in the working tree, not in a fresh clone of the release commit,
and was not repeated. Requirement 6 is read on the ECO stage's global route, as in release 1.3,
not on a new global route of the final database. The drop stage's fix moves load off one rail
and leaves the channel's grid as it is, so the VDD margin is 0.24% of the supply.
