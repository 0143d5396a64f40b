run15: arrival balance on the global route (trial)
==================================================

A trial of the next step for the ``core_clk`` skew, on a copy of run14's global route
(``5_1_grt.odb``), at three threads. ``scripts/balance_grt_trial.tcl`` ran through ORFS's
``run`` target in a work folder of its own. It is not part of the flow, and nothing of it went
into the release database.

Cause
-----

run13 and run14 route ``core_clk`` with 97.8 ps of skew at SS. The tree step balances the
arrivals on the placement estimate with M5 wire RC, which put the 768 registers behind
``u_resolver/delay_gate`` within 36 ps of each other. Routed, they spread by 80.5 ps. The
question was whether the global route already shows the spread, since the balance could
then run there, before detailed routing. The trial's first estimate writes its parasitics as
a SPEF for each corner (``5_1_grt_estimate_slow.spef`` at SS), and ``scripts/check_clock.tcl`` read
it with the global route's database:

.. code-block:: text

   u_resolver/delay_gate/gate  core_clk  768  247.4  404.5  488.8  84.4
   FAIL core_clk skew 95.0 ps is over the limit of 75 ps
   ok   core_clk insertion 499.5 ps, limit 500 ps

So the global route gives 95.0 ps where the routed tree gives 97.8 ps, and the delay gate's
branch spreads by 84.4 ps against 80.5 ps routed. Its insertion reads 28.7 ps later than
routed.

Trial
-----

The trial repeats the tree step's balance with the global route's parasitics: a load of a
clock net whose latest register is more than 30 ps before the latest of the clock goes behind
a BUFx24 beside the driver, a load whose registers straddle that gap is searched further
down, and each round is followed by legalization, an incremental global route and a new
estimate. A first try with BUFx4 cells put whole leaf nets behind a weak driver, and the
latest register moved from 501.7 to 565.2 ps in the first round, so the tree step's BUFx24
was taken instead.

.. list-table::
   :header-rows: 1

   * - Step
     - Buffers
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - global route
     -
     - 406.5
     - 501.7
     - 95.3
   * - round 1
     - 168
     - 424.7
     - 502.4
     - 77.6
   * - round 2
     - 127
     - 451.0
     - 509.0
     - 57.9
   * - round 3
     - 53
     - 456.3
     - 507.0
     - 50.7
   * - round 4
     - 10
     - 456.0
     - 504.4
     - 48.4
   * - round 5
     - 2
     - 470.6
     - 504.4
     - 33.8

Hold repair at the flow's 10 ps margin then found 1,008 endpoints and added 876 buffers,
against 798 and 832 on run14's global route, and hold ended at +9.7 ps. Setup fell from
-3.7 ps to -23.2 ps (TNS -194.7 ps) before any setup repair. The worst paths run from
``sp_valid`` to the enable of ``u_ingest/edge_gate`` (-29.2 ps) and from the vector ports
to ``u_outq``'s slot gates (-17 to -20 ps). Their input delay counts from the clock pin of
one register near the mean arrival, and the trial put a buffer ahead of that register, so
the port budget moved 32.5 ps later with it. The flow reads the budgets again after each
stage (``flow/cts_post.tcl``, ``flow/fastroute.tcl``), which the trial did not do.

Result and next step
--------------------

At the global route the balance closes the skew (33.8 ps against 75 ps) for 360 buffers and
about 44 more hold buffers, but the latest register moves 2.7 ps later, to 504.4 ps, where
the global route already read 28.7 ps above the routed figure. Carried into the flow, the
balance belongs in ``flow/grt_post.tcl`` after the global route's repair, followed by the
port budgets read again and a setup repair. That route, its sign-off and the routed skew
were not run, so the item stays open. The trial script repeats the tree step's arrival and
insertion code, because ``flow/cts_balance.tcl`` runs its balance as it is sourced and is a
stage input of the release. In the flow the two would share one set of procedures.
