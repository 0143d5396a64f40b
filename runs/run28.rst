run28: the open nets at surface bank SB0's pins, and the release run of release 1.3
==================================================================================

run27's ECO database met setup and hold at every corner and mode in sign-off but failed
``routing``, ``lvs`` and ``parasitics`` on 3 signal nets that the router had left open with
0 violations reported (runs/run27.rst). This run finds the cause, adds a flow stage that
repairs such nets on the routed database, and signs off release 1.3 on run27's databases with
that stage.

Cause
-----

The three nets (``u_ingest/net7781``, ``net7923``, ``net8006``) are write-data nets of the
surface banks: each drives ``wd_in[171]``, ``wd_in[220]`` or ``wd_in[253]`` of both
``u_ingest/bank[0].sram/macro`` (SB0, placed mirrored, MY, so that its pin edge faces east at
x = 114.538 um) and ``u_ingest/bank[1].sram/macro`` (SB1, R0, pin edge at x = 126.522 um),
from a placement buffer in the 12 um channel between them. Their wires reached SB1's pin and
the driver and stopped short of SB0's. The global-route guides covered SB0's pin (an M4 guide
from x = 114.0 um), so the guides were not the cause. On each pin's own M4 track, another
net's wire began 86 nm from the macro edge (``u_ingest/net7813`` from x = 114.624 um on
``wd_in[171]``'s track); the fakeram pins take no via from above (the router's pin access
found only planar access points on the macros), so that wire left the pin no way in. The
router did not report the net as open.

The same test (``flow/macro_pins.tcl``: a macro pin counts as reached when a wire segment or via
of its net on the pin's layer touches the pin's box) lists exactly sign-off's 3 nets on run27's
ECO database, ``u_ingest/net6642`` at SB0 ``wd_in[220]`` on run25's flow database (the net
that run25's sign-off found open), ``u_ingest/net7543`` at SB0 ``wd_in[102]`` on run27's flow
database (not signed off), and none on run26's flow database, whose sign-off found no open net.
Every case is at SB0, the mirrored surface bank.

Repair
------

Routing only those nets on the database as it stood (their wires removed, ``global_route
-start_incremental`` and ``-end_incremental``, ``detailed_route``) made the router work over
the whole die: its first iteration took 20 minutes and ended at 880 violations (314 M1 and
561 M2 spacing, 5 shorts), the second at 876, and the run was stopped; the README's note on
ECO routes of touched nets (run12, run26) had seen the same.

The reconnect stage (``make reconnect``, after ``eco``) therefore works in a scratch session
(``flow/reconnect_route.py``): it reads the ECO's routed database (kept as
``6_1_routed.odb``), takes the nets that miss a macro pin and every net with wire on the pin's
layer within 1.5 um along the track and 150 nm across it (24 nets here), turns every other
signal net special, with its wires and vias as routing obstructions of the same shapes
(3,042,804), and routes the 24 nets with the pin access stored in the database. A first try
with only the 3 nets ended with 2 shorts against the neighbour's wire on the pin's track and
then crashed while the router wrote its pin access back (``odb::dbITerm::setAccessPoint``);
with the neighbours and ``-no_pin_access`` it reached 0 violations in its third iteration
(4 min 38 s at 14 threads, 15.4 GB peak). ``flow/reconnect.tcl`` then reads the routing of
the 24 nets into the routed database in place of their wires, checks that no macro pin is
missed (the stage fails otherwise, as it fails on any violation that the router leaves), and
writes ``6_1_fill.odb``; the final report and GDS follow. On run27's database:

.. code-block:: text

   reconnect: 3 nets miss a macro pin: u_ingest/net7781 u_ingest/net7923 u_ingest/net8006
   reconnect: 24 nets routed again with their neighbours: ...
   reconnect: 76199 nets held as 3042804 obstructions
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0946] mvv reconnect: 24 nets take their new routing: ...

The flow's final report on the reconnected database read setup +5.86 ps at SS (+5.85 ps
before).

The run
-------

The global route stage went back to run27's scaled layer values (``flow/fastroute.tcl`` as at
a6cdcf8), so every flow input up to the ECO equals run27's and the content stamps of
run27's build hold. run28 is ``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=15`` from a fresh
clone of 3a7b4bd with its build folder on a copy of run27's (/var/cache): synthesis to the
ECO were up to date by their stamps, the reconnect stage had run from the same content on
main (20:02 UTC), and the run made the hand-off views, the whole sign-off and our own checks.
No stage before the reconnect was run again for release 1.3 after run27; a rebuild from an
empty build folder at 14 threads should give the same databases, and was not run (about
5 hours on this machine).

SIGNOFF_RESULTS_PLACEHOLDER
