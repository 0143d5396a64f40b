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
found planar access points only, no via access, for the six macro pins of those nets), so that wire left the pin no way in. The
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
ECO were up to date by their stamps, the reconnect stage had already run from the same content on
main, and the run made the hand-off views, the whole sign-off and our own checks.
No stage before the reconnect was run again for release 1.3 after run27; a rebuild from an
empty build folder at 14 threads should give the same databases, and was not run (about
5 hours on this machine).

Sign-off
--------

The sign-off inside ``make signoff`` (``signoff run -j 15``, ``runs/run28_signoff.txt``) passed 25 checks. ``routing``, ``lvs`` and ``parasitics`` failed
only because their pending rows for the open nets no longer failed, and ``record`` was open
on its row:

.. code-block:: text

   routing opens pass 0 of 76224 signal nets open
   routing rules pass 0 violations
   lvs opens pass 0 of 76226 nets open
   FAIL  routing      6 of 7 items passed, 1088 s
           fail pending/opens: nothing fails under the pending row mvv:routing:opens: remove the row

Those three rows were removed (1615367). ``signoff run --record`` then
passed 28 checks and wrote run28's figures to ``runs/signoff.csv``; ``record`` failed only on
its own pending row, which was removed (7390aa1). ``signoff run --release`` followed
and ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and faults not
applicable; ``runs/run28_record.txt``, ``runs/run28_release.txt``):

.. code-block:: text

   SIGNOFF PASS mvv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - run27's ECO database (sign-off, run27)
     - run28 (sign-off)
   * - open signal nets
     - 3 of 76,224
     - 0
   * - setup at SS, ``func``
     - +5.853 ps
     - +5.862 ps
   * - hold at FF
     - +1.718 ps
     - +1.718 ps
   * - wire length
     - 515,986 um
     - 516,021 um
   * - power at TT
     - 63.92 mW
     - 63.92 mW
   * - IR drop VDD / VSS
     - not read
     - 1.89% / 2.65%

Our own checks in ``make signoff`` passed: congestion on the ECO's global route 3.63%
horizontal and 0.18% vertical, pin slots 389 of 389, utilization 49.2% and SLVT 12.4%,
``core_clk`` skew 57.1 / 48.6 ps and insertion 471.8 / 279.6 ps (slow / fast), ``fab_clk``
19.6 / 8.8 ps and 199.6 / 98.0 ps, the worst input-port setup 24.6 ps (``sp_valid``, SS) and
hold 9.6 ps (``vp_ready``, FF), scan shift through 8 chains of 10,080 flops, and the
four-state reset simulation. ``make check-views`` passed: the timing models were within
2.9 ps (SS), 2.5 ps (TT) and 2.4 ps (FF) of the netlist with its SPEF, each at
``vp_data[58]``. ``runs/measure_run28.txt`` holds the final database by unit and kind.

What was not done
-----------------

* No stage before the reconnect ran again from an empty build for release 1.3; the databases
  through the ECO are run27's, reused by their content stamps.
* The reconnect stage's failure on violations that the scratch route leaves has not been seen
  to trigger. The first scratch try (3 nets, no neighbours) ended with 2 shorts and then a
  crash, which also fails the stage; the macro-pin test itself was seen to report the open
  nets on run25's and run27's databases.
* The router's pin access at SB0 was not changed, so a new layout can meet the same open
  nets; the reconnect stage will then route them, or fail.
