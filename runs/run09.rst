run09: flow constraints with the test controls free, stopped at global route
=============================================================================

A clean build of the fixes from run08 (commit bd38f8c), eight threads. The flow read
``constraints/mvv_flow.sdc``, which then left both ``scan_en`` and ``test_mode`` free, and
repaired hold at a 20 ps margin. It was stopped during the repair after global route,
because two of its changes did harm.

What worked
-----------

* The stitcher added a port buffer in front of every ``scan_out`` port (log lines
  FLW-0915), since none of the eight had one behind its tie.
* repair_design built the ``scan_en`` tree during placement: a BUFx8 at the pin and
  buffers of 30 to 50 loads each below it.
* The scan chains came out at 1,458 to 1,461 flops with one lockup latch.

What went wrong
---------------

With ``test_mode`` free, the reset bypass mux joins ``ahb_hresetn`` to the AHB read data.
That path carries the crossing bound (889 ps) against a 1 ns output budget, which leaves a
required time below zero:

::

   Startpoint: ahb_hresetn (input port clocked by fab_clk)
   Endpoint: ahb_hrdata[1] (output port clocked by fab_clk)
        889.00  889.00   max_delay
      -1000.00 -111.00   output external delay
                -475.27   slack (VIOLATED)

Setup repair after the tree worked through 212 such endpoints at a WNS of -512 ps and gave
up on them. Sign-off never sees the path, because ``func`` holds ``test_mode`` at 0 and
``shift`` has a 5 ns bound. The flow's constraints now hold ``test_mode`` at 0 as well.

The 20 ps hold margin took 13,503 hold buffers in the tree step, against 4,790 at 15 ps in
run08, and 5.5% more cell area. Most are on scan paths between neighbouring flops, whose
fast-corner hold slack lies between the two margins. The margin is back at 15 ps, and the last
0.28 ps that run08 missed are left to the ECO stage.

Clock tree
----------

``scripts/check_clock.tcl`` on the tree database, with placement parasitics, read a
``core_clk`` skew of 170.6 ps (438.5 to 609.1 ps) at the slow corner. The earliest registers
were ``u_minima`` ``late_sad``, the latest the ``u_resolver`` delay registers. Both hang on a
clock gate driven from the same leaf buffer, but the resolver's gated subtree took 188 ps from
the gate to its flops against 110 ps for ``late_sad``. Most of the difference is one stage: the
buffer that drives 12 leaf buffers over 50.7 fF, and the wire to the leaf that follows it,
took 152 ps. Placement parasitics overstate the tree (run08 read 114.5 ps on the
routed database), so this was not acted on here.
