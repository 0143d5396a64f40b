run08: first whole run to GDS and sign-off
===========================================

A clean build of commit 3624ad8 (RTL and flow) at eight threads, through synthesis, scan,
the clock trees, global and detailed routing, fill and GDS, followed by the whole
``signoff run signoff/mvv.toml`` in both modes at every corner and by ``make own-checks``.
Synthesis to placement took about 20 minutes and detailed routing 80 (peak memory 32.9 GB).
The run's databases were on a machine that has since been replaced, so the figures below are
the ones noted from its reports at the time.

Flow
----

The tree step added 4,790 hold buffers and the repair after global route 971 more. Global
route ended with no overflow at 20.88% usage, and the repair there took 24 setup violators to
a WNS of +0.85 ps. The router's first iteration left 6,265 markers, and it finished with
none. The flow's final report, with extracted parasitics, read a worst setup slack of
+19.4 ps, a worst hold slack of -5.5 ps (``u_minima`` level-two register) and 11,803 max-slew
violations, all on scan-enable pins.

Sign-off
--------

The verdict was SIGNOFF FAIL with 22 checks passed. Setup passed in both modes at every
corner (worst 19.4 ps), as did clocks (16 of 16), drc, lvs, routing, power (78.62 mW),
equiv, gatesim, corners, parasitics, sdc, constrained, exceptions, grid, macros, placement,
size, design, bench, coverage, mutants and goals. Antenna had nothing to judge on ASAP7. drc
read 80 of its 400 windows, and it left 40,527 markers of 17 rules on the macros' stock
views unjudged.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical, slew
     - 11,803 pins over the limit in ``func`` and ``shift`` at every corner, worst 493 ns
       at SS
     - The flow's constraints held ``scan_en`` at 0, so repair_design never buffered its net
   * - electrical, port_buffers
     - ``scan_out[1]``, ``[3]`` and ``[7]``
     - The stitcher tied each to its chain's last flop, which also feeds logic, because no
       port buffer stood behind the tie
   * - slack, hold at FF
     - -0.000282 ns in ``func`` and ``shift``
     - ``u_ingest`` ``edge_data[168]`` to ``row_data[168]`` (SI), a shift path after
       detailed routing
   * - ir, VDD
     - 3.2973% (23.1 mV) at (99.9, 51.03) um, against 3%
     - The row above the surface banks lay inside the SRAM grid's 2 um halo, where the core
       grid has no M2 to M5 vias. VSS passed.
   * - rtl, registers
     - 196 of 11,999 registers differ
     - Yosys mapped ``u_minima``'s unpacked arrays (``above``, ``late_sad``, ``level1``,
       ``level2``) as memories and merged their words, so the netlist names (such as
       ``above[1][0..127]``) do not match the RTL's. ``open_flags`` and ``group_done``,
       whose next state reads them, failed with them.
   * - structure
     - ``ahb_htrans[0]`` unread
     - Intended; listed under ``[[allow]]`` since
   * - crossings
     - ``u_cdc.cfg_valid`` not found
     - A wrong name in the configuration, corrected since

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GCell usage (global route)
     - pass: overflow 0, 0.12% of GCells above 90% over all layers, 5.50% in the worse
       direction, M2 51.18% of its adjusted capacity
   * - North pin slots
     - pass: 389 north and 108 south pins, no miss
   * - SLVT share and utilization
     - pass: 8,352 of 86,309 cells (9.7%) SLVT, final utilization 49.7%
   * - Clock skew and insertion, ``core_clk``
     - fail on skew: 114.5 ps slow and 72.7 ps fast, against 75 and 60 ps. Insertion
       486 ps and 259.4 ps passed.
   * - Clock skew and insertion, ``fab_clk``
     - pass: skew 17.9 ps slow, 6.5 ps fast
   * - Scan shift simulation
     - pass: 8 chains of 1,458 to 1,460 flops, 11,675 flops
   * - Four-state reset simulation
     - pass

Fixes taken into run09
----------------------

* The flow reads its own constraints (``constraints/mvv_flow.sdc``), which leave
  ``scan_en`` and ``test_mode`` free. The scan enable net then gets a buffer tree from
  repair_design, and shift paths get hold repair. Sign-off's modes still hold both by case
  analysis.
* The stitcher puts a port buffer in front of any ``scan_out`` port that had none.
* The SRAM grid's halo is 1 um, inside the rows' 2 um halo.
* The flow's hold margin rose from 15 to 20 ps.
* ``u_minima``'s register arrays are packed, so that synthesis keeps one flop for each RTL
  bit under the RTL's name.

The ``core_clk`` skew miss had not been traced to a cause when the machine was lost.
