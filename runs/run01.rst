run01: first synthesis and placement
=====================================

The first flow synthesis of the whole RTL, at ``N_OFFSETS`` = 12, then floorplan, power grid,
scan stitching and placement with 8 threads. Commit 1cc8a88.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized cells
   * - ``mvv_period`` (12 offsets)
     - 17,000
     - 30,988
   * - ``mvv_resolver``
     - 11,000
     - 32,238
   * - ``mvv_minima``
     - 6,000
     - 7,490
   * - ``mvv_context``, ``mvv_outq``
     - 4,500
     - 5,863 + 636
   * - ``mvv_ingest``
     - 1,500
     - 2,747
   * - ``mvv_history``
     - 3,000
     - 1,544
   * - ``mvv_decision``, ``mvv_linebuf``
     - 2,000
     - 659 + 1,365
   * - ``mvv_regs``, ``mvv_cdc``
     - 2,500
     - 547 + 902
   * - total with the six macros
     - 50,000
     - 85,250

Each offset of the network costs about 2,580 cells in this synthesis, against 1,400 in the
estimate, and the resolver is three times its estimate. Its 16 lanes each form four L1
distances, a minimum, a LAMBDA product and a saturating add every cycle, and it holds the
SADs and lane terms for three stages. We set ``N_OFFSETS`` to 8, the value of 8 to 16 whose
total comes nearest 50,000 (about 73,000 expected, 76,003 measured in ``run02``), and kept
the function as specified.

Timing
------

Placed, with ideal clocks, scan flops and clock gates in and 5% OCV::

    detailed place report_tns
    tns max -5860.68
    detailed place report_wns
    wns max -41.26

The worst paths started at ``pass_id``, went through the 16-way AND-OR read of context port
A and ended in the resolver's ``p2_load`` stage (``u_resolver/part_copy[1].row_part_q``). The
read and the resolver's first additions shared one cycle. Port A is now a register loaded
from one cycle after the grant, with the first-pass write of the same id bypassed into it,
because that write can land in the cycle before the second pass takes port A. The line
buffer is read two cycles after the grant instead of one. A bench mutant without the bypass
fails the workload run on its first surface.

Global route
------------

A trial global route on this placement ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5626729        970984           17.26%             0 /  0 /  0

The share of GCells above 90% usage was not measured in this run.
