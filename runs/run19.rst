run19: SRAM clock gates and the lane carry through global route (trial)
=======================================================================

A trial of commit d4d4c9f in a clone of its own at four threads, through the tree step and the
global route. Against run18 it adds the clock gate in each SRAM wrapper, the tree step's
placement of those gates at the macros' clock pins with a buffer each, the arrival balance
without the macros, and the resolver's lane carries kept from the load.

.. list-table::
   :header-rows: 1

   * - Figure
     - run18
     - run19
   * - setup after placement
     - +11.1 ps
     - +17.5 ps
   * - arrival balance buffers, latest register on the estimate
     - 232, 423.2 ps
     - 254, 428.1 ps
   * - hold buffers, tree step + global route
     - 5,129 + 558 = 5,687
     - 4,880 + 520 = 5,400
   * - setup after global route
     - -5.4 ps, TNS -34.4 ps
     - +0.01 ps, TNS 0
   * - hold after global route (fast)
     - +9.7 ps
     - +9.5 ps
   * - GCells above 90%, worse direction, overflow (own script)
     - 4.98%, 0
     - 4.47%, 0
   * - placed standard cells after global route, utilization
     - 76,896, 45.6%
     - 76,521, 45.6%

The tree step's report of the SRAM clocks (FLW-0922) puts the macros 70 to 117 ps ahead of the
mean register arrival at SS and 47 to 74 ps at FF, since the balance no longer delays them
toward the latest register. No hold buffer went on an SRAM input. Their setup is judged in the
global route's timing, which met.

.. code-block:: text

   [INFO FLW-0922] mvv cts: u_ingest/bank[0].sram/macro/clk clock at 271.2 ps slow, -110.6 ps from the register mean
   [INFO FLW-0922] mvv cts: u_linebuf/g_macro[2].u_sram/macro/clk clock at 311.4 ps slow, -70.4 ps from the register mean

run20 adds the scan reorder to the same placement.
