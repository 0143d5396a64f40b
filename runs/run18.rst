run18: restructured resolver through global route (trial)
==========================================================

A trial of commit d1ce6d0's resolver (nearer distance of each pair registered, last compare in
the product stage) in a clone of its own, at four threads, through the tree step and the
global route. It ran beside the release rebuild of 1.1, whose tree step and global route give
the figures to compare with.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 rebuild
     - run18
   * - synthesized cells (flow synthesis, before the scan swap)
     - 74,146 (resolver 31,309)
     - 66,212 (resolver 22,828)
   * - placed standard cells, utilization
     - 76,662, 46.0%
     - 69,159, 42.7%
   * - setup after placement
     - -13.8 ps TNS
     - +11.1 ps
   * - latest ``core_clk`` register on the tree step's estimate
     - 474.1 ps
     - 423.2 ps
   * - arrival balance buffers
     - 287
     - 232
   * - hold buffers, tree step + global route
     - 5,638 + 829 = 6,467
     - 5,129 + 558 = 5,687
   * - setup after global route
     - +1.6 ps
     - -5.4 ps, TNS -34.4 ps
   * - GCells above 90%, worse direction (own script)
     -
     - 4.98% horizontal, 0.25% vertical, overflow 0

The worst path at global route runs from ``u_resolver/lane_base_q`` to ``nearer_high_q``: the
lane's low-bit add, the pick of the upper half, the distance add and one compare, about 800 ps
of logic, launched by the load gate's branch at 439 ps and captured by the sum gate's leaf at
370 ps. Commit d4d4c9f keeps each lane's low-bit carry from the load (64 registers), so the
upper half comes straight from a register. The second worst stage, the product stage, read
-35.2 ps before the global route's repair and met after it.

Half of the hold buffers go on scan inputs, as before; the reorder of the chains after the tree
and the port registers' arrivals are the next steps. The SRAM clock gates are not in this run.
