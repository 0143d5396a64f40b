run10: the candidate for sign-off, and its ECO
===============================================

A clean build of commit 649ddc7 at eight threads: the RTL at freeze, the flow's own
constraints with ``scan_en`` free and ``test_mode`` at 0, port buffers on every ``scan_out``,
the SRAM grid's 1 um halo and a 15 ps hold margin. Synthesis to GDS took 2 hours, 77 minutes
of it in detailed routing. The routed database then went through the ECO stage
(``make eco``, ``flow/eco.tcl``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Scan
     - 8 chains of 1,457 to 1,462 flops, 11,675 flops, one lockup latch, eight port buffers
   * - Clock tree and repair
     - 8,562 hold buffers (4,790 in run08, where the SI pins were not timed in the flow);
       setup -84.9 ps before repair, -1.8 ps after
   * - Global route
     - overflow 0, usage 20.76%; repair to a WNS of +0.41 ps and 797 more hold buffers
   * - Detailed route
     - 20,542 markers after the first iteration, 2,651 after the second, 0 at the end
   * - Final report (extracted)
     - setup WNS +6.8 ps, TNS 0; 23 hold violations; 34 max-slew violations on one net

Sign-off of the flow's database
-------------------------------

``signoff run signoff/mvv.toml -D work=flow10 -D variant=base`` gave SIGNOFF FAIL with 24
checks passed. All the misses of run08 but two were gone: rtl, ir, structure, crossings and
the port buffers passed, and those checks failed only on their now empty pending rows.

.. list-table::
   :header-rows: 1

   * - Item
     - run08
     - run10, flow database
   * - setup, ``func`` SS
     - +19.4 ps
     - +6.8 ps (``u_decision`` ``read_id_b`` to ``periodic``)
   * - hold, FF, both modes
     - -0.28 ps, 1 endpoint
     - -0.38 ps, 1 endpoint (``u_ingest`` ``hdr_data[46]`` to ``u_context`` header)
   * - slew, SS, both modes
     - 11,803 pins, worst 493 ns
     - 34 pins on one net, worst 0.364 ns against 0.32
   * - IR drop, VDD and VSS
     - 3.30% and passed
     - 1.83% and 1.52%
   * - rtl registers
     - 196 of 11,999 differ
     - all match
   * - power
     - 78.62 mW
     - 78.35 mW
   * - drc
     - passed, 40,527 markers in stock-block rules
     - passed, 40,463 markers in 18 stock-block rules

The 34 slew pins all hang on ``u_resolver/net6589``, which a BUFx3 drives into 62 loads.
At global route its estimate was within the limit, and the routed wire put it over at SS only
(0.319 ns at TT, 0.309 ns at FF).

ECO
---

The ECO stage reads the routed database, extracts it, and repairs slew, port buffers and hold
at a 10 ps margin before the router runs again from new guides (``flow/eco.tcl``). On run10 it
split the resolver net with two buffers and added 196 hold buffers for 292 endpoints. Its
extracted view read a worst hold slack of -12.6 ps before the repair, more pessimistic than
sign-off's -0.38 ps. The router took 77 minutes, as long as the first route, and ended with
no violations.

Sign-off of that database passed hold and slew in both modes at every corner, and missed one
setup endpoint:

::

   fail setup/func/SS: -0.035537 ns (at least 0), vp_ready to u_cdc/count_gate/gate/ENA;
        1 of 24244 endpoints miss, by 0.03554 ns in all

The hold repair had put a HB4xp67 delay cell (110 ps at SS) on ``vp_ready``, ahead of its
fan-out, to mend a hold path into ``u_outq``. The flow's extraction read the count gate's
enable 13 ps short, sign-off's 35.5 ps, and that hold path had 36.7 ps to spare at FF.

The threshold swap that followed (``flow/eco_swap.tcl``) changes no footprint, so it needs no
new placement or route. Its first version swapped the LVT cells on every path within 30 ps of
failing to their SLVT twins, 93 cells, and sign-off then passed slack and electrical. But the
paths it walked include the clock network, so it had swapped clock-tree buffers too, and lvs
found 9 wires of the database missing from the GDS, on M2, one of them 3.6 um from a swapped
tree buffer. That cause was not traced further. The swap was then made to leave every cell on a clock net
alone, and took 81 cells, the delay cell among them. In the flow's extraction the count gate
went from -13.2 to +20.3 ps, and the worst hold slack stayed at 7.6 ps. Sign-off again passed
electrical and found the same 9 wires missing from the GDS, so the swapped cells, not the
tree, are behind it (that sign-off run was stopped once lvs had failed). The swap is therefore
kept apart as ``make eco-swap`` and is not part of the ECO stage.

The database handed over is the ECO's without the swap. With the setup miss in
``signoff/pending``, its whole sign-off gave SIGNOFF OPEN, with 27 checks passed and slack
open. Its figures:

.. list-table::
   :header-rows: 1

   * - Item
     - run10 ECO
   * - setup, ``func``, SS, TT, FF
     - -35.5 ps (1 endpoint, TNS -35.5 ps), +113.6 ps, +191.6 ps
   * - setup, ``shift``, SS
     - +2.196 ns
   * - hold, both modes, SS, TT, FF
     - +24.4 ps, +15.3 ps, +7.6 ps
   * - slew and capacitance, SS
     - met, worst 0.295 ns (0.32) and 16.9 fF (23.0)
   * - IR drop, VDD and VSS
     - 1.83% and 1.52%
   * - power, TT
     - 78.38 mW
   * - drc, lvs, routing
     - passed; 0 router violations, 0 opens, 0 shorts
   * - cells, utilization, SLVT
     - 84,392 placed, 49.8% (sign-off) and 49.4% (``check_vt.py``), 10.9% SLVT

Own checks (flow database)
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GCell usage (global route)
     - pass: overflow 0, 121 GCells (0.10%) above 90% over all layers, 5.03% in the worse
       direction
   * - North pin slots
     - pass: 389 north and 108 south pins, no miss
   * - SLVT share and utilization
     - pass: 9,157 of 84,194 cells (10.9%) SLVT, utilization 49.4%
   * - ``core_clk`` skew and insertion, slow
     - fail: skew 104.2 ps against 75, insertion 507.5 ps against 500
   * - ``core_clk`` skew and insertion, fast
     - fail on skew: 70.9 ps against 60; insertion 282.2 ps passed
   * - ``fab_clk``
     - pass: skew 9.6 ps fast, insertion 96.5 ps fast
   * - Scan shift simulation
     - pass: 8 chains, 11,675 flops, 3,180 cycles shifted
   * - Four-state reset simulation
     - pass: 0 unknown samples

At the slow corner the earliest ``core_clk`` registers are ``u_resolver``'s product
registers (403 ps) and the latest ``u_linebuf``'s forward registers (507 ps), at the
south-east corner beside the line buffers. At the fast corner they are the ``u_ingest`` row
registers and the ``u_resolver`` delay line, 71 ps apart. The tree builder balances the gated
branches by level, not by arrival. On run09's tree database the resolver's gated subtree took
188 ps from its gate to its flops against 110 ps for ``u_minima``'s ``late_sad``, and the same
kind of difference is the likely cause here, though run10's paths were not traced. Sign-off's clocks check, which judges the port
registers and the clock slew, passed.

On the ECO database (``make own-checks``) the figures hardly moved: SLVT 9,157 of 84,392 cells
(10.9%), utilization 49.4%, ``core_clk`` skew 102.9 ps slow and 70.3 ps fast, insertion 506.6
ps slow and 281.4 ps fast, ``fab_clk`` skew 18.0 and 9.0 ps. Pins, scan shift and the
four-state simulation passed again. Excerpts of the reports are in ``run10_signoff_base.txt``,
``run10_signoff_eco.txt``, ``run10_own_checks_base.txt`` and ``run10_own_checks_eco.txt``.
