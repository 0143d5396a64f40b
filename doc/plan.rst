MVV specification
=================

MVV validates the motion vectors that the motion estimator (ME) of an 8K frame-rate converter
finds in periodic picture content. For every 8x8 block and direction the ME sends a 16x8 SAD
surface and a header. We measure how similar the surface is to itself at a set of lattice
offsets, find its minima, and when the surface looks periodic we pick the candidate that best
agrees with the neighbouring vectors. The validated vector goes back to the ME at most 36
cycles after the surface's first row, and a new surface is accepted every 8 cycles.

The block is one flat level, ``mvv``, on ASAP7, built with OpenROAD-flow-scripts and our own
hooks. The ports, pin slots, formats and registers are in the interface specification
(MVV interface). This document gives the function, the micro-architecture, the floorplan and
the budgets.

Rates and sizes
---------------

A 7680x4320 field has 960 x 540 = 518,400 blocks. Both directions at 120 fields per second
need 2 x 518,400 x 120 = 124.4 M surfaces/s. At 1.125 GHz and one surface every 8 cycles we
accept 140.6 M/s, which leaves 13% for gaps in the ME's stream.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``core_clk``
     - clock
     - 889 ps (1.125 GHz), setup uncertainty 27 ps, hold 8 ps
   * - ``fab_clk``
     - clock
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``, uncertainty 60 ps
   * - ``core_rst_n``
     - reset
     - active low, both edges synchronized to ``core_clk`` by ``mvv_reset_sync``
   * - ``ahb_hresetn``
     - reset
     - active low, both edges synchronized to ``fab_clk`` by ``mvv_reset_sync``
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 5.0 ns (200 MHz), eight chains

Every flop resets synchronously from its domain's synchronized reset, because no ASAP7 scan
flop has an asynchronous reset. The synchronizer itself is two plain flops, so both edges of
the reset are synchronized. With ``test_mode`` high the reset pin drives the reset net
directly through a mux, which gives the scan patterns control of reset.

The synchronized core reset also gates ``sp_ready`` and ``vp_valid`` at the pins. Both ports
therefore close just after the ``core_clk`` edge at which the logic enters reset, and the ME
never sees them change at another phase of the clock.

Function
--------

Row r (0 to 7) and lane c (0 to 15) of a surface hold SAD S(i) at raster index i = 16r + c,
for the candidate vector V(i) = (cx + c - 8, cy + r - 4), computed in 11-bit two's
complement. All arithmetic is integer and truncating. The reference model
(``model/mvv_model.py``) is bit-exact with the RTL.

Periodicity
~~~~~~~~~~~

The network works on t(i) = S(i) >> 4, 12 bits. For a lattice offset (dy, dx) it sums the
absolute difference of t(r, c) and t(r - dy, c - dx) over every pair inside the surface, and
divides by the pair count (8 - dy)(16 - \|dx\|), rounding down, which gives a 12-bit mean. The
parameter ``N_OFFSETS`` (8 to 16) takes the first entries of this table.

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - (dy, dx)
     - 0,1
     - 0,2
     - 1,0
     - 0,3
     - 0,4
     - 2,0
     - 0,5
     - 0,6
     - 3,0
     - 0,7
     - 0,8
     - 4,0
     - 1,1
     - 1,-1
     - 2,2
     - 2,-2

The best offset k is the one with the smallest mean (the lower index on a tie), and M is its
mean.

Minima
~~~~~~

The global minimum G sits at index g (the lower index on a tie). The ring minimum R is the
smallest SAD at a Chebyshev distance of 2 or more from g, that is with \|r - r_g\| >= 2 or
\|c - c_g\| >= 2. L counts the positions whose SAD is strictly below that of each of their up to
eight neighbours inside the surface (three at a corner, five on an edge).

Resolver
~~~~~~~~

The resolver adds a distance penalty to each SAD. It has up to four predictions:

* above, the validated vector of block (x, y - 1) from the line buffer,
* above-right, that of block (x + 1, y - 1), which also needs x + 1 < WIDTH,
* temporal, from the header, present when header bit 63 is 1,
* left, the raw best V(g) of the most recent surface of the same direction whose first pass
  finished, present when that surface was block (x - 1, y).

