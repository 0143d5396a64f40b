MVV integration notes
=====================

MVV is one flat hard block of 241.056 x 152.280 um that abuts the motion
estimator (ME) along its north edge. Its surface and vector ports face the ME there, and the
AHB-Lite, clock, reset and scan pins sit on the south edge. What is seen at the pins is
specified in the MVV interface. Figures were measured on the final database of run23 (release
1.2) unless a run is named beside them; release 1.3's (run28) are named where they were
measured again.

Changes from release 1.4
------------------------

Release 1.5 is laid out again from RTL. The AHB register file keeps release 1.4's hold of an
access across a short fabric reset and repairs its case of a second reset that falls while an
access is held (MVV interface, section Where requests meet). The outline, the pins and their
order, modes, clocks and port budgets are unchanged, since the floorplan's inputs are. Every
cell is placed and routed anew, so the clock tree, the hold buffers and the scan chains'
order differ from release 1.4's: the eight chains hold 10,081 flops (1,261 in chain 3, 1,260
in the others, and the lockup latch in chain 0), ``scan_out[3]`` returns ``scan_in[3]``
inverted, and the tester's patterns must be generated again from the new chain order. The views were written from run30's database and read back within 3.8 ps of the netlist with SPEF (run30).

Release 1.4 was release 1.3's database with a functional ECO of eight cells in the AHB
register file, and chain 0 one flop longer than release 1.3's.

Changes from release 1.2
------------------------

Release 1.3 holds the design of release 1.2 on a smaller outline, sized from release 1.2's
netlist (see the MVV floorplan plan, section Floorplan), with a repair at the resets and
crossings. Function, ports, the ME's pin order, modes, clocks, port budgets and the scan chains'
make-up are unchanged. An integrator sees the repair around a reset of one domain (MVV
interface, sections Where requests meet and Reset of one domain alone). What the ME and the top
level place against has moved. The positions below are those of release 1.3's signed-off
database (run28), whose floorplan run25 to run27 share:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - outline (die)
     - 248.778 x 157.140 um
     - 241.056 x 152.280 um
   * - core
     - 244.458 x 152.820 um
     - 236.736 x 147.960 um
   * - north pins (M5)
     - slot 0 at x = 3.324 um, pitch 0.624 um, slot 388 at 245.436 um
     - slot 0 at x = 8.796 um, pitch 0.576 um, slot 388 at 232.284 um
   * - south pins (M5)
     - from x = 4.620 um at 0.720 um
     - from x = 5.244 um at 0.672 um
   * - surface banks SB0, SB1 (lower left corner)
     - x = 85.104, 130.356 um, y = 2.16 um
     - x = 81.270, 126.522 um, y = 2.16 um
   * - line buffers LB0/LB2, LB1/LB3 (lower left corner)
     - x = 203.148, 229.878 um, y = 2.16 and 45.36 um
     - x = 195.426, 222.156 um, y = 2.16 and 45.36 um
   * - M9 supply straps (pins)
     - 12 VSS and 11 VDD, first VSS at x = 5.36 um
     - 11 VSS and 11 VDD, first VSS at x = 9.20 um

The pin list, ``mvv_pins.csv``, gives every new pin position. The north edge is 7.7 um
shorter, so the ME's pins must move with MVV's. The y coordinates of the north pins follow the
lower die height (pin centres at y = 152.08 um).

Motion estimator side
---------------------

Pin list and its check
~~~~~~~~~~~~~~~~~~~~~~

The 389 north pins sit in the ME's order, one pin per slot, from slot 0 at the west end (MVV
interface, section Pin placement). The slot list is ``flow/pins_north.csv``. The flow places
the pins from it, and ``scripts/check_pins.tcl`` checks the routed database against it: each
slot must lie strictly east of the one before on the north edge, and every other signal pin
must be on the south edge.

.. code-block:: text

    openroad -no_init -exit -db build/flow/results/asap7/mvv/eco/6_final.odb scripts/check_pins.tcl

The hand-off pin list ``build/views/mvv_pins.csv`` gives every pin as placed in the final
database, one line each, with its edge, slot, name, layer and the centre of its shape in um
from the block's lower left corner. South pins are numbered from west to east. The ME owner can
compare it line by line with the ME's own list. ``make check-views`` runs the same script with
``MVV_PIN_LIST=build/views/mvv_pins.csv``, which then also holds the layer and centre of every
listed pin to the database.

