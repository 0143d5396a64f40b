run06: global route with per-layer adjustments
===============================================

Global route alone, on run05's clock-tree database (``4_cts.odb``), with ``flow/fastroute.tcl``
as the global route stage's first hook and the incremental repair skipped, 4 threads. It
judges the layer adjustments before a detailed route is spent on them.

.. list-table::
   :header-rows: 1

   * - Layer demand
     - run05 (flat 0.25)
     - run06 (0.6, 0.45, 0.3, 0.1)
   * - M2
     - 310,992
     - 181,683
   * - M3
     - 332,080
     - 258,144
   * - M4
     - 218,557
     - 273,398
   * - M5
     - 57,586
     - 134,967
   * - M6
     - 59,356
     - 129,407
   * - M7
     - 3,974
     - 8,354
   * - total usage, overflow
     - 19.29%, 0
     - 20.89%, 0
   * - GCells above 90%, all layers
     - 0.40%
     - 0.10%
   * - GCells above 90%, worse direction
     - 5.53%
     - 5.11%

M2 demand fell by 42% and M5 and M6 took more than twice their earlier share, with no
overflow. The per-layer shares from ``scripts/congestion.py`` count against the adjusted
capacity, which is why M2 alone now reads 51% of its GCells above 90%. The hook is in the
flow from this commit on. Detailed routing, timing after the repair and the router's markers
on this global route have not been measured.
