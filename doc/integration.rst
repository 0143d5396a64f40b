MVV integration notes
=====================

MVV is handed to chip integration as one hard block. This page lists what the chip needs to
know beyond the interface specification (MVV interface).

Views
-----

``make views`` writes them into ``build/views`` from the final database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mvv.gds``
     - layout, with the ASAP7 cells as references and the SRAM macros as the kit's abstracts
   * - ``mvv.lef``
     - abstract, pins on M5, supply pins on the M9 straps
   * - ``mvv_slow.lib``, ``mvv_fast.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 25 C, each written in a session with
       only its own corner loaded
   * - ``mvv.v``
     - final netlist, with scan and the clock tree
   * - ``mvv.spef``
     - parasitics extracted with the platform's RCX rules
   * - ``mvv.sdc``
     - functional-mode constraints (``constraints/mvv_func.sdc``) as written from the final database
   * - ``mvv_pins_north.csv``
     - the north pin list, one slot per line

The timing models are written without the port drivers of our SDC, because
``write_timing_model`` would count a driver into every arc. The SRAM views are typical only,
so every figure that rests on them is an estimate.

Placement in the chip
---------------------

The block abuts the motion estimator along its north edge, where the 389 surface and vector
pins sit at a 0.624 um pitch on M5 in the slots of the pin list. The ME's pins must follow the
same order. The south edge carries the AHB-Lite, clock, reset and scan pins in its western
part, at 0.720 um. The east and west edges have no pins.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` enter at the south edge and are asynchronous to each other. The
block's own trees start at the pins, so the chip balances to the block's insertion delay, which
the timing models carry. Port budgets count from the mean clock arrival at the port registers:
356 ps of input delay and 400 ps of output delay for the ME ports at 889 ps, and 1.0 ns each way
for AHB-Lite at 2.0 ns.

``core_rst_n`` and ``ahb_hresetn`` may be asserted and released at any time. Both are
synchronized inside on both edges, so the chip needs no reset synchronizer for them.

Test
----

Scan shift runs at 200 MHz with ``test_mode`` and ``scan_en`` high. Chain 0 starts in the
``fab_clk`` domain and passes into ``core_clk`` through one lockup latch. The other seven
chains are ``core_clk`` only. In functional mode both test pins must be tied low.

Power
-----

The supply pins are the M9 straps, 1.6 um wide, a VDD and a VSS strap every 21.6 um. The chip's grid
must land on them. The requirement sets a static drop limit of 3% per rail for this block,
with 3 mW for each 64x256 macro and 1 mW for each 256x64 macro. The chip's own grid drop adds
to the block's, so the chip owner shares the chip-level budget between the levels.
