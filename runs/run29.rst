run29: the AHB reset hold, a functional ECO on release 1.3's database
======================================================================

Release 1.3's repair of the one-edge ``ahb_hresetn`` pulse (doc/design_review.rst L22) also
acted at the start of a fabric reset that goes on. When the synchronized reset rose and found
``taken_q`` set, ``mvv_regs`` stalled the access and started the two-edge hold, and the hold
kept ``ahb_hreadyout`` low while ``fab_rst`` was high. With the pin low at edge N+1 only, an
access on N+2 and a second fall just after N+2, ``ahb_hreadyout`` read low on N+3 to N+7, three
edges into a reset that the AHB-Lite rule wants high. Power-up from random flop values gave the
same chain.

Change
------

``stall_hold_q`` records whether a hold was started by a stall (it takes ``taken_q`` whenever
no hold runs). Such a hold adds wait states only while ``fab_rst`` is low, as it is after a
pulse, so inside a reset that goes on ``ahb_hreadyout`` is high from the fourth edge after the
fall. The stall itself on the third edge stays: it cannot be told from the one that a pulse
needs without the synchronizer's first stage. A hold started by an access on the first or
second edge after a long reset is unchanged.

The change is a patch (``eco/ahb_reset_hold.patch``) on a copy of the design, as the
requirements ask of an ECO, so ``rtl/`` and ``tb/`` still build release 1.3's database. The
bench case ``reset_after_pulse_access`` at the end of the ``fab_pulse`` run drives case 1 four
times (write of PER_THRESH and read of ID in turn, 8 to 12 low edges) and checks
``ahb_hreadyout`` high and OKAY on every edge from N+6 while the pin is low, then the reset
values and the block's traffic. On ``rtl/`` the run fails with 8 errors, N+6 and N+7 of each
try:

.. code-block:: text

   [3537000] fab_pulse: hreadyout 0 hresp 0 on fab_clk edge 4 after ahb_hresetn fell again (edge N+6 of the pulse), with the pin still low
   [3539000] fab_pulse: hreadyout 0 hresp 0 on fab_clk edge 5 after ahb_hresetn fell again (edge N+7 of the pulse), with the pin still low

With the patch, bench (16 of 16), coverage (98.8% lines, 95.7% branches) and mutants (30 of
30, 19 of 20 in control) pass (``make fix-bench-check``).

ECO
---

``make fix`` works on the reconnect stage's final database (release 1.3, run28). The patched
copy is synthesized alone for sign-off's equivalence (67,569 cells, the new register named
``u_regs/stall_hold_q$_DFFE_PN_``). ``eco/ahb_hold.py`` checks release 1.3's nets that the
change taps by their logic, then adds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``u_regs/stall_hold_q$_DFFE_PN_`` (SDFHx1)
     - the new register, on ``held_q``'s clock leaf and scan enable, inserted in chain 0
       between ``taken_q`` and ``held_q``
   * - ``eco_stall_hold_next`` (AOI22x1)
     - next state: ``held ? stall_hold_q : taken_q`` from the inverted outputs
   * - ``eco_stall_hold_delay0`` to ``3`` (BUFx2)
     - hold buffers on the register's output, as on the other bus registers
   * - ``eco_stall_hold_reset`` (NOR2x1)
     - ``fab_rst & stall_hold_q``
   * - ``eco_hreadyout`` (AO31x2)
     - ``ahb_hreadyout`` before its port buffer: the old term, or a stall-started hold
       with ``fab_rst`` high, ``taken_q`` low

100 fill and decap cells beside ``u_regs``'s bus registers are removed, the new cells are
legalized with every other cell locked (largest move 3.3 um), fill goes back (96 cells), and
the pin access is computed again so that the new cells have access points.
``eco/route_nets.py`` routes the 15 changed nets and 10 nets with M1 or M2 wire over the new
cells in a scratch session.

The first sessions held every other net as routing obstructions, as the reconnect stage does.
The router then left one LEF58 end-of-line keep-out violation against the obstructions in each
try (at ``u_regs/_402_`` on a D pin of ``u_regs/_883_``, M3; with the nets that owned the
shapes added, at ``u_regs/net6634`` and then ``u_regs/net7016``, M2), and each added round
moved it to another net. New nets also had no guides, and the router left
``u_regs/eco_stall_hold_next`` unrouted. Holding the other nets as special wiring of the same
shapes and vias, and giving each listed net guides over its pins on M1 to M5, routed all 25
nets with 0 violations in the third iteration (37 s at 12 threads, 5.7 GB peak).

