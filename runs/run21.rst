run21: the ECO stage with no net touched
========================================

The ECO stage had a branch for a database that needs no repair, which wrote the database of
its own session. That session has run ``extract_parasitics``, which rewrites every kept wire
as chained paths without the router's patches, and the GDS streamed from it loses short wire
ends (runs/run12.rst, threshold swap and the GDS). Since run10 no ECO had taken the branch.

``flow/eco.tcl`` now writes ``6_1_fill.odb`` in that branch from a new database read from
``6_0_eco.odb`` on disk, and a cell whose master changed marks its nets as touched, so a resize
in place is routed again too.

Test
----

The database was release 1.1's ECO database from a clean rebuild of 1ccea69, which signed off
with SIGNOFF PASS and repeated run16. Run again, the ECO stage does not leave it alone: its hold
worst is +0.80 ps at FF, under the ECO's 2 ps margin, and the stage inserted 2 hold buffers and
touched 4 nets (stopped before the reroute). The branch was therefore shown with a copy of
the script whose hold margin was 0, in a work folder of its own:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0933] mvv eco: 0 cells added or resized
   [INFO FLW-0932] mvv eco: 0 nets touched
   [INFO FLW-0935] mvv eco: no net touched, 6_1_fill.odb written from 6_0_eco.odb as read from disk

.. list-table::
   :header-rows: 1

   * - Check
     - new branch
     - old branch, same database and margin
   * - ``6_1_fill.odb`` against the input
     - byte-identical
     - DEF RECT statements 149,871 -> 508
   * - ``signoff run --only lvs,drc``
     - lvs 7 of 7, drc 3 of 3 passed
     - lvs failed: 3 wires missing on M2
   * - GDS read back against the release's, by layer (KLayout)
     - same shape counts, empty XOR
     - 86,673 M2 polygons differ (34.8 um2)

Not run on this database: sign-off's routing, timing and power checks (the database is
byte-identical to the one that passed them in the rebuild), and the touched branch after the
change, whose only difference is that the fill and the write moved inside it.

Why the ECO reroutes every net
------------------------------

Once a net is touched, the stage removes the wires of every signal net and routes them all
again (68 minutes for one hold buffer in run16). The likely reason why routing only the touched
nets failed in run12 is the same extraction: the router would start from kept wires that the
extraction has rewritten. Extracting in a session of its own and only reading the SPEF in the
routing session would leave the kept wires as routed. That is not built or tested yet.
