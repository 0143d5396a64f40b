run17: resolver restructure, synthesis study and first placement
================================================================

The resolver was the largest unit of release 1.1: 31,309 cells in its synthesis (32,424 at
run02) against an estimate of 11,000, with 3,374 registers. Each of its 16 lanes formed a full
8 x 12 LAMBDA product every cycle as eight AND rows and seven carry-save rows, and the SAD waited
three cycles for its penalty in ``delay1`` to ``delay3`` (768 registers).

Structures tried
----------------

Each variant was synthesized with the flow's own synthesis (ORFS ``synth``, the settings of
``flow/config.mk``, the rest of the RTL unchanged), and compared cycle by cycle against the
release resolver in a Verilator test of our own: 20,000 surfaces for each of several seeds, with
LAMBDA of 0, 255 and random values changed only between surfaces, predictions at the extremes of
their ranges, absent or present, and SADs near 0 and near 65,535. The new resolvers load two
cycles earlier, and the test shifts their load to match. It found no difference in any variant
below, and it did find one once when the distance of an empty prediction set was made 1.

.. list-table::
   :header-rows: 1

   * - Variant
     - Resolver cells
     - Registers
     - Note
   * - release 1.1
     - 31,309
     - 3,374
     - eight AND rows of LAMBDA x D per lane, SAD delay line of three rows
   * - nearest distance first, radix 4 with 3D
     - 26,711
     - 2,166
     - each lane selects the nearest present distance and then multiplies it, since
       LAMBDA >= 0; four rows of 0, D, 2D or 3D
   * - and no SAD delay line
     - 24,471
     - 1,405
     - predictions loaded at cycle 11, the left one from the context queue ahead of the first
       pass; the penalty meets the minima unit's late readback copy
   * - and the final add in the product stage
     - 25,243
     -
     - fewer registers, but a longer path that synthesis buys back with larger logic; dropped
   * - Booth radix 4 in place of 3D
     - 23,079
     - 1,405
     - five rows of 0, D or 2D, inverted for negative digits, sign corrections from LAMBDA alone
   * - and pairwise group minima
     - 23,806
     -
     - dropped
   * - and a one-level compare of the four distances
     - 23,784
     -
     - dropped

We did not build the structure with LAMBDA x |x| kept per lane and prediction and LAMBDA x |y|
per row. It needs 64 stored products of 20 bits for each surface (1,280 registers, about as
many cells again in inverters), 64 adders of 20 bits to form them and four multipliers, which
outweighs the per-lane multiplier that it removes.

First placement
---------------

Commit 4d0180e (Booth resolver, 66,463 synthesized cells in all) placed at 43.4% with setup at
-147.8 ps and a TNS of -23,018 ps. Every one of the 188 failing endpoints was in the resolver,
from ``lane_base_q`` to ``distance_q``: the lane offset add, the distance add and two levels of
compare in one cycle.

.. code-block:: text

   u_resolver/lane_base_next_q$_DFF_P_/QN -> u_resolver/distance_q$_SDFF_PP0_/D    11   -140.2
   u_resolver/lane_base_q$_DFF_P_/QN -> u_resolver/distance_q$_SDFF_PP0_/D   177   -147.8

The second compare moved to the product stage, which had time to spare: the distance stage
keeps the nearer of each pair of predictions (26 registers per lane in place of 12). That gave
22,828 cells and 1,613 registers, and run18 places it. run17 was stopped in its tree step.
