run27: the short fabric reset repair, and the global-route estimate matched to the routed wires
================================================================================================

This run lays out release 1.3 again with one more RTL repair and three flow changes that
answer run26's hold miss. The RTL repair holds an AHB-Lite access whose data phase meets the
rising synchronized fabric reset, which an ``ahb_hresetn`` pulse seen by one ``fab_clk`` edge
left to complete with OKAY and be lost (doc/design_review.rst L22, bench ``fab_pulse``). It
replaces run26 as the release run of release 1.3.

Causes found on run26's databases
---------------------------------

run26's flow repaired hold to 10 ps at global route, yet its routed database read -8.99 ps at
FF on 2 endpoints and 24 endpoints under the ECO's 5 ps margin. Two OpenROAD sessions compared
every endpoint at FF in ``func``: one on ``5_1_grt.odb`` with the stage's layer adjustments,
``global_route`` without repair and ``estimate_parasitics -global_routing``, the other on
``6_final.odb`` with its SPEF read for each corner, both with the constraints read after the
parasitics. The routed session read the worst endpoint at -8.99 ps, as sign-off did.

The global routes held 658,320 um of wire against 521,661 um routed, and the extracted wires
held 0.78 of the estimated capacitance on the clock nets (0.67 on those with the tree's
spacing rule). The ``core_clk`` latency at FF therefore read 21 to 22 ps longer at global
route than routed, and a path lost hold where its launch branch or its data wire carried
more of the overestimate than its capture branch. Of the 1,719 endpoints at 15 ps or less
routed, 289 lost more than 8 ps:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Under 5 ps routed
     - Mean loss
   * - launch branch faster after routing than the capture branch
     - 153
     - 8
     - -11.2 ps
   * - data wire overestimated
     - 84
     - 1
     - -13.2 ps
   * - capture through a clock net routed slower than estimated
     - 34
     - 3
     - -15.4 ps
   * - port input, budget taken from the overestimated mean arrival
     - 18
     - 3
     - -13.8 ps

The third kind runs against the rest. A balance buffer of ``flow/cts_balance.tcl`` that
drives a single tree buffer far away leaves a long clock net without the tree's spacing rule,
and such nets, routed on M5 and M6 beside signal wires, came out heavier than estimated
(0.70 to 1.28 of the estimated capacitance, up to +7.4 ps of wire delay). The worst endpoint,
``u_minima/group_id[1]`` SI, is captured behind ``mvv_balance_54_net7730`` (128 um, wire delay
23.0 ps estimated, 29.7 ps routed), and lost 29.9 ps in all.

Changes
-------

* ``rtl/mvv_regs.sv`` (c2386a1): the short fabric reset repair above.
* ``flow/fastroute.tcl`` (a6cdcf8): the global route stage scales the platform's layer values
  on M2 to M7 by 0.80 for resistance and 0.78 for capacitance. Tried on run26's global routes,
  the ``core_clk`` latency then read within 3.4 ps of the routed one, and 141 endpoints
  instead of 288 lost more than 8 ps. The registers behind a single-load balance net of 80 um
  or more into a leaf buffer get 30 ps more hold uncertainty while the stage repairs, taken
  back in ``flow/grt_post.tcl``. A first-order estimate on run26 (each endpoint repaired to
  10 ps keeps its measured change) gave 0 endpoints below 0 and 13 below 5 ps, against 2
  and 24.
* ``flow/eco.tcl`` (cfb159f): a routed database with no net touched by the slew repair, setup
  of 2 ps or more and hold of 5 ps or more keeps its wires. The 10 ps setup margin stays for
  a database that is repaired and routed again.

Release run
-----------