That first ECO database (signed off as ``fix1``, not kept) passed 26 checks, ``slack``,
``equiv``, ``gatesim``, ``lvs`` and ``ir`` among them, and failed ``routing`` and ``drc`` on 7
corner-spacing pairs on M2 and M3, each between a rerouted net and a held one
(``net424`` and ``u_regs/_282_`` at 40.097, 3.573 um, and six more), ``frozen`` on the new
register in the clock tree (now excepted with its reason) and ``record`` (no row yet). The
router keeps no corner spacing to special wiring. ``eco/check_routes.tcl`` now reads the routing
into the placed database and runs the router's rule check over the routed nets' area with every
net as ordinary wire; on that routing it marked exactly sign-off's 7 pairs. It also marks
single nets against themselves, 25 such places in the same area on release 1.3's database,
which sign-off passed, so only markers between two nets count. The held net of each marked pair
is routed again with the others: on the final run the first round marked 7 pairs, the second 2
(``u_regs/_323_`` and ``net9842``, ``u_regs/_169_`` and ``net9711``), and the third none, with
33 nets routed. ``flow/reconnect.tcl`` reads the routing in, checks the macro pins, and the
final report and GDS follow.

The global route of the final database (``eco/global_route.tcl``, stage ``fixgrt``) first ran
on the routed database as it stands and routed 0 nets, since the global router skips nets with
wire, and the congestion script then passed on the GCell data stored from release 1.3's ECO.
The stage now removes the wires in its own session first. The same script on release 1.3's
final database reads horizontal 4.08% and vertical 0.20%; the ECO's reads 4.09% and 0.20%, with
no overflow. The flow's own global route of release 1.3 read 3.63% and 0.18% (run28); a fresh
route of a routed database's netlist is not the same measurement.

Sign-off
--------

run29 is ``make fix`` on run28's build in ``/work/main`` (every stage through the reconnect up
to date by its content stamp, 02:06 UTC), ``make views``, ``signoff run signoff/mvv_fix.toml
--record`` on 5466807 (SIGNOFF PASS, 29 passed, the ``mvv_fix`` row of ``runs/signoff.csv``
written; ``run29_record.txt``), ``signoff run --release`` on 8e2b790 (SIGNOFF PASS, 30 passed;
``run29_release.txt``), ``make own-checks`` and ``make check-views``
(``run29_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run28)
     - Release 1.4 (run29)
   * - setup SS / TT / FF, ``func``
     - +5.862 / +153.0 / +221.9 ps
     - +5.862 / +153.0 / +221.9 ps
   * - hold FF
     - +1.718 ps
     - +1.718 ps
   * - power at TT
     - 63.92 mW
     - 63.92 mW
   * - IR drop VDD / VSS
     - 1.89% / 2.65%
     - 1.89% / 2.65%
   * - standard-cell area
     - 11,314 um2
     - 11,315 um2
   * - wire length
     - 516,021 um
     - 516,065 um
   * - signal nets, open
     - 76,224, 0
     - 76,232, 0
   * - clock pins, TT clock slew
     - 10,081, 48.2 ps
     - 10,082, 48.2 ps
   * - scan
     - 10,080 flops, 2,776 cycles
     - 10,081 flops (chain 0: 1,261, ``scan_out[0]`` now inverted), 2,778 cycles
   * - GCells above 90%, H / V (fresh global route of the final database)
     - 4.08% / 0.20%
     - 4.09% / 0.20%
   * - view check, worst model against netlist
     - 2.9 / 2.5 / 2.4 ps
     - 2.9 / 2.5 / 2.4 ps (``vp_data[58]``)

``frozen`` read 0 changes in ports, pins, pin order, outline, placement and the clock tree,
with the new register excepted, and counted 8 cells added, 0 moved, removed or resized, and
29 nets rerouted by its own measure. ``equiv`` passed the final netlist against the patched
copy's synthesis, and ``rtl`` against the patched RTL with ``scan_en`` at 0, where 76 of
31,419 compare points rest on 20,000 random cycles (a note of the check).

Not done, or not clean
----------------------

* Our own checks in ``make own-checks`` all passed except the scan shift simulation, which
  failed on a Verilator object folder that run28's clone had left under
  ``build/scan_shift_sim/6_final`` (its make rules name ``/work/rel28``). Removed, the
  simulation passed alone.
* No stage was built from an empty folder: the stages through the reconnect are run27's by
  content stamp, and ``make fix`` ran on that build in the working tree, not in a fresh clone.
* The fix stage's stamp was once written by hand, when the global route became a stage of its
  own; ``make fix`` then ran again in full after ``eco/route_nets.py`` changed, so the final
  database comes from the committed scripts.
* ``eco/check_routes.tcl`` counts only markers between two nets (see the README's open items).