A line-buffer entry is present when y >= 1 and the block row stored in it is y - 1. A dropped
surface never finishes its first pass, so it is never a left prediction.

D(i) is the smallest L1 distance from V(i) to a present prediction, or 0 when none is
present. The cost is min(S(i) + ((LAMBDA x D(i)) >> 2), 65535), and the resolver's choice is
the lowest cost, with the lower index on a tie.

For example, take a surface centred at (0, 0) with only the temporal prediction (-4, 0)
present and LAMBDA = 4. Candidate i = 16 x 4 + 4 = 68 has V = (-4, 0), D = 0 and keeps its
SAD. Candidate 76 has V = (4, 0), D = 8 and pays 8. With equal SADs of 100 at both, the
resolver picks 68.

Decision
~~~~~~~~

The surface is periodic when M <= PER_THRESH, R - G <= MARGIN and L >= MIN_COUNT. A periodic
surface returns the resolver's choice and the period (dx, dy) of offset k. Any other surface
returns V(g) with a period of zero. The confidence is min(R - G, 255). The returned vector is
written to the line buffer at (x, y) for the next block row.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingest and banks
     - ``mvv_ingest``
     - edge and lane registers, framing, surface ids, bank writes, second-pass grant and reads
   * - History
     - ``mvv_history``
     - t of the four rows above the current one
   * - Periodicity network
     - ``mvv_period``
     - per-offset row sums, accumulators, exact division, best offset
   * - Minima
     - ``mvv_minima``
     - G, g and L in the first pass, R in the second
   * - Context queue
     - ``mvv_context``
     - header and first-pass results of the 16 surfaces in flight, left prediction
   * - Resolver
     - ``mvv_resolver``
     - distance penalties and the lowest-cost choice
   * - Line buffer
     - ``mvv_linebuf``
     - four 256x64 macros, previous block row of both directions
   * - Decision
     - ``mvv_decision``
     - periodic rule, vector word, line-buffer write
   * - Output queue
     - ``mvv_outq``
     - four vector words, output register
   * - Registers
     - ``mvv_regs``
     - AHB-Lite slave on ``fab_clk``
   * - Crossings
     - ``mvv_cdc``
     - set handshake, error levels, status, vector count

The SRAMs, clock gates and synchronizers sit behind the wrappers ``mvv_sram_64x256``,
``mvv_sram_256x64``, ``mvv_clock_gate``, ``mvv_sync`` and ``mvv_reset_sync``. Every unit
clocks its registers through its own ``mvv_clock_gate``, an ASAP7 ICG cell whose test enable
is ``scan_en``. Each SRAM wrapper gates its macro's clock on the chip enable in the same way,
because a macro draws its clock-pin energy on every edge, enabled or not. In the workload the
surface banks are enabled in every steady cycle and the line-buffer macros in 6.0 to 6.5% of
them.

The first pass runs on the rows as they arrive. The second pass reads the surface back from its
bank. Cycles count from the acceptance of row 0, at full rate with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 7
     - rows accepted
   * - r + 1
     - edge register, in pin order
   * - r + 2
     - lane register, SAD write of row r, history shift, first-pass units take row r
   * - 7
     - second-pass grant, as row 7 is accepted
   * - 9
     - line-buffer read of above and above-right
   * - 10 to 17
     - second-pass reads of the same bank
   * - 11
     - resolver takes the predictions and the header from the context queue
   * - 12
     - first-pass G, g and L final, left prediction fixed in the context queue
   * - 12 to 19
     - readback register
   * - 13
     - minima unit takes g from the context queue for the ring mask
   * - 13 to 20
     - late copy of the readback row, which the minima unit and the resolver share
   * - 18 or earlier
     - network result in the context queue

The later stages, with the fixed latencies of the units:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 17
     - network result (eight cycles after row 7 reaches the lane register)
   * - 25
     - ring minimum final (six cycles after readback row 7)
   * - 24
     - resolver choice final (five cycles after readback row 7)
   * - 26
     - resolver result offered to the decision, held since cycle 25
   * - 28
     - decision pushes the vector into the output queue and writes the line buffer
   * - 29
     - ``vp_valid``

