run11: the frozen design again, as a bench for the tree and the checks
=====================================================================

A clean build of commit 2b3b031 (run10's design) at six threads, to give placed, tree and
global-route databases of the current block to the work on the clock tree, the congestion
check and the port report. Its detailed route was killed by the kernel's out-of-memory killer
at 22.7 GB, while an ECO trial on run10's database (run12.rst) held 36 GB beside it. No
routed database of run11 exists.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair (hold margin 15 ps)
     - 2,835 endpoints missed hold before repair, worst -75.5 ps on a scan input
       (``u_regs/hreadyout_q/SI``); 6,116 hold buffers
   * - Global route and repair
     - overflow 0; 486 hold endpoints, 501 more hold buffers
   * - Requirement 6 (``scripts/congestion.py``)
     - horizontal 4.93% of GCells above 90% (judged), vertical 0.23% (judged), all layers
       together 0.13%, either direction 5.13% (reported). M2 alone 50.13%: 3,273 of the
       5,912 busy horizontal GCells lie over the macros, whose obstructions count as usage
   * - Port report (``scripts/port_paths.tcl``, global-route parasitics)
     - 323 ports, 320 registered at the edge; ``sp_sof``, ``sp_valid`` and ``vp_ready``
       go through logic first. Setup at SS from 30.9 ps (``sp_valid``); hold at FF from
       +3.1 ps (``sp_data[170]``) once the constraints are read after the parasitics

Clock tree by arrival
---------------------

``scripts/check_clock.tcl`` with clock wires estimated on M5 (``MVV_CLOCK_LAYER=M5``, which
read run10's routed tree within 7 ps of skew) on run11's tree database read a ``core_clk``
skew of 111.1 ps slow and 64.6 ps fast, and an insertion delay of 547.1 ps slow. The tree
builder balances each gated branch by its mean arrival, ahead of the gate, but inside the
large gates of ``u_resolver`` and ``u_minima`` the registers spread by 35 to 75 ps, and the
``u_linebuf`` forward gate came 50 ps after the mean. The clock port's BUFx2 drove 26 fF of
wire to the root buffer in mid-core, 110.8 ps at a 207 ps slew.

``flow/cts_balance.tcl`` puts a BUFx24 beside the ``core_clk`` pin and then, in up to five
rounds, puts the loads of each tree net whose latest register is more than 30 ps early
behind a new BUFx24 beside the driver. On the same placed database, through the whole tree
step, it added 215 buffers and gave:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - before
     - after
     - budget
   * - skew, slow and fast
     - 111.1 and 64.6 ps
     - 39.5 and 29.0 ps
     - 75 and 60 ps
   * - insertion, slow and fast
     - 547.1 and 291.2 ps
     - 480.8 and 277.2 ps
     - 500 and 300 ps
   * - farthest port register from the mean, slow and fast
     - 35.1 and 21.2 ps
     - 14.2 and 15.6 ps
     -

Per clock gate, at the slow corner (arrival at the gate, then the earliest and latest of its
registers):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Before (ps)
     - After (ps)
   * - ``u_resolver/delay_gate``
     - 768
     - 285, 450 to 515
     - 251, 441 to 477
   * - ``u_resolver/product_gate``
     - 547
     - 268, 436 to 484
     - 260, 452 to 479
   * - ``u_resolver/cost_gate``
     - 259
     - 298, 453 to 500
     - 256, 453 to 469
   * - ``u_minima/row_gate``
     - 369
     - 321, 469 to 516
     - 278, 452 to 474
   * - ``u_linebuf/u_forward_gate``
     - 41
     - 446, 546 to 547
     - 368, 461 to 462
   * - ungated registers
     - 105
     - 500 to 526
     - 459 to 477

Hold buffers after the tree went from 6,116 to 5,714 at the same margins, with about the
same number of failing endpoints (2,835 and 2,866), since the worst of them are scan hops
that the tree does not change. Before setup repair 7 endpoints failed against 30.

Two other ideas were tried on the same database and not taken. Clock gates moved to the
centroid of their registers before the tree gave nearly the same skew (40.4 ps) with 411
delay buffers instead of 215, and would lengthen the enable paths, where ``edge_gate`` ENA
was already the worst setup endpoint. A 25 ps gap instead of 30 ps let the latest register
creep from 485 to 504 ps, since each BUFx24 adds 25 to 35 ps. The balance reads the slow
corner only, and where it splits a small gate's registers it adds skew inside that gate
(``u_context/direction[0].last_gate``, 0.7 to 26.3 ps).