One ``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=8`` from a fresh clone of 1fb5916 started
at 11:47 UTC on an empty build folder. The clone took a6cdcf8 (the global route hooks) during
the tree step and cfb159f (the ECO stage) during detailed route, before either stage began,
so that every stage ran at the inputs of cfb159f. Excerpts are in ``runs/run27_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and scan swap
     - 6.4 min (Yosys)
     - 67,657 cells, 15,280 um2 (run26: 69,882, 15,524)
   * - Floorplan, placement
     - 2.0 min, 21 min
     - starting utilization 45.64% (run26: 46.34%); floorplan and scan check and
       ``signoff --early`` passed
   * - Tree
     - 23 min
     - 20 leaf buffers moved, 238 balance buffers, latest register 479.8 ps (run26: 456.9);
       the step's repair left setup at -13.5 ps on the enable of ``u_ingest/edge_gate``
       (run26: +1.11 ps), 6,722 hold buffers (6,042)
   * - Global route
     - 20 min
     - on the scaled estimate: setup -15.26 ps before repair and +0.67 ps after it, 234 hold
       buffers (run26: 430), 2 long balance nets given the extra hold margin; overflow 0,
       GCells above 90% horizontal 4.19%, vertical 0.20% (``scripts/congestion.py``)
   * - Detailed route
     - 101 min (14 threads)
     - 0 violations, 515,876 um of wire, 33.3 GB peak
   * - Final report
     - 8 min
     - setup -22.76 ps at SS, TNS -354.5 ps; hold -4.43 ps at FF on ``vp_ready``, with the
       constraints read before the parasitics
   * - ECO, before its route
     - 12 min
     - read setup -22.76 ps and hold +0.03 ps; 1 slew repair; setup repaired to +10.30 ps
       on 173 endpoints by 92 cells (79 threshold swaps, 13 sized up); 14 hold buffers for
       the endpoints under 5 ps; every net then routed again

The scaled estimate did what it was meant to do for hold: the routed database read +0.03 ps
at FF in the ECO's session, against -8.99 ps for run26, and the ECO needed 14 hold buffers.
For setup it was optimistic. The stage took +0.67 ps as met, and the routed database read
-22.76 ps, so on that endpoint the estimate was at least 23.4 ps better than the routed
wires, where run26's platform values had been about 12 ps worse. The netlist differs from
run26's too (the tree step already ended 13.5 ps short), so the two runs do not separate the
two causes exactly, but a stage that repairs setup must not estimate on the optimistic side.
The scaling is taken out again (181e532); the hold margin behind long balance nets and the
ECO's decision stay.

Sign-off
--------