The bench measures 29 cycles from the acceptance of row 0 to ``vp_valid`` in its workload
run, which leaves 7 of the 36 cycles in reserve.

The ring mask needs g, which is final one cycle before the minima unit takes it, because the
grant comes no earlier than the acceptance of row 7 and g is final five cycles after it. The
left prediction comes from the previous surface of the same direction, whose g is final by
cycle 4 even when one direction arrives back to back. No other surface of that direction can
finish its first pass between the grant and this surface's own, so the context queue gives the
resolver the left prediction at cycle 11 from the last finished surface of the direction, the
same one that the first-pass write takes at cycle 12. Once the surface's own first pass has
finished, an entry flag makes port A read the entry instead.

The distance penalties do not depend on this surface's SADs. The resolver forms every lane's
nearest present distance for row r in cycle 12 + r, so the penalty is ready when the late copy
of readback row r arrives in cycle 13 + r, and no SAD waits in the resolver. Because
LAMBDA >= 0, the product of LAMBDA with the smallest distance is the smallest product, so each
lane multiplies only its nearest distance, by LAMBDA in Booth radix 4 (five rows of 0, D or 2D)
beside the SAD. The choice is final at cycle 24, and the result is held to cycle 26, where the
decision takes it together with the ring minimum.

Memories and queues
-------------------

Surface s goes to bank s mod 2, slot (s / 2) mod 8, address 8 x slot + row. Its id is
s mod 16. A row is accepted only when its write cycle on its bank is free, and a row never
waits inside the block. Because ``sp_ready`` is a register and a row is written two cycles
after its acceptance, a second pass is granted three cycles before its first read. At full
rate each bank then alternates 8 write cycles and 8 read cycles, so the grant costs no
latency. The reader has priority, and the writer holds ``sp_ready`` low on a conflict.

A second pass is granted only with an output-queue entry reserved, so nothing behind the
SRAMs ever stalls, and at most one second pass runs at a time. A surface is in flight from its
row 0 until its vector enters the output queue, and at most 16 are in flight. The context
queue holds each in-flight surface's header, first-pass results and left prediction in flops.

The row count restarts on every ``sp_sof``. A row that arrives without ``sp_sof`` when a surface
should start is taken and dropped. A surface cut short by an early ``sp_sof`` is dropped too,
returns no vector and gives up its id to the new surface. Both set the sticky frame error.
After a core reset the block drops rows until the next ``sp_sof`` without setting it.

Line buffer
~~~~~~~~~~~

The line buffer holds both directions' entries for the row above, two columns to a word.
For word w = x >> 1, direction d uses macro LB(2d + w mod 2) at address w >> 1, with the
even column in bits 31:0 and the odd one in bits 63:32. Above and above-right are then read
in one cycle. An entry holds the vector in bits 21:0 and the block row y in bits 31:22. An
empty entry is all ones, whose row field (1023) never equals y - 1.

A word is written when its odd column is decided, when the row's last column (x = WIDTH - 1) is
decided, or when the next decided block of its direction lies in another word or row. The
last-column test uses the WIDTH with which the block's own surface was processed, taken when the
decision is pushed, because the core can take a new set before the block's word is written. A
column not decided since its word was last written is written as an empty entry. A word is never
written before both of its columns of the current row are settled, so a read never sees the
current row. When a read and a write meet on one macro, the read goes first and the write waits
a cycle. After a core reset all four macros are cleared in 256 cycles, and ``sp_ready`` stays
low until that is done.

For example, with WIDTH 8 and one direction at full rate, block (x, y) starts 64 cycles after
block (x, y - 1). The latest decision whose word it reads is that of block (x + 2, y - 1),
which started 48 cycles earlier and pushed its vector in its own cycle 28. That word is
written by cycle 32 of that block, 16 cycles before block (x, y) starts and 25 cycles before
its line-buffer read in cycle 9.

In general a word written at a decision reaches its macro 23 to 25 cycles after the second-pass
grant of the deciding surface, and a read comes two cycles after the grant of its own surface,
with one second pass at a time. Counting only the surfaces that return a vector, a read
therefore sees every word written at the decision of a surface three or more places before its
own. A read sees a word when its own grant comes 24 or more cycles after the grant of the
deciding surface, and misses it when the grant comes 21 or fewer cycles after, because the read
goes first when the two meet. For the surfaces one or two places before its own, it therefore
depends on when its grant comes, for example after a gap in the rows. The reference model makes
every write visible to the next surface, so outside this rule the model and the RTL may differ.
Full block rows in raster order with WIDTH 8 or more never come that close, as the example
shows.

