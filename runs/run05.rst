run05: candidate for sign-off
=============================

Commit dd9a150 RTL (output-queue control on the free clock) with the flow of 6bb6f56
(antenna repair skipped, net renaming in the final stage). 6 threads from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 75,103 cells with the six macros, 16,343 um2
   * - floorplan
     - cells 11,243.9 um2, macros 5,921.2 um2, core 244.35 x 152.82 um at 46%
   * - placement
     - WNS 0, TNS 0 (ideal clocks); 11,675 scan flops in 8 chains, 1 lockup latch
   * - clock tree
     - setup WNS +2.4 ps after repair; 9,017 hold buffers, hold met at the 15 ps margin
   * - global route
     - overflow 0, 19.29% of resources; setup WNS +0.8 ps after repair; 1,237 more hold
       buffers; utilization 50%

Global route per layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              849902        310992           36.59%             0 /  0 /  0
    M3             1144202        332080           29.02%             0 /  0 /  0
    M4              881417        218557           24.80%             0 /  0 /  0
    M5              903235         57586            6.38%             0 /  0 /  0
    M6              635548         59356            9.34%             0 /  0 /  0
    M7              678797          3974            0.59%             0 /  0 /  0
    Total          5093101        982545           19.29%             0 /  0 /  0

Requirement 6, from ``scripts/congestion.py`` on ``5_1_grt.odb``::

    gcells 119900 (436 x 275), layers M2..M7
    overflow 0
    gcells above 90% usage: 478 (0.40%)
      in the worse direction: 5.53%
      on M2 alone: 30.71%

The figure that the requirement binds is the GCell's demand over its capacity on all routing
layers together, 0.40%. Taken one direction at a time, 5.53% of the GCells are above 90%,
mostly on M2, where the cells' pins and the rails take most of the capacity of a 0.57 um
GCell. We report both.

Detailed route
--------------

The router's first pass took 45 minutes on 6 threads and 29 GB, and ended with 30,354
markers::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    297      0    146      0     12      0      0      0
    EOL                  0      0   1702      0    276      0    159      0     12      0      1      0      0
    Metal Spacing      192      0    793      0   1564      0    419      0     84      0     13      0      0
    Recheck             24      0   5264      0   3299      0    753      0    115      0     19      0      1
    Short                0      2   3217    105    655     15    398     13     58      3     24      3      0
    eolKeepOut           0      0   8919      0    990      0    753      0     51      0      3      0      0

Two thirds of them are on M2, and the wire lengths show why: M2 to M4 carry 506 mm of the
574 mm, M5 and M6 carry 66 mm and M7 2 mm. The global router's flat 0.25 adjustment on every
layer let it fill M2 next to the pins, where a 0.57 um GCell has 15 tracks and the cells'
pins, the rails and the vias to them take most of them. ``flow/fastroute.tcl`` gives M2, M3
and M4 less of their capacity and M5 to M7 more.

The run was still in the router's second pass (16,327 markers at 70% of it) when the session
ended, so it has no final database. Nothing after detailed routing (fill, GDS, the whole
sign-off run, the views) has run on it.
