Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the requirements
and the plan. They worked concrete cases through it and reported the faults that they could
show. Each row gives the failing case, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - APPLY reaches the core after rows 0 to 2 of a surface. Holding ``sp_ready`` low until
       nothing is in flight starves rows 3 to 7, so the surface never leaves flight and the
       port hangs.
     - high
     - A pending set blocks only the next row 0, and the core takes it once the surfaces in
       flight have drained.
     - ``apply``
   * - R2
     - With ``vp_ready`` low until the output queue fills, a queue entry frees in cycle 16 and
       the reads of the oldest surface start in 18, while row 0 of the surface two behind was
       accepted in 16 on a ready decided in 15. Its write slot is taken and the row is lost.
     - high
     - The second pass is granted three cycles before its first read, in the cycle in which
       row 7 is accepted at full rate, and the writer sees the grant when it decides
       ``sp_ready``. An assertion in ``mvv_ingest`` fails on any bank write and read in one
       cycle.
     - ``backpressure``
   * - R3
     - A core reset after rows 0 to 3. The ME then sends row 4, which the block took as row 0,
       and every later surface was made of two ME surfaces.
     - high
     - ``sp_sof`` restarts the row count. A row without ``sp_sof`` where a surface should
       start is dropped, and a surface cut short by an early ``sp_sof`` is dropped without a
       vector. Both set FRAME_ERR, except for the rows dropped right after a core reset.
     - ``core_reset``, ``frame``
   * - R4
     - WIDTH = 1000 was to get the two-cycle ERROR, but HWDATA arrives 1.0 ns into the data
       phase and HRESP is due 1.0 ns before its end, so the range check has -0.06 ns before
       any logic.
     - high
     - ERROR only for sub-word and unmapped accesses, which are known in the address phase.
       An out-of-range value is not written, gets OKAY and sets CONFIG_ERR.
     - ``regs``, ``func`` timing of the AHB ports
   * - R5
     - A reset of one domain alone looked like an event in the other. A toggle event left at
       1 returns to 0 on reset, and a Gray count of 0011 clears to 0000 in one edge, so the
       fabric can capture 0010.
     - medium
     - Error events are levels that the fabric acknowledges. The fabric keeps the vector
       total itself, adding the differences of the synchronized Gray count up to the sample
       in which it first reads core ready low.
     - ``core_reset``, ``fab_reset``
   * - R6
     - Software writes PER_THRESH while an APPLY waits for the drain, and the core captures
       the value while it changes.
     - medium
     - The set crosses in a transfer register without reset, which is loaded only when a
       handshake starts and holds while it runs. The core captures it only while it sees the
       request.
     - ``apply``, ``fab_reset``
   * - R7
     - Header bit 63 was used nowhere, so at a scene cut a periodic surface took the stale
       temporal prediction.
     - medium
     - The temporal prediction is present only when bit 63 is 1.
     - ``periodic``, model tests
   * - R8
     - With WIDTH 4 and the latency reserve spent, block (1, y) reads the above-right word
       before block (3, y-1) has written it.
     - medium
     - WIDTH is 8 to 960. The line buffer is read two cycles after the second-pass grant, and
       the entries carry their block row, so a stale entry is never taken as present.
     - ``geometry``
   * - R9
     - The east column above the line buffers was to hold the decision, both queues and the
       output registers at 55 to 74% local density.
     - medium
     - The context queue is placed over SB1 beside the resolver.
     - placement density and congestion map of the first placed run
   * - R10
     - Centered banks start inside the western third of the south edge, so south pins would
       sit in front of a flush macro.
     - low
     - South pins end before the first macro that is flush with the south edge.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R11
     - The neighbourhood of a local minimum was not stated.
     - low
     - Up to eight neighbours inside the surface.
     - model tests, ``periodic``
   * - R12
     - A registered ``vp_ready`` would see a transfer a cycle late and offer the same vector
       again.
     - low
     - ``vp_ready`` acts on the output register in the same cycle.
     - ``toggle``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The asynchronously asserted internal reset dropped ``sp_ready`` and ``vp_valid`` at any
       phase of ``core_clk``, possibly inside the setup window of the ME's flops, which then
       disagree. Static timing does not see it.
     - high
     - Both edges of ``core_rst_n`` are synchronized. The synchronized reset resets the core
       flops and gates ``sp_ready`` and ``vp_valid``, so the ports close in the cycle in which
       the logic enters reset, from a clock edge.
     - ``core_reset``
   * - S2
     - Two sections of the plan gave opposite rules for an early ``sp_sof``: restart and drop,
       or keep the block's own row count.
     - high
     - Restart and drop is the only rule. Keeping on with the surface is left only for a
       header outside the geometry.
     - ``frame``
   * - S3
     - A dropped surface left the previous row's vectors marked valid in its line-buffer word
       and lost the vector of its neighbour in the same word.
     - medium
     - A word is also written when the next decided block of its direction lies in another
       word or row, with the missing half empty. Each entry holds its block row in bits 31:22
       and is present only when that equals y - 1. The separate valid bit is gone.
     - ``frame``, model tests
   * - S4
     - After a core reset the fabric's "current set" could be a half-written live set.
     - medium
     - The core's own request sends the applied set, which every APPLY loads from the live
       registers and a fabric reset returns to the reset values.
     - ``core_reset``
   * - S5
     - A core reset alone made VECTOR_COUNT jump to zero once core ready rose again.
     - medium
     - The 32-bit total is kept in the fabric domain, which adds the differences of
       successive Gray samples, restarts its base after either reset and adds nothing after
       the sample in which it first reads core ready low.
     - ``core_reset``
   * - S6
     - GEOMETRY had two minimum widths, and WIDTH 4 breaks the above-right prediction once the
       latency reserve is used.
     - medium
     - WIDTH is 8 to 960. A write of 7 is rejected with CONFIG_ERR.
     - ``regs``, ``geometry``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The planned grid joins the M8 and M9 straps to M6 by via stacks, but pdngen builds no
       stack from M6 to M8 without straps on M7 (PDN-0179), so the upper grid would float.
     - medium
     - Each M9 strap has a 0.544 um M7 strap right under it, on the M7 tracks that the via
       stack would block anyway. M7 keeps its other tracks for signals.
     - sign-off checks grid and ir
   * - L2
     - Clock-gate enables that take the second-pass grant (the top's sequencer, the output
       queue's control) see ``sp_sof`` late in the cycle, and the gate's clock comes before
       the registers' mean arrival, so the gating check failed by 38 ps after the tree.
     - medium
     - Those few control flops run on the free clock. Wide data registers stay gated.
     - runs run03 to run05
   * - L3
     - Sign-off of run10's ECO database missed setup at SS by 35.5 ps from ``vp_ready``, which
       arrives 356 ps into the cycle at the north-east pins, to the enable of the vector
       counter's clock gate in the south-west, behind a hold delay cell on the port net.
     - high
     - The output queue registers the transfer beside the vector pins, and the counter steps
       from that flag one cycle later. Core ready and the counter's clear are timed so that
       the fabric still takes that step before a core reset (row L17).
     - bench ``core_reset`` and ``workload``, run13 sign-off
   * - L4
     - ``u_minima``'s ``ring_id`` register and its clock gate reach no output, since the
       resolver's id always replaces the one they give before it is read.
     - low
     - Both are removed, and ``u_decision`` takes the surface id from the resolver only.
     - bench, mutants, run13 sign-off (rtl, equiv)
   * - L5
     - The flow took the mean clock arrival, from which the port budgets count, before the
       wire parasitics, so every port path read 22 ps optimistic at SS and 17 ps pessimistic
       at FF against sign-off (run10).
     - high
     - The tree step, global route, the ECO and the port report read the constraints after
       the parasitics. The flow's routed view then agrees with sign-off to 1.6 ps.
     - runs/run12.rst, Correlation
   * - L6
     - The tree builder balanced each gated branch by its mean arrival ahead of the gate, but
       not the registers inside, and the clock port's BUFx2 drove the root through 110 ps of
       wire: ``core_clk`` skew 102.9 and 70.3 ps, insertion 506.6 ps (run10).
     - medium
     - A BUFx24 beside the clock pin, and delay buffers on every early part of the tree after
       it is built (``flow/cts_balance.tcl``).
     - runs/run11.rst, run13 own checks
   * - L7
     - The tree step moved a whole clock gate to bring one port register near the mean
       arrival. For the resolver's product gate and one scan-out register that made 2,915
       hold misses, worst -128.6 ps (run12).
     - medium
     - A port register behind a larger gate gets a gate of its own, with the same enable.
     - runs/run12.rst, run13
   * - L8
     - Hold repair put its delay cell on a port's net ahead of the fan-out, so setup-critical
       loads took it too (run10: 110 ps on ``vp_ready``).
     - medium
     - The nets of the ``sp_*`` and ``vp_*`` inputs are held while hold is repaired, so the
       delay goes in at the loads.
     - run13 port report
   * - L9
     - run10's flow left a BUFx3 into 62 loads at 0.364 ns against 0.32 ns after routing, from
       an estimate within the limit at global route.
     - medium
     - The flow repairs slew to a 20% margin and capacitance to 10%.
     - run13 sign-off of the flow database
   * - L10
     - The tree builder left the leaf buffer of the 16 ungated ``u_ingest/out_bank``
       registers at its H-tree leaf point, 35 to 49 um from them, and their clock slew signed
       off at up to 68.2 ps at TT against 60 ps (run14).
     - medium
     - A leaf buffer whose registers read over 72 ps on the tree step's slow-corner estimate,
       or whose registers' middle lies more than 40 um from it, moves to the middle of them
       (``flow/cts_leaves.tcl``). The distance test came after run25, where a leaf buffer
       56 um from 13 ``out_bank`` registers, its net routed on M3, signed off at 68.5 ps
       with an estimate under the limit.
     - runs/run16.rst, run16 sign-off (clocks); runs/run26.rst, run26 sign-off (clocks)
   * - L11
     - The resolver was 32,424 synthesized cells against an estimate of 11,000 (run02), with
       3,374 registers. Every lane formed a full 8 x 12 LAMBDA product each cycle, and the SAD
       waited three cycles for its penalty in a 768-register delay line, whose clock branch
       spread from 373.8 to 456.5 ps (run14).
     - medium
     - Each lane keeps the nearest present distance before the product, since LAMBDA >= 0, and
       multiplies only that, with LAMBDA Booth-coded in radix 4. The resolver loads the
       predictions at cycle 11, the context queue giving the left prediction ahead of the
       first pass, so the penalty meets the minima unit's late readback copy and the delay
       line goes. The result is held to cycle 26. Resolver 25,289 cells and 1,689 registers
       (commit 74cd693; 22,847 and 1,673 before the fix of L15).
     - bench (all runs, 29 cycles), runs/run18.rst
   * - L12
     - Every SRAM wrapper passed the free clock to its macro, and each of the six macros drew
       3.2 mW at TT in sign-off's instance report of run16, nearly all of it clock-pin energy,
       while a line-buffer macro is enabled in about 6% of the workload's cycles.
     - medium
     - Each wrapper gates the macro clock on the chip enable with an ``mvv_clock_gate``. The
       tree step places the gate at the clock pin with a buffer of its own, and the arrival
       balance leaves the macros out.
     - bench (all runs), run19 tree step and global route
   * - L13
     - The chains were stitched by place before the tree existed, and half of the tree step's
       5,638 hold buffers in release 1.1 fed a scan input.
     - medium
     - After the tree, each chain's hops are chosen again in clock order, with its flops, ends
       and lockup latch kept (``flow/scan_reorder.tcl``).
     - runs/run20.rst, scan shift simulation
   * - L14
     - With no net touched, the ECO stage wrote the database of the session that had run
       ``extract_parasitics``, whose wires lack the router's patches, so the GDS would lose
       short wire ends, as the threshold swap's did in run10.
     - high
     - That branch writes the ECO's input as read from disk, and a resized cell counts as
       touching its nets.
     - runs/run21.rst (lvs and drc on the branch's output)

   * - L15
     - The resolver's Booth coding of LAMBDA read its top digit from bits 8 to 10 of a 10-bit
       vector. Verilator reads the missing bit as 0, so the bench passed on the RTL, but
       synthesis takes it as X and chose 1: the top digit became -2 x D, and the synthesized
       netlist of the restructured resolver gave wrong choices (sign-off's gate-level bench
       on the netlists of the run20 trial, v -8,-3 for -3,-3 in ``fab_reset``).
     - high
     - ``lambda_ext`` is 11 bits wide, its top bits 0. The resolver synthesized alone (Yosys,
       generic cells) agrees with release 1.1's resolver over 60,000 random surfaces, and
       sign-off's gate-level bench passes on the synthesized netlist before any layout
       (``signoff run --only gatesim`` after ``make synth``).
     - sign-off ``gatesim`` (synthesized and final netlists), runs/run23.rst
   * - L16
     - The outline was sized once from the netlist at RTL freeze and kept after the area
       recovery of release 1.2, so the same die held about 1,000 um2 less of cells: the
       floorplan of run23 started at 43.0% against 46%, and the recovered area stood as white
       space along the north edge and in the south-west corner.
     - medium
     - The core is sized again from the cells and macros of release 1.2's netlist at the
       floorplan (16,079 um2 / 0.46 at 1.6:1, 236.736 x 147.960 um), the pin pitch and the
       power straps follow from the new outline by query, and ``check_floorplan.py`` holds
       the start to 46% +-0.5.
     - ``check_floorplan.py`` (45.90% at the floorplan), run24
   * - L17
     - Vectors leave on consecutive edges and ``core_rst_n`` falls between two of them. The
       transfer on the second edge after the pin stepped the Gray count on the third, and core
       ready fell on the fourth. With no ``fab_clk`` edge between those two, the fabric's first
       sample showed the step and ready low together and added nothing, so VECTOR_COUNT ended
       one or two below the vectors that the ME took.
     - medium
     - The fabric also adds the step of the sample in which it first reads core ready low. Core
       ready falls on the fifth edge after the pin, two core cycles after the last step, and the
       Gray count clears 12 core cycles after the reset is released, more than the crossing
       bound plus two ``fab_clk`` periods after the ready fall.
     - bench ``core_reset`` (``reset_between_transfers``), run25
   * - L18
     - ``core_rst_n`` falls, and software, having read APPLY_BUSY = 0, writes APPLY a few ns
       later. The fabric had already started the core's own set request, so the APPLY met a
       busy handshake and was dropped, APPLY_BUSY rose and fell as if it had been taken, and
       the core left reset with the older set.
     - high
     - Every APPLY loads the applied set and is kept pending until a handshake is free. The
       core's own request sends the applied set, APPLY_BUSY reads 0 during it, and a pending
       APPLY follows in a second handshake.
     - bench ``apply`` (``apply_after_core_reset``), run25
   * - L19
     - WIDTH 24 is lowered to 21 by an APPLY while column 18 of block row 3 waits as the
       pending even column. Block (20, 3), taken before the core saw the request, pushed its
       decision in cycle 28, the core took the new set in cycle 29, and the held block stepped
       under the new WIDTH as the last column. Its word was written with column 21 empty, and
       block (21, 3) lost its above prediction.
     - medium
     - The last-column test is made when the decision is pushed, with the set of the block's
       own surface, and held with the block. The other units read the set only while their
       surface is in flight.
     - bench ``geometry`` (``last_column_across_apply``), run25
   * - L20
     - An AHB-Lite write of PER_THRESH, or a read of ID, with its address phase on the first
       or second ``fab_clk`` edge after ``ahb_hresetn`` rises. The fabric was still in reset
       on those edges and dropped the address phase, yet drove ``ahb_hreadyout`` high and
       OKAY, so the write was lost and ID read 0.
     - high
     - An address phase on those two edges is held with ``ahb_hreadyout`` low until the fabric
       has left reset, at most two wait states, and is then carried out as usual.
     - bench ``fab_reset`` (``access_after_fab_reset``), run25
   * - L21
     - A write, address or enable path into any of the six macros. The constraints derated
       the macros by 10% with ``-cell_delay``, which OpenSTA applies to arcs only, so the
       library's 50 ps setup and hold were checked as 50 ps and not 55 ps, 5 ps less margin
       than the plan's SRAM budget, and sign-off never checked the derated value.
     - medium
     - The constraints also derate the macros' timing checks by 10% (``-cell_check``), in
       both modes, at every corner and in the hand-off SDC.
     - sign-off ``slack``, run25
   * - L22
     - An ``ahb_hresetn`` pulse that only one ``fab_clk`` edge samples, with a write of
       PER_THRESH or a read of ID on the first edge after the release. The synchronized
       reset rose only after that edge, so the address phase was taken as a normal one, and
       the reset then forced ``ahb_hreadyout`` high and OKAY in its data phase. The write was
       lost and ID read 0.
     - high
     - An access whose data phase meets the rising synchronized reset is stalled with
       ``ahb_hreadyout`` low, held through the reset like one on the first edge after a longer
       reset, and then carried out as usual. The stall cannot tell a pulse from a reset that
       goes on, so a hold that it starts (``stall_hold_q``) ends on its first edge if the
       synchronized reset is still high there, with no wait state and nothing carried out.
       Inside a longer reset ``ahb_hreadyout`` is then high from the fourth edge after the pin
       falls, power-up included.
     - bench ``fab_pulse``, run27; a reset that falls again after such an access
       (``reset_after_pulse_access``), run29
   * - L23
     - A second ``ahb_hresetn`` fall of two or three edges just after an access on the first
       edge after a release. The access was carried out between the two resets, the second
       reset stalled it again, and the stall's hold ran on while it was hidden from
       ``ahb_hreadyout``. It kept the old address phase and dropped the master's first access
       after the second release, so a write went to the old register or was lost with OKAY.
     - high
     - A hold that a stall started is no hold on an edge where the synchronized reset is still
       high, as in L22. It keeps no address phase there, so an access on that edge starts a
       hold of its own and is carried out.
     - bench ``fab_pulse``, ``access_after_second_reset``, run30