Only the checks that need no routed timing were run on the flow's database
(``signoff run -D variant=base --only gatesim,equiv,crossings,structure,size -j 3``, while the
ECO ran): all five passed. The gate-level bench passed 24 of 24 items, the bench's twelve runs
on the synthesized and on the final netlist, ``fab_pulse`` among them; equivalence passed with
``scan_en`` at 0, and crossings found every crossing with its listed scheme (67,651
synthesized cells by sign-off's count). The whole sign-off needs the ECO's database.

Both estimates against the routed database
------------------------------------------

The same comparison on run27's databases, with the global route rebuilt from ``5_1_grt.odb``
(649,460 um against 647,387 um in the stage) and timed on the platform's layer values, on the
scaled ones and on values scaled by 0.90, against ``6_final.odb`` with its SPEF (which gave
the final report's -22.76 ps and TNS -354.50 ps exactly). The constraints were read after each
estimate, so the port budgets follow it; the 38 ps rule was left out.

.. list-table::
   :header-rows: 1

   * - View
     - Setup worst, endpoints below 0 / 5 ps
     - Hold worst at FF, below 0 / 5 ps
   * - platform values
     - -39.59 ps, 288 / 366
     - -2.20 ps, 3 / 35
   * - scaled (0.80 R, 0.78 C)
     - -0.89 ps, 2 / 11
     - +4.82 ps, 0 / 1
   * - scaled by 0.90
     - -21.72 ps, 98 / 171
     - +3.83 ps, 0 / 2
   * - routed and extracted
     - -22.76 ps, 61 / 108
     - +0.03 ps, 0 / 14

Over the worst 2,000 setup endpoints, the scaled estimate read a mean 8.3 ps better than the
routed database (95th percentile 28.9 ps, at most 50.5 ps), and the platform's read 28.5 ps
worse (at most 7.5 ps better). On the worst paths the scaled estimate had the clock right
(launch and capture within 1.3 ps) and the data path 20 ps fast, 11 ps of it in wire and 9 ps
in cells driving light loads. The data nets of 10 um and more carry it: routed they hold 0.168
to 0.171 fF/um, of which the scaled values read 0.82 to 0.88 and the platform's 1.05 to 1.12.
The 0.78 factor was fitted on clock nets, which really are lighter (0.145 to 0.159 fF/um).
Fitted on the routed data nets layer by layer, capacitance and resistance against the
platform's values are 0.65 and 0.66 on M2, 0.87 and 0.87 on M3, 0.95 and 0.88 on M4, and 1.01
and 0.97 on M6. The ``group_cost_q`` paths, through placement buffers into 60 to 80 um nets on
M6, were 45 to 48 ps optimistic. For hold, the largest remaining optimism lies below long
delay-buffer clock nets that routed heavier than the scaled values (``u_minima/level1``, +9.1 ps
on average over 128 endpoints, where ``delaynet_2_core_clk`` went from M6 at global route to
74 um of M4).

Next
----

The global route stage needs each repair on the estimate that errs on its safe side: setup on
the platform's values, which read the worst paths too slow, and hold on the scaled ones, which
read the clock latency right. A trial of that scheme on run27's ``5_1_grt.odb``, in one session
and not routed, repaired setup on the platform's values to a 10 ps margin (462 endpoints; 54
buffers, 258 cells resized, 200 of them threshold swaps) and then hold alone on the scaled
values to 15 ps, with 20 ps more below delay-buffer clock nets over 60 um with at most three
loads (1,435 endpoints, 1,623 hold buffers). Each endpoint keeping its measured change to the
routed database, that predicts setup +13.8 ps and hold +5.5 ps at worst after routing, enough
for the ECO to keep the routed database as it is. At a 10 ps hold margin the hold pass needs
about 370 endpoints and leaves 12 under 5 ps. Neither was routed, and the extra hold buffers
weigh against the aim of 2,000. The hook scripts of the trial were not put in the flow.

ECO database
------------

The ECO stage's route of every net took 92 minutes at 14 threads (16:38 UTC, 0 violations,
515,986 um, 34.9 GB peak), and its final report read setup +5.85 ps at SS with no failing
endpoint (TNS 0). That report reads hold -2.71 ps at FF on ``vp_ready`` to ``u_outq/sent``,
with the constraints read before the parasitics, the view that run12 found up to 16.7 ps
pessimistic for hold; the ECO's own session reads them after. The ``make signoff`` of this run
was stopped in ``make views`` to give the machine to a whole sign-off of the ECO database.

``signoff run signoff/mvv.toml -j 15`` on the ECO database (16:52 to 17:18 UTC,
``runs/run27_signoff_eco.txt``) passed 24 groups and ended SIGNOFF FAIL. Setup and hold
passed in both modes at every corner: +5.85 ps at SS and +1.72 ps at FF at worst. Clocks,
electrical, DRC, IR drop, power (63.92 mW at TT), the bench (16 of 16), the gate-level bench
(24 of 24), coverage, mutants, equivalence and crossings passed. ``slack`` failed only
because its two pending rows no longer fail (removed). ``routing``, ``lvs`` and
``parasitics`` failed on 3 open nets:

.. code-block:: text

   fail opens: 3 of 76224 signal nets open: u_ingest/net7781
     (u_ingest/bank[0].sram/macro/wd_in[171] on M4 at 114.502 29.916 um does not reach
     u_ingest/place7782/Y), u_ingest/net8006 (wd_in[253] at 114.502 33.852 um), u_ingest/net7923
     (wd_in[220] at 114.502 32.268 um)

All three end on the west pin edge of surface bank SB0, where the router reported no
violation. Why the router left them open was not read; run25's flow route had one open net
of unknown cause as well. ``record`` stays open under its row (core and die area, excepted
endpoints 1,254 against 1,096). ``make own-checks`` on the ECO database passed: ``core_clk``
skew 57.1 ps and insertion 471.6 ps slow, ``fab_clk`` 19.6 and 199.6 ps, utilization 49.2%,
SLVT 12.4%, worst input-port hold 9.5 ps at ``vp_ready``, scan shift and four-state reset
PASS.

Release 1.3 therefore needs the 3 nets routed on this database (an ECO route of those nets,
or the whole route again), then the views, ``make check-views``, ``--record`` and
``--release``.
