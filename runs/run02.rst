run02: placement at eight offsets
==================================

Synthesis, floorplan and placement of commit b71a758, with ``N_OFFSETS`` = 8 and the
registered context port, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - run01
     - run02
   * - synthesized cells (with macros)
     - 85,250
     - 76,003
   * - ``mvv_period``
     - 30,988
     - 21,497
   * - core (um)
     - 256.1 x 160.1
     - 245.1 x 153.4
   * - start utilization
     - 46.0%
     - 45.9%
   * - placed WNS (ps)
     - -41.3
     - +25.0
   * - placed TNS (ps)
     - -5,861
     - 0
   * - scan flops, chains
     - 13,105, 8
     - 11,675, 8 (1,459 or 1,460 each)

From the floorplan step::

    mvv floorplan: cells 11344.4 um2, macros 5921.2 um2, core 245.106 x 153.360 um at 46%

``scripts/check_floorplan.py`` passed on ``3_place.odb`` (start 45.9%, placed 45.7%). The
placement picture is ``place_run02.png``. The network sits in the west half, the resolver
over the two banks, the context queue and decision in the north-east above the output queue
and the line buffers, as the plan draws them.

Hold is not judged before the clock tree. The worst hold path at placement, from
``u_linebuf/write_data`` into a line-buffer macro, is the SRAM hold requirement that the
clock-tree stage repairs.
