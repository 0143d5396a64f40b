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

   * - ``run03``
     - b71a758 RTL, 1e635fb hooks
     - clock tree, global route (stopped in antenna repair)
     - -21.1 after global route
     - -1,220 (flow estimate)
     - -114 after the tree, met after global route
     - 0
     - not run
     - 76,003
     - 16,443
   * - ``run04``
     - d52adf4
     - global route (stopped in antenna repair)
     - 0.0 after global route
     - 0
     - met at the 15 ps margin
     - 0
     - not run
     - 76,003
     - 16,443
   * - ``run05``
     - dd9a150 RTL, 6bb6f56 flow
     - detailed route, iteration 1 at the session's end
     - +0.8 after global route
     - 0
     - met at the 15 ps margin
     - 0
     - 30,354 router markers after iteration 0
     - 75,103
     - 16,343

   * - ``run06``
     - run05's tree, flow of this commit
     - global route only, no repair
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 75,103
     - 16,343

   * - ``run08``
     - 3624ad8
     - GDS and the whole sign-off (SIGNOFF FAIL, 22 checks passed)
     - +19.4 (sign-off)
     - 0 (sign-off)
     - -0.28 (sign-off, FF)
     - 0
     - 0 router violations; drc passed
     - 86,309 final
     - 12,648 (sign-off cell area)
   * - ``run09``
     - bd38f8c
     - stopped in the repair after global route
     - -496 (reset bypass paths, flow only)
     - not judged
     - 13,503 hold buffers at a 20 ps margin
     - 0
     - not run
     - 71,220 synthesized
     - not judged

   * - ``run10``
     - 649ddc7
     - GDS, ECO and the whole sign-off
     - -35.5 (sign-off, ECO)
     - -35.5 (sign-off, ECO)
     - +7.6 (sign-off, ECO, FF)
     - 0
     - 0 router violations; drc passed
     - 84,392 final
     - 12,524 (sign-off cell area, flow database)

   * - ``run11``
     - 2b3b031
     - global route; detailed route killed for memory
     - -1.8 after the tree (placement estimate)
     - not judged
     - 6,116 hold buffers after the tree at 15 ps, 501 after global route
     - 0
     - not run
     - 71,220 synthesized
     - not judged
   * - ``run12``
     - 85abfcd, tree at b5a46f4
     - stopped at global route
     - not judged
     - not judged
     - -54.9 after the tree, 588 hold buffers (10 ps setup margin)
     - not run
     - not run
     - 70,547 at placement
     - not judged
   * - ``run13``
     - 2b38a39, tree at 32ce347
     - GDS and ECO; sign-off cut off by the machine's shutdown
     - +9.5 (ECO database)
     - 0
     - -3.87 before the ECO (sign-off, FF), 6,473 hold buffers in all
     - 0
     - 0 router violations; drc not finished
     - 74,146 synthesized
     - 16,256
   * - ``run14``
     - ddf29d5
     - GDS, ECO, views, the whole sign-off (SIGNOFF OPEN with ``--record``, 27 checks passed)
     - +9.5 (sign-off, ECO)
     - 0 (sign-off, ECO)
     - +1.7 (sign-off, ECO, FF), 6,473 hold buffers in all
     - 0
     - 0 router violations; drc passed
     - 74,146 synthesized
     - 16,256
   * - ``run15``
     - run14's global route, ``scripts/balance_grt_trial.tcl``
     - global route only (trial of a clock balance)
     - -23.2 (global route estimate, no setup repair)
     - -194.7
     - +9.7 after 876 hold buffers
     - not judged
     - not run
     - 74,146 synthesized
     - not judged
   * - ``run16``
     - 5b82bf8 (sign-off with c830f11's pending list)
     - GDS, ECO, views, the whole sign-off (SIGNOFF PASS, 29 checks passed; ``--release`` PASS)
     - +11.9 (sign-off, ECO)
     - 0 (sign-off, ECO)
     - +0.8 (sign-off, ECO, FF), 6,468 hold buffers in all
     - 0
     - 0 router violations; drc passed
     - 74,146 synthesized
     - 16,256

   * - ``run17``
     - 4d0180e
     - placement (stopped in the tree step)
     - -147.8
     - -23,018
     - not judged (ideal clocks)
     - not run
     - not run
     - 66,463 synthesized
     - 15,120
   * - ``run18``
     - d1ce6d0
     - tree step, global route (trial)
     - -5.4
     - -34.4
     - +9.7, 5,687 hold buffers
     - 0
     - not run
     - 66,212 synthesized
     - 15,108
   * - ``run19``
     - d4d4c9f
     - tree step, global route (trial)
     - +0.01
     - 0
     - +9.5, 5,400 hold buffers
     - 0
     - not run
     - 66,237 synthesized
     - 15,114
   * - ``run20``
     - 3144882 (run19's placement)
     - tree step, global route (trial)
     - +0.06
     - 0
     - +10.0, 5,125 hold buffers
     - 0
     - not run
     - 66,237 synthesized
     - 15,114

   * - ``run22``
     - 9e81ef4 with a trial port hook (run19's placement)
     - tree step, stopped
     - -1,552 (after the step's repair)
     - not judged
     - not judged
     - not run
     - not run
     - 66,237 synthesized
     - 15,114

   * - ``run23``
     - 74cd693 (release 1.2)
     - release run: GDS, ECO, sign-off
     - +9.3 sign-off
     - 0
     - +2.9 sign-off, 5,958 hold buffers
     - 0
     - passed (sign-off)
     - 68,679 synthesized
     - 15,378

   * - ``run24``
     - 595d465 (release 1.3 candidate)
     - release run: GDS, ECO, sign-off
     - -1.8 sign-off
     - -3.2
     - -1.2 sign-off, 5,583 hold buffers
     - 0
     - passed (sign-off)
     - 68,679 synthesized
     - 15,378

   * - ``run25``
     - 3e49fd0 (release 1.3 candidate, repairs at the resets and crossings)
     - release run to the routed database; ECO stopped in its route
     - +7.5 (flow); setup met at every corner in sign-off of the flow's database
     - 0
     - -4.1 sign-off, 6,811 hold buffers before the ECO
     - 0
     - passed (sign-off); 1 open net, clock slew at TT over on 13 pins
     - 69,882 synthesized
     - 15,524

   * - ``run26``
     - 77ed353 (release 1.3 candidate, leaf move by distance, ECO routing only touched nets)
     - release run to the routed database; ECO route of the touched nets not converging, not ended
     - +12.1 sign-off of the flow's database; setup met at every corner
     - 0
     - -9.0 sign-off (2 endpoints), 6,472 hold buffers before the ECO
     - 0
     - passed (sign-off): no open, clock slew at TT 44.8 ps
     - 69,882 synthesized
     - 15,524

   * - ``run27``
     - cfb159f (release 1.3 candidate, short fabric reset repair, scaled estimate at global route)
     - release run to the ECO's routed database; ``make views`` stopped for sign-off
     - -22.8 flow report of the flow's database; +5.85 flow report of the ECO's database
     - -354.5
     - +1.72 sign-off of the ECO's database (+5.85 setup); 6,956 hold buffers before the ECO, 14 in it
     - 0
     - passed (sign-off); 3 open nets at SB0's west pins
     - 67,657 synthesized
     - 15,280

   * - ``run28``
     - 3a7b4bd (release 1.3, reconnect stage, run27's databases to the ECO by content stamp)
     - release run: reconnect stage, views, whole sign-off, own checks, ``--record``, ``--release``
     - +5.86 flow report of the reconnected database; +5.86 sign-off
     - 0
     - +1.72 sign-off; 6,970 hold buffers in all (run27)
     - 0
     - passed (sign-off): 0 open nets, 0 violations
     - 67,657 synthesized
     - 15,280
   * - ``run29``
     - 5466807, 8e2b790 (release 1.4, functional ECO on run28's database)
     - functional ECO (``make fix``), views, whole sign-off of ``signoff/mvv_fix.toml`` with ``--record`` and ``--release``, own checks
     - +5.86 sign-off
     - 0
     - +1.72 sign-off; 4 hold buffers added to release 1.3's 6,970
     - 0 (global route of the final database)
     - passed (sign-off): 0 open nets, 0 violations
     - 67,569 synthesized (patched copy)
     - 15,303
   * - ``run30``
     - 73d2f7e to b3d943d, 64ad39c (release 1.5, laid out again from RTL)
     - every stage from an empty build folder, the new drop stage, views, whole sign-off with ``--record`` and ``--release``, own checks
     - +2.97 sign-off
     - 0
     - +3.58 sign-off; 6,332 hold buffers
     - 0
     - passed (sign-off): 0 open nets, 0 violations
     - 67,957
     - 15,332

Records
-------

* ``run01.rst``: first synthesis and placement, which set ``N_OFFSETS`` and moved the
  context read port behind a register.
* ``run02.rst``: placement at eight offsets.
* ``run03.rst``: first clock tree and global route, which found the skew of the gated
  branches and the late clock-gate enables.
* ``run04.rst``: the level-balanced tree.
* ``run05.rst``: the candidate for sign-off, through global route and into detailed route.
* ``run06.rst``: per-layer global route adjustments, judged at global route.
* ``run08.rst``: the first whole run to GDS and sign-off, with its misses by class.
* ``run09.rst``: the flow's own constraints with the test controls free, stopped at global
  route.
* ``run10.rst``: the candidate for sign-off, its ECO and the whole sign-off.
* ``run11.rst``: the frozen design again, the clock tree balanced by arrival, congestion in
  each direction and the port report.
* ``run12.rst``: the first tree of the closing candidate, the correlation of the flow's
  slack with sign-off's, and the trial of an ECO that routes only the touched nets.
* ``run13.rst``: the closing candidate with the registered vector count, the fixed outline and
  the tree balanced by arrival, through the ECO.
* ``run14.rst``: the release run, one ``make signoff`` from a fresh clone, with ``signoff run
  --record`` and ``--release``.
* ``run15.rst``: the tree's arrival balance repeated on the global route's parasitics, judged
  at global route.
* ``run16.rst``: the leaf buffer of the ``out_bank`` registers moved beside them, judged at
  global route, and the release run, one ``make signoff`` from a fresh clone, with ``signoff
  run --record`` and ``--release``.
* ``run17.rst``: the resolver's structures compared in synthesis, and the first placement of
  the restructured resolver.
* ``run18.rst``: the restructured resolver through global route.
* ``run19.rst``: the SRAM clock gates and the lane carries through global route.
* ``run20.rst``: the scan chains reordered after the tree, judged at global route.
* ``measure_run16.txt``: release 1.1's final database measured by ``scripts/measure_release.py``
  (a clean rebuild of 1ccea69 that repeated run16): cells and area by unit and kind, hold
  buffers by the pins they feed with the skew that made them, ``core_clk`` arrivals by unit,
  and sign-off's power at TT by unit and group.
* ``run21.rst``: the ECO stage's branch for an untouched database, shown on release 1.1's
  rebuilt ECO database.
* ``run22.rst``: input-port registers aimed ahead of the mean, a failed trial of the tree
  step's port hook.
* ``run23.rst``: the gate-level fault of the Booth coding (a bit read beyond its vector) and
  its fix, and the release 1.2 run, one ``make signoff`` from a fresh clone, with ``signoff
  run --record`` and ``--release``.
* ``run24.rst``: the outline sized from release 1.2's netlist, the release run that missed
  setup by 1.8 ps and hold by 1.2 ps in sign-off, and the ECO's setup repair that follows.
* ``measure_run23.txt``: release 1.2's final database measured by
  ``scripts/measure_release.py``, as ``measure_run16.txt`` for release 1.1.
* ``run23_signoff.txt``, ``run23_own_checks.txt``, ``run23_record.txt``,
  ``run23_release.txt``: excerpts of the release run's outputs.
* ``run25.rst``: the repairs at the resets and crossings and the SRAM check derate, the release
  run of release 1.3 to the routed database, its ECO stopped in the route, and the sign-off of
  the flow's database with its four misses; ``run25_signoff.txt`` and
  ``run25_own_checks.txt`` hold excerpts.
* ``measure_run25.txt``: run25's routed flow database (before the ECO) measured by
  ``scripts/measure_release.py`` with the power of its sign-off.
* ``run26.rst``: the causes of run25's clock slew miss (a leaf net routed on M3, by distance)
  and of its ECO's whole-die route, the leaf move by distance and the ECO's own extraction,
  the release run of release 1.3 and the sign-off of its flow database;
  ``run26_signoff_base.txt`` and ``run26_own_checks.txt`` hold excerpts.
* ``run27.rst``: the causes of run26's hold loss between global route and the routed
  database, the fabric reset pulse repair, the release run of release 1.3 with the global
  route estimate scaled to the routed wires, its setup miss, and the sign-off of its ECO
  database (``run27_signoff_eco.txt``).
* ``run28.rst``: the cause of run27's 3 open nets (another net's wire on the pin's own track at
  the mirrored surface bank SB0), the reconnect stage that routes such nets in a session that
  holds every other wire, and the release run of release 1.3 with ``--record`` and
  ``--release`` (``run28_signoff.txt``, ``run28_record.txt``, ``run28_release.txt``); ``measure_run28.txt`` holds
  its final database measured by ``scripts/measure_release.py``.
* ``run29.rst``: the AHB reset hold repaired by a functional ECO on release 1.3's database (the
  patch, the bench case that fails without it, the database edit, the scratch routing with
  special wiring and its check), and the sign-off of release 1.4 with ``--record`` and
  ``--release`` (``run29_record.txt``, ``run29_release.txt``, ``run29_own_checks.txt``).
* ``run30.rst``: the reset hold repaired for a second reset that falls while an access is held,
  the layout again from RTL, the static drop on one rail between the surface banks and the drop
  stage that moves five buffers off it, and the sign-off of release 1.5 (``run30_record.txt``,
  ``run30_release.txt``, ``run30_own_checks.txt``).
