run12: the closing candidate's first tree, stopped; and the correlation with sign-off
====================================================================================

A clean build of commit 85abfcd: the vector count from a registered transfer flag, ``ring_id``
removed, the outline fixed, port nets held during hold repair, margins of 10 ps for setup and
hold and a 20% slew margin. The tree step was then rebuilt at b5a46f4, which reads the port
budgets after the wire parasitics. It was stopped at global route.

Correlation with sign-off
-------------------------

``scripts/slack_dump.tcl`` writes every endpoint's slack as the flow sees it, setup at the
slow corner and hold at the fast one, and ``scripts/correlate.py`` compares it with sign-off's
on the same endpoints. Both ran on run10's flow database (649ddc7) against its sign-off run.
The figures are flow minus sign-off in ps, so a positive one is an optimistic flow.

.. list-table::
   :header-rows: 1

   * - Flow view
     - Check
     - Endpoints
     - Mean
     - 95th percentile
     - Largest
     - Smallest
   * - routed, own extraction, constraints read first
     - setup, SS
     - 24,000
     - +0.4
     - 0.0
     - +22.2
     - 0.0
   * - same
     - hold, FF
     - 24,000
     - -0.3
     - 0.0
     - 0.0
     - -16.7
   * - routed, own extraction, constraints read after the parasitics
     - setup, SS
     - 24,000
     - 0.0
     - 0.0
     - 0.0
     - -0.5
   * - same
     - hold, FF
     - 24,000
     - 0.0
     - 0.0
     - 0.0
     - -1.6
   * - global route, estimated, constraints read after the parasitics
     - setup, SS
     - 24,000
     - -11.1
     - +3.1
     - +38.8
     - -65.1
   * - same
     - hold, FF
     - 24,000
     - +2.3
     - +19.0
     - +44.0
     - -27.7

Internal paths agreed to 0.0 ps from the start. The port paths did not: 529 setup
endpoints read 22.2 ps optimistic and 470 hold endpoints 16.7 ps pessimistic, by the same
amount each. The port budgets count from the mean clock arrival at the registers, and the
flow took that mean when it read the constraints, before any wire parasitics, so the mean
came 22 ps early at SS and 17 ps at FF. This is also why the ECO put a hold cell on
``vp_ready`` in run10: its view of the count gate's enable was 22 ps too good. The tree step,
the global route stage, the ECO and our own reports now read the constraints after the
parasitics.

At global route the estimate reads hold up to 44 ps optimistic, all on ``u_context``'s header
registers, which ``u_ingest``'s header register feeds across the die. Sign-off passed them
with 4 to 46 ps. Of the 27 endpoints that sign-off read under 5 ps, none lay between 10 and
15 ps at global route, so a 10 ps hold margin there would have taken the same buffers as
run10's 15. Setup at global route reads 11 ps pessimistic on average.

These figures set the margins: setup 0 ps (the routed view equals sign-off's, and run10 met
setup at sign-off from a 0 ps margin), hold 10 ps in the flow, and 2 ps in the ECO, whose
view is the routed one (``flow/margins.mk``, ``flow/eco.tcl``).

The tree step
-------------

After the tree 2,915 endpoints missed hold, worst -128.6 ps at ``u_resolver/cost_q[113]``.
The tree step had moved the resolver's product gate 37 ps earlier, to bring the one scan-out
register behind it near the mean, and the cost registers that the products feed then took
their data 37 ps earlier too. With the 10 ps setup margin, hold repair could not put delay
on those paths: it stopped at 588 buffers with -54.9 ps left (RSZ-0064). The run was stopped.
The setup margin went back to 0 ps, and a port register behind a larger clock gate now gets a
gate of its own instead of moving the gate (``flow/cts_ports.tcl``).

ECO route of the touched nets only
----------------------------------

``flow/eco.tcl`` was tried on run10's flow database with only the touched nets' wires removed:
204 hold buffers and 2 slew buffers, 411 nets touched, 205 wires removed, new and resized
cells legalized around locked ones. After ``global_route -end_incremental`` the router read
836,555 guides, one set for every net, and its first iteration stood at 886,669 violations at
30% with 36 GB in use, since it routed every net again on top of the wires that were kept.
The run was stopped. The ECO stage therefore removes every signal wire when it has touched
any net, as in run10, and keeps the routing when it has touched none.

Threshold swap and the GDS
--------------------------

The 9 M2 wires that run10's swapped database lost from its GDS were traced on run10's flow
database with the same 79 swaps. The swap is not the cause. ``flow/eco_swap.tcl`` ran
``extract_parasitics`` and then wrote the database of the same session, and extraction
re-encodes every wire: each run of points between vias becomes one chained path, and the
router's patches are dropped (154,946 RECT statements in the DEF before, 508 after). OpenDB
draws each segment of a chained path with its own 9 nm end extension, KLayout draws the
chain as one path with one extension, so where a last segment is shorter than 9 nm and ends
with extension 0 the sliver beyond the path's end is missing from the GDS. At the first
reported spot, M2 at (170.436, 16.695) on ``net7213``, the database held 170.352 to 170.439
um and the GDS path ended at 170.433 um, and KLayout's stream log warned "Joining path (or
parts of it) because of short-edged begin or end segments" nine times. Loading the database,
extracting and writing it reproduces the chained DEF with no swap at all.

The swap now chooses its cells after extraction and applies them to a second copy of the
routed database read from disk, which it writes. With that, sign-off's ``lvs`` (7 of 7) and
``routing`` (6 of 6) passed on the swapped database, and the written DEF differs from the
unswapped one only in the 79 component lines. The ECO stage writes its database after a new
route in the usual case, but when it has touched no net it writes the database of its
extracting session, which would carry the same fault. That path was not taken in run13 and
is listed as open.