.. code-block:: text

    edge,slot,pin,layer,x_um,y_um
    north,0,sp_data[0],M5,8.7960,152.0800
    north,1,sp_data[16],M5,9.3720,152.0800

Abutment
~~~~~~~~

Every north pin is an M5 shape 0.024 um wide and 0.4 um long that touches the north edge of
the outline. The pins sit at a 0.576 um pitch (slot 0 at x = 8.796 um, slot 388 at
232.284 um). The ME's pins must lie on the same x positions, also on M5, so that each pair is
joined by a straight M5 wire across the boundary. The block's obstructions reach the north
edge, so nothing of the ME may extend south of it.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside MVV, at SS
     - Clock
   * - ``sp_data``, ``sp_hdr``, ``sp_sof``, ``sp_valid``, ``vp_ready`` (in)
     - 356 ps of the 889 ps period, minimum 0
     - ``core_clk``
   * - ``vp_data``, ``vp_valid``, ``sp_ready`` (out)
     - 400 ps, minimum 0
     - ``core_clk``
   * - AHB-Lite inputs and outputs
     - 1.0 ns of the 2.0 ns period, minimum 0
     - ``fab_clk``

The budgets count from the mean arrival of the clock at MVV's port registers, not from the
clock pin. That arrival is the block's own insertion delay, measured from the clock pin with no
driver on it:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, port registers
     - 354.4 ps
     - 277.4 ps
     - 233.4 ps
   * - ``fab_clk``, port registers
     - 140.0 ps
     - 106.9 ps
     - 88.3 ps

So at SS an ME output must be valid at MVV's ``sp_data`` pins 533 ps (889 - 356) after the
``core_clk`` edge has reached MVV's port registers, which is 354.4 ps after it has
reached MVV's ``core_clk`` pin. The timing models carry this insertion delay in their arcs, so
the chip times the ports with them and needs no correction.

Handshake
~~~~~~~~~

Both ports follow the usual valid/ready rule (MVV interface, section Ports). A transfer happens
on every rising edge of ``core_clk`` at which valid and ready are both high. ``sp_ready`` and
``vp_valid`` come from registers, gated only by the synchronized core reset, so no path runs
from an MVV input to either of them within a cycle. ``vp_ready`` acts on MVV's output register
in the cycle in which it is high. The ME may hold ``sp_valid`` high while ``sp_ready`` is low.
When ``core_rst_n`` falls, ``sp_ready`` and ``vp_valid`` fall after the second rising edge of
``core_clk`` that follows, so transfers on those two edges complete and none completes after
them.

Top level
---------

Clocks
~~~~~~

``core_clk`` and ``fab_clk`` enter on the south edge and are asynchronous to each other. Each
has its own tree inside MVV, which starts at the pin, so the chip balances its own tree to
MVV's insertion delay. Over all registers, ``scripts/check_clock.tcl`` reads on ``mvv.spef``,
with the 5% derate, the late arrival of the rising edge at SS and the early one at FF:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, 0.63 V, 100 C: least, mean, most
     - FF, 0.77 V, 0 C: least, mean, most
   * - ``core_clk``
     - 375.3, 405.3, 424.9 ps
     - 210.8, 226.4, 240.7 ps
   * - ``fab_clk``
     - 189.3, 195.7, 211.0 ps
     - 91.9, 96.0, 105.1 ps

The timing models give the shortest and longest path of each tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin (``core_clk`` at SS
280.1 and 433.2 ps for the rising edge in release 1.3, run28; 258.6 and 388.5 ps in run23). The view script leaves these as
``write_timing_model`` writes them. The SRAM macros' clocks come from a clock gate in each
wrapper, outside the registers' balance; on the tree step's estimate the line-buffer macros'
clocks arrive 84 to 102 ps before the register mean at SS.

Hold at MVV's pins and inside it is met with +1.7 ps at worst (FF, run28). Timed flat at a top,
hold inside a block has read 4 to 6 ps worse than in the block alone (``signoff help closing``,
section asap7 at 20,000 cells and more); this has not been measured for MVV, since no top exists, and a chip that
times MVV flat should look for it.

Resets
~~~~~~

``core_rst_n`` and ``ahb_hresetn`` are active low and may be asserted and released at any time.
Each is synchronized inside, so the chip needs no synchronizer for them, and it leaves their
arcs in the timing models untimed (``set_false_path -from``), because inside MVV their paths are
held only to the crossing bound. Either domain may be reset alone (MVV interface, section Reset
of one domain alone). An AHB-Lite access may start on the first ``fab_clk`` edge after
``ahb_hresetn`` rises, and it then gets up to two wait states (MVV interface, section Where
requests meet). With ``test_mode`` high the synchronizers are bypassed and the pins drive the
reset nets directly.