Control and crossings
---------------------

The AHB-Lite registers live in the ``fab_clk`` domain (MVV interface, section Registers).
APPLY copies the register set into the applied set, a fabric register that a fabric reset
returns to the reset values. A four-phase handshake moves the set to the core through a
transfer register, which has no reset, is loaded from the applied set when a handshake starts
and holds while it runs. A pending request stops the next row 0 from being accepted, never a
row inside a surface, and the core takes the set once the surfaces in flight have drained.

The core's set-valid flag clears in its reset. The fabric sees that two ``fab_clk`` edges later
and starts the core's own request at once, while the core is still in reset. The core takes the
set once its reset has ended, and the line buffer clear runs beside it. An APPLY that arrives
during this request is kept pending and starts a second handshake once the first has completed,
so the core ends with the last set applied. APPLY_BUSY covers only a pending APPLY and a
handshake that an APPLY started.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - set request, core request, error acknowledges
     - fab, core
     - core, fab
     - two-flop synchronizer (``mvv_sync``)
   * - transfer register, 64 bits
     - fab
     - core
     - qualified by the synchronized request
   * - error levels (frame, header), core ready, idle
     - core
     - fab
     - two-flop synchronizer
   * - vector count, 8-bit Gray code
     - core
     - fab
     - two-flop synchronizer per bit
   * - ``core_rst_n``, ``ahb_hresetn``
     - pin
     - core, fab
     - reset synchronizer

Error events are levels that the fabric acknowledges, so a reset of either side leaves no false
edge. The fabric keeps the 32-bit vector total itself. While it is counting, it adds the
modulo-256 difference of successive synchronized Gray samples, up to and including the sample in
which it first reads core ready low, and that sample stops the counting. The first sample after
a fabric reset, and the first with core ready high again, only set the base. The Gray counter
steps one core cycle after each transfer on the vector port, from a flag that the output queue
registers beside the vector pins, so that ``vp_ready`` never reaches the counter across the die.

The constraints hold every path into a synchronizer to the crossing bound of 889 ps. A core
reset closes the vector port after the second ``core_clk`` edge after ``core_rst_n`` falls, so
the last count step can come on the third edge. The core ready level that crosses to the fabric
falls on the fifth edge, two core cycles (1.78 ns) after that step, which is more than the
crossing bound on either path. The fabric therefore reads the last step together with the ready
fall or before it, and adds it. The Gray counter clears 12 core cycles after the core reset is
released. That is more than the crossing bound plus two ``fab_clk`` periods with their
uncertainty (4.06 ns) after the ready fall, by which time the fabric has taken ready low even
after a metastable first sample, so it never takes the cleared count as a step.

Test
----

Every unit has full scan and clock gates. ``flow/scan_swap.tcl`` swaps every flop for a scan
flop after synthesis, and ``flow/scan_stitch.tcl`` stitches them after global placement into
eight chains of near-equal length, ordered by place. Once the clock tree is built,
``flow/scan_reorder.tcl`` keeps each chain's flops and ends but chooses its hops again, in
clock order, so that few shift hops launch on an early branch into a late one (runs/run20.rst).
A chain that holds both domains changes domain once, through a lockup latch, and no chain ends
on a synchronizer's first stage. Each
``scan_out`` port has a buffer of its own. The flow's constraints leave ``scan_en`` free, so
that its net is buffered like any other and the shift paths get hold repair, while sign-off
holds it in each mode.

Size
----

The parameter ``N_OFFSETS`` moves the size most. The first synthesis at 12 offsets gave
85,250 cells, with about 2,580 cells for each offset of the network and 32,238 for the
resolver, whose 16 lanes form four L1 distances, a minimum, a LAMBDA product and a saturating
add every cycle. We therefore set ``N_OFFSETS`` to 8, the value of 8 to 16 whose total comes
nearest the estimate of 50,000 cells. The function is not cut and nothing is padded.

