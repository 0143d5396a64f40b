run20: scan chains reordered after the tree (trial)
===================================================

A trial of commit 3144882, which adds ``flow/scan_reorder.tcl`` to the tree step, in a clone of
its own at four threads. It took run19's synthesis, floorplan and placement unchanged (their
stage stamps matched) and ran the tree step and the global route.

Cause
-----

The chains are stitched by location at global placement, before the tree exists. A shift hop
that launches on an early branch of the tree and captures on a late one needs hold delay on
its scan input. Half of the tree step's hold buffers fed a scan input in release 1.1.

Fix
---

After the tree is built and balanced and the port registers moved, each chain keeps its flops,
its first and last register and its lockup latch, but its hops are chosen again: the
registers are grouped by the clock net that drives them and the groups chained so that a hop
rarely falls short of the hold margin, weighing each ps short against 5 um of wire. The hold
slack of a hop is estimated from the clock paths below the point where the two registers'
clocks split, fitted on release 1.1's placement to within 6 ps (rms) of OpenSTA over its
11,451 ``core_clk`` hops. A register whose output is within 50 ps of the setup limit keeps
its hop. The fabric registers of chain 0 carry the 60 ps hold uncertainty of ``fab_clk``, so
every hop there falls short whatever the order, and that stretch is ordered for wire only.

.. code-block:: text

   [INFO FLW-0974] mvv reorder: chain 0 part 1 core_clk, 1034 flops in 1033 runs, hops below 10 ps 42 -> 4, SI wire 10501 -> 3058 um
   [INFO FLW-0975] mvv reorder: 933 core_clk hops expected below 10 ps, SI wire 43728 um, 0 buffers removed

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - run19
     - run20
   * - hold buffers, tree step + global route
     - 4,880 + 520 = 5,400
     - 4,691 + 434 = 5,125
   * - setup after global route
     - +0.01 ps
     - +0.06 ps
   * - hold after global route (fast)
     - +9.5 ps
     - +10.0 ps
   * - GCells above 90%, worse direction, overflow (own script)
     - 4.47%, 0
     - 3.31%, 0
   * - placed standard cells after global route, utilization
     - 76,521, 45.6%
     - 76,250, 45.5%

On release 1.1's placement the same script took the tree step from 5,638 to 5,188 hold
buffers (2,873 to 2,382 on scan inputs), with setup unchanged. The scan shift simulation
(``scripts/scan_shift_sim.sh``) passed on the reordered tree-step database, and failed as it
should with the inputs of chain 3 crossed, 100 flops short.

What remains on scan inputs after the reorder is mostly the fabric stretch of chain 0 (about
1,050 buffers, about five on each of its 214 hops, from the 60 ps hold uncertainty) and pairs
where one register feeds the next one's data pin as well (about 990, most of them shared with
the hold repair of that data path). Neither changes with the order.

Detailed route
--------------

The same build then went on through detailed route and the flow's final report at eight
threads (no ECO, no sign-off). The router ended with 0 violations after 1 h 12 min, at a peak
of 31.2 GB. With the flow's own extraction, the final report reads setup +14.1 ps (TNS 0) and
hold -5.0 ps at FF (TNS -15.4 ps, left for the ECO stage), with no slew or capacitance
violation. ``scripts/check_clock.tcl`` on that database and its SPEF:

.. code-block:: text

   ok   core_clk skew 47.8 ps, limit 75 ps
   ok   core_clk insertion 414.4 ps, limit 500 ps
   ok   core_clk skew 32.4 ps, limit 60 ps      (fast)
   ok   core_clk insertion 236.8 ps, limit 300 ps (fast)

Release 1.1 read 94.7 ps and 58.8 ps on its final database, where the resolver's delay line
spread from 373.6 to 463.3 ps. These are the flow's database and extraction, not sign-off's.

.. image:: routed_run20.png
   :alt: run20's routed flow database, cells coloured by unit (make final-image FINAL_VARIANT=base)