Supply straps
~~~~~~~~~~~~~

The supply pins are the block's M9 straps, and the chip's grid must land on them. M9 runs
north to south and M8 east to west, both 1.6 um wide at a pitch of 21.6 um, with a VSS and a
VDD strap 3.2 um apart in each pitch (``flow/pdn.tcl``). An M7 strap of 0.544 um lies under
each M9 strap. The floorplan step places as many pairs as fit in the core. Because pdngen
takes the offset as the centre line of the first strap, the set stands 7.04 um from the west
edge of the core and 8.90 um from the east edge, and 6.00 um from the south edge and 7.56 um
from the north edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - First, um
     - Last, um
   * - M9 (pins)
     - VSS
     - 11
     - x = 9.20 to 10.80
     - x = 225.20 to 226.80
   * - M9 (pins)
     - VDD
     - 11
     - x = 12.40 to 14.00
     - x = 228.40 to 230.00
   * - M8
     - VSS
     - 7
     - y = 8.16 to 9.76
     - y = 137.76 to 139.36
   * - M8
     - VDD
     - 7
     - y = 11.36 to 12.96
     - y = 140.96 to 142.56

The M9 straps run from y = 2.151 to 150.129 um. The M8 VSS straps run from x = 9.20 to
226.80 um and the VDD straps from x = 12.40 to 230.00 um.

MVV is held to a static drop of 3% on each rail, with 3 mW for each 64x256 macro and 1 mW for
each 256x64 macro, fed at the M9 pins as ideal sources. Sign-off of release 1.3 (run28) read
1.89% (13.2 mV) on VDD and 2.65% (18.5 mV) on VSS over the workload at TT, both in the surface
banks' channel, which leaves 1.11% of VDD and only 0.35% of VSS for the chip's grid and bumps
down to the M9 pins. MVV drew 63.92 mW at TT over the workload in that run. Release 1.2's
larger outline read 1.34% and 1.32% (run23).

Keep-outs
~~~~~~~~~

The LEF covers M1 to M9 with one obstruction each, from x = 2.16 to 246.618 um over
the full height, so the chip routes nothing across MVV, not even on M8 and M9. The
threshold-voltage implant layers are obstructed over the same area. Only the strips of 2.16 um
along the east and west edges are left free.

Scan
~~~~

Scan shift runs at 200 MHz with ``test_mode`` and ``scan_en`` high, and both pins must be low in
functional operation. The eight chains are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - ``scan_out``
   * - 0
     - 1,251
     - ``fab_clk`` for the first 215, then ``core_clk``
     - inverted
   * - 1, 4, 5
     - 1,250, 1,250, 1,252
     - ``core_clk``
     - true
   * - 2, 3, 6, 7
     - 1,251, 1,251, 1,249, 1,251
     - ``core_clk``
     - inverted

Chain 0 passes from ``fab_clk`` to ``core_clk`` through one lockup latch, ``scan_lockup_0``
(DLLx1, clocked by ``fab_clk``). The shift constraints time both clocks as one 200 MHz clock
across that latch, so the tester drives them in phase.
Inverted means that a chain holds an odd number of inverting scan flops (SDFH has only QN).
Chain lengths are from the flow's ``scan_chains.txt`` report, and the polarity from the shift
simulation of ``make own-checks`` on run23's final database. The tree step chooses each
chain's order again after the tree is built, in order of clock arrival, so the order of the
flops in a chain is the one in ``mvv.v``, not the placement's.

Views
-----

``make views`` writes the views into ``build/views`` from the final database, and
``make check-views`` reads each of them once with the tool that takes it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mvv.gds``
     - layout, with the ASAP7 cells as references. The SRAM cells are empty, because the kit
       ships no layout for them.
   * - ``mvv.lef``
     - abstract: outline, every signal pin on M5, the supply pins on the M9 straps, and one
       obstruction per layer
   * - ``mvv_SS.lib``, ``mvv_TT.lib``, ``mvv_FF.lib``
     - timing models at the kit's corners, with the longest clock-to-output arcs
   * - ``mvv_SS_min.lib``, ``mvv_TT_min.lib``, ``mvv_FF_min.lib``
     - the same with the shortest clock-to-output arcs, for hold
   * - ``mvv.v``
     - final netlist, with scan, the clock tree, fill and taps
   * - ``mvv_pg.v``
     - the same with supply pins, for LVS at the top
   * - ``mvv.spef``
     - parasitics of the final database
   * - ``mvv_func.sdc``, ``mvv_shift.sdc``
     - stand-alone constraints of each mode, generated from ``constraints/``
   * - ``mvv_pins.csv``
     - every signal pin with its edge, slot, layer and centre