After release 1.1 the resolver's restructure (Resolver, and the design review's row L11)
took the flow's synthesis from 74,146 to 68,679 cells at eight offsets, the resolver from
31,309 to 25,289 (commit 74cd693, with the Booth coding's top digit read as 0, design review
row L15). The total is still above 50,000, and each further offset adds about 2,580
cells, so ``N_OFFSETS`` stays 8, the value of 8 to 16 nearest the estimate.

.. list-table:: Synthesized cells at eight offsets (run02)
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
   * - ``mvv_period``
     - 17,000 at 12 offsets
     - 21,497
   * - ``mvv_resolver``
     - 11,000
     - 32,424
   * - ``mvv_minima``
     - 6,000
     - 7,288
   * - ``mvv_history``
     - 3,000
     - 1,544
   * - ``mvv_ingest``
     - 1,500
     - 2,747
   * - ``mvv_context``, ``mvv_outq``
     - 4,500
     - 6,118 + 636
   * - ``mvv_decision``, ``mvv_linebuf``
     - 2,000
     - 664 + 1,365
   * - ``mvv_regs``, ``mvv_cdc``
     - 2,500
     - 547 + 902
   * - total, with the six macros
     - 50,000
     - 76,003

Floorplan
---------

The outline is sized from the netlist of release 1.2 (flow synthesis of commit 74cd693, run23)
as (cell area + macro area) / 0.46 at 1.6:1 with the long edge north. At the floorplan that
netlist holds 10,157 um2 of standard cells with their scan flops and 5,921 um2 of macros, as
``flow/floorplan.tcl`` counts them, 16,079 um2 in all. This gives a core of 236.736 x
147.960 um (4,384 sites and 548 rows), and with the 2.16 um margin on each side a die of 241.056 x
152.280 um (36,708 um2). The starting utilization is then 45.90%. These figures are fixed in
``flow/config.mk``, so that a later netlist cannot move the outline that the top level and
the ME place against.

Release 1.2 kept the outline of RTL freeze (244.458 x 152.820 um), and after its area
recovery the same cells started at 43.0%. The recovered area then went into white space,
mostly a band along the north edge and the south-west corner, where placement at its 0.60
target density left cells only around the pin registers and the AHB logic. The new outline
takes 2,331 um2 out of the core. The band along the north edge stays as the fan-in of the 389
north pins to the edge registers and the regather, whose wires run east to west there. The
south-west corner keeps the AHB registers and the crossing next to their pins, and the
narrower die moves the first bank 3.8 um closer to them.

The 389 north pins sit at a pitch of 12 M5 tracks (0.576 um, 0.624 um in release 1.2), the
largest multiple of the 0.048 um track pitch at which they fit between 1 um inside each end
of the core, and they are centred on the edge. The 108 south pins sit at 14 tracks
(0.672 um) between the west end and the first bank. The data flows from the north pins
southward, and the macros sit on the south and east edges with their pin edges facing
channels.

.. code-block:: text

    north:  sp_data (interleaved)  sp_hdr  sp_sof/valid/ready      vp_data/valid/ready
    +------------------------------------------------------------------------------+
    | edge registers in pin order                                  | output regs   |
    | regather to lane order, lane register, history, minima       | decision,     |
    | periodicity network     | resolver    | context queue        | output queue  |
    | (lanes west to east)    | over the banks' channel            |---------------|
    | AHB regs, CDC | SB0 (MY) | 12 um | SB1 (R0) |                 | LB2 | LB3     |
    |               |          |channel|          |                 | LB0 | LB1     |
    +------------------------------------------------------------------------------+
    south:  ahb_*, clocks, resets, scan (western third)

The two 64x256 banks (33.25 x 46.8 um) stand at the middle of the south edge, mirrored so
that their pin edges face each other across a 12 um channel. Matching write-data pins then line up across the
channel, and the readback register sits in it. The four 256x64 macros (16.72 x 42.0 um) form
two mirrored pairs in the south-east corner, forward (LB0, LB1) below backward (LB2, LB3),
with a 10 um channel between the pin edges of each pair. The column above them holds only the
decision, the output queue and the output registers. The context queue sits over SB1 beside
the resolver. The south pins end before the first macro that is flush with the south edge.
Macros are placed by query in ``flow/macros.tcl``, flush with the edges, on the placement
grid.

