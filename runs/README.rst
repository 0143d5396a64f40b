Runs
====

One row for each run of the flow that decided something. Slacks are at the slow corner in
``func`` mode, from the flow's own reports unless the row says sign-off. Hold is at the fast
corner. Overflow is the global route's total. Area is the synthesized standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``run01``
     - 1cc8a88 (12 offsets)
     - placement, trial global route
     - -41.3
     - -5,861
     - not judged (ideal clocks)
     - 0
     - not run
     - 85,250
     - 17,594
   * - ``run02``
     - b71a758 (8 offsets)
     - placement
     - +25.0
     - 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 76,003
     - 16,443

Records
-------

* ``run01.rst``: first synthesis and placement, which set ``N_OFFSETS`` and moved the
  context read port behind a register.
* ``run02.rst``: placement at eight offsets.