The corners are those of the kit's Liberty files that sign-off reads, SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The SRAM views are typical only (0.70 V, 25 C),
and every corner uses them with a derate of 10%, so every figure through a macro is an
estimate. ASAP7 has one set of extraction rules, so ``mvv.spef`` serves all three corners, as
it does in sign-off, whose own extraction held the same parasitics on run10, net for net, apart
from the escaping of names.

Each timing model is written in an OpenROAD session with only its own corner loaded, from
``mvv_func.sdc``. That file has no driver on any input, because ``write_timing_model`` counts
a driver into every arc, and its port delays stand against the clock pins. A budget against a
register's clock pin had added up to 28 ps (run10) to the clock-to-output arcs at SS.
``write_timing_model`` leaves out ``set_timing_derate`` and writes one
clock-to-output arc per output. The view script therefore moves each arc by what the 5% derate
(and 10% on the SRAMs) changes at its port, and writes the shortest derated clock-to-output
into the ``_min`` file. In OpenSTA both are read for one corner:

.. code-block:: text

    read_liberty -corner SS -max mvv_SS.lib
    read_liberty -corner SS -min mvv_SS_min.lib

The derates are inside the models, so the chip sets a derate of 1.0 on the MVV instance. A
chip that reads only ``mvv_CORNER.lib`` gets setup and input hold as the full netlist has them,
but takes the longest
clock-to-output for hold at MVV's outputs, which was up to 343 ps (run10) later than the
shortest at SS.

``make check-views`` compares, at each corner, the worst setup and hold slack at every port of
the models in an empty top with those of ``mvv.v`` and ``mvv.spef``, both under the port
constraints of ``mvv_func.sdc``. The tolerance is 5 ps. The reset pins are left out, because
their paths are under the crossing bound, which a model cannot carry. The worst difference was
4.6 ps at SS (``ahb_hrdata[8]``, rising), 3.9 ps at TT (``ahb_hrdata[4]``, rising) and 4.4 ps
at FF (``ahb_hrdata[8]``, falling), each in setup (run23; 3.7, 3.1 and 2.8 ps in release 1.1).
On release 1.3 (run28) it was 2.9 ps at SS, 2.5 ps at TT and 2.4 ps at FF, each at
``vp_data[58]`` (rising, setup); the AHB read-data outputs were not traced again there. The
margin to the 5 ps tolerance is thin, so a later change in the models or the block can make
this check fail without a fault in the views.

The difference comes from the AHB read-data outputs, whose BUFx2 drivers sit 31 to 36 um
north of their pins and carry the heaviest hand-off load (10 fF). It was traced on release
1.2's views, at SS, for the worst port, ``ahb_hrdata[8]`` (rise, +4.58 ps):

.. list-table::
   :header-rows: 1

   * - Part
     - ps
     - Cause
   * - load step
     - +3.91
     - ``write_timing_model`` puts the 10 fF on the driver pin. In the netlist it sits at the
       far end of a 36 um wire of 1,214 ohm, so the load costs 29.86 ps there (18.50 ps in
       the buffer, 11.36 ps in the wire) against 25.96 ps in the model's table.
   * - derate shift
     - +0.68
     - the view script measures the derate's shift after ``write_timing_model``, when the
       port nets no longer carry their SPEF, so 5% of the 13.56 ps of port wire is missing
       from the shift.

The clock insertion, the output delay, the load and the table interpolation agree on both
sides to 0.001 ps. The next ports (``ahb_hrdata[4]``, ``[11]``, ``[12]``, ``[14]``, all
4.1 to 4.6 ps) have the same cause, and the difference follows the wire resistance times the
load. Outputs whose buffer stands 2 um from its pin read about 0.3 ps. The hold checks show
the same error with the opposite sign (down to -3.35 ps on ``ahb_hrdata[4]``). A chip that
times MVV from the models therefore sees the AHB read-data outputs up to 4.6 ps early at SS,
well inside their 1.0 ns budget. Measuring the shift before ``write_timing_model`` would
remove the smaller part. It has not been tried.
