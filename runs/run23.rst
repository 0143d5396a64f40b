run23: the gate-level fault of the Booth coding, and the release 1.2 run
=======================================================================

run20 carried the work after release 1.1 through detailed route but never through the
gate-level bench, which sign-off alone runs. Before the release run, sign-off's ``power``
group, run on run20's routed flow database for an early power figure, stopped because the
workload failed on the final netlist. This record gives the cause, the fix and the release
run that followed.

Gate-level fault
----------------

``signoff run signoff/mvv.toml --only gatesim -D variant=base`` on run20's databases
(commit 3144882):

.. code-block:: text

   fail synth/test=fab_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [346000]
     fab_reset: surface 0 (block 0,0 dir 0, row 0 in cycle 360): expected 00000020403feffd
     (v -3,-3 conf 0 periodic 1 period 0,1 block 0,0 dir 0), got 00000020403feff8 (v -8,-3 ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [360000]
     workload: surface 2 (block 1,0 dir 0, row 0 in cycle 376): expected 00000102407f8025
     (v 37,-16 ...), got 00000102407f701d (v 29,-18 ...

Every test failed on the synthesized netlist as well as on the final one, so the fault was
in synthesis, not in the layout. The RTL bench passes under Verilator with the same
options as sign-off's gate-level build (``--x-initial unique --x-assign unique``, seeds 1 to
3), so no uninitialized register explains it.

The resolver was then synthesized alone with Yosys (``read_slang``, generic cells) and run
against release 1.1's resolver in a comparison bench of random surfaces (a scratch bench,
not part of the repository): 6,045 of 20,000 results differed. With ``proc`` and
``flatten`` only, Yosys's netlist agreed; after ``techmap`` it did not. A lock-step bench of
the two netlists, comparing every register and the Booth digits each cycle, found the first
difference in ``digit_two[4]``. Digit k of LAMBDA reads bits 2k to 2k+2 of ``lambda_ext``,
which was 10 bits wide, so the top digit read bit 10, beyond the vector. Verilator reads it
as 0; synthesis takes it as X and chose 1, which makes the top digit -2 x D where it is
+D or 0.

Fix, commit 74cd693: ``lambda_ext`` is 11 bits wide, its top bits 0. Then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - resolver synthesized alone, against release 1.1's resolver, seeds 1 to 3
     - 0 of 60,000 results differ
   * - lock-step of the proc-only and the techmapped netlists
     - only ``negated_y_q`` bit 11 differs, a register bit that nothing reads, which
       ``opt_clean`` leaves undriven in one netlist
   * - flow synthesis of 74cd693, then ``signoff run --only gatesim``
     - 11 of 12 items pass: every test on the synthesized netlist from seeds 1 to 3 and from
       all ones; the twelfth item fails because no final database existed yet

The corrected resolver synthesizes to 25,289 cells and 1,689 registers (22,847 and 1,673
with the fault), the whole block to 68,679 (66,237). The counts of the Booth-coded
structures in runs/run17.rst were all of RTL with this fault.

What this shows about the checks: the bench, coverage and mutants run on the RTL in
Verilator, and CI runs only those, so a bit read beyond a vector passes there. The
gate-level bench needs the final database as well, so it first ran in a full sign-off.
Trials that change the RTL now run ``signoff run --only gatesim`` after ``make synth`` and
read its ``synth/`` items (the ``final/`` items fail until a layout exists).

Release run
-----------

One ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` from a fresh clone of 74cd693, started
03:06 UTC.

(figures follow when the run ends)