The final database must stay at or below 52% utilization (cells and macros over the core
area). That leaves 6 points over the 46% start, or 13% more cell area, for taps, the clock
tree and timing repair.

Power and routing
-----------------

Signals route on M2 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5
and M6 stripes at a 5.4 um pitch, and M8 and M9 straps at a 21.6 um pitch, with a macro
grid of M5 stripes over the SRAMs' M4 supply pins. pdngen joins M6 to M8 only through a
crossing layer, so each M9 strap has an M7 strap of 0.544 um right under it. These sit on the
M7 tracks that the via stacks would block anyway, and leave the other M7 tracks to signals.
The M9 straps are the block's supply pins. The static drop is at most 3% on each rail, with 3 mW for each 64x256 macro and
1 mW for each 256x64 macro (estimates).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 0.63 V, 100 C
   * - ME inputs (``sp_*`` in, ``vp_ready``)
     - 356 ps outside, so the edge register is next to the pins
   * - ME outputs (``vp_*`` out, ``sp_ready``)
     - 400 ps outside, from a register next to the pins
   * - AHB-Lite
     - 1.0 ns each way of the 2.0 ns period
   * - SRAM
     - 218 ps clock to data and 50 ps setup and hold, each with the 10% derate of a
       typical-only view
   * - core stage
     - about 600 ps of logic at placement

A core stage has 889 ps. Setup uncertainty takes 27 ps, the scan mux about 20 ps and 5% OCV
about 40 ps on a 600 ps path, which leaves some 200 ps for wires and the clock tree. The SRAM
read path is 218 x 1.1 = 240 ps to the macro pin, so the readback register sits next to the
banks in their channel. Port budgets count from the mean clock arrival at the port registers,
whose arrivals must stay within 30 ps of their mean. The tree builder balances by level, so
after it ``flow/cts_ports.tcl`` takes any group of port registers that lies more than 25 ps
from the mean to a node of the free-running tree whose arrival fits. A gated group moves by
its clock gate's clock pin, and a free-running register by its own clock pin. Before the arrival
balance, ``flow/cts_leaves.tcl`` moves a leaf buffer to the middle of its registers when any
of them reads above 72 ps of clock slew on the tree step's slow-corner estimate, or when the
middle of its registers lies more than 40 um from it, since the router may lay such a leaf
net on the lower metals, where the estimate is optimistic. The long wire then lies ahead of
the buffer and every register sees a sharp edge (60 ps at TT in sign-off; design review
L10). Each SRAM clock gate is placed at its macro's clock pin and
drives it through a buffer of its own. The arrival balance leaves the macros out, so they clock
50 to 120 ps ahead of the mean register arrival (run19), which suits their read paths and
needs no hold delay on their inputs.

The clock tree gets half of those 200 ps and the wires the other half. The tree spends its
share on skew and on the 5% derate of the branches that a launching and a capturing register
do not share. Between two units that unshared part is about half the insertion delay, so a
500 ps tree costs 0.1 x 250 = 25 ps of derate and leaves 75 ps for skew. ``fab_clk`` has
2.0 ns and room to spare, so its limits follow from the size of its tree instead. At the fast
corner the cells speed up more than the wires, and the limits scale by about 0.8 for skew and
0.6 for insertion, as the tree does between the corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew, slow
     - Insertion, slow
     - Skew, fast
     - Insertion, fast
   * - ``core_clk``
     - 75 ps
     - 500 ps
     - 60 ps
     - 300 ps
   * - ``fab_clk``
     - 50 ps
     - 300 ps
     - 40 ps
     - 180 ps

Both figures cover every flop and latch of a clock, leaving out clock gates and SRAMs, with
the late arrival of the active edge at the slow corner and the early one at the fast corner.
``scripts/check_clock.tcl`` measures them with one corner loaded, on the routed parasitics.

LVT is the base threshold voltage for flops and clock buffers. SLVT is used only where a path
needs it, for at most 25% of the cells.

RTL freeze
----------

The RTL is frozen at commit bd38f8c, the first whose register names survive synthesis
unchanged, so that sign-off's rtl check can match every register. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, named in its commit.
