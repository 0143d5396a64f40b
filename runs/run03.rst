run03: first clock tree and global route
=========================================

Clock tree and global route of run02's placement (commit b71a758 RTL, hooks of 1e635fb),
8 threads. The run was stopped in the global route's antenna repair, so it has no detailed
route.

Clock tree
----------

The SRAM clock pins were taken off the net before ``clock_tree_synthesis`` and hung on the
nearest leaf after it::

    [INFO FLW-0923] mvv cts: u_ingest/bank\[0\].sram/macro clock on clknet_leaf_29_core_clk, nearest sink 3.1 um away
    [INFO FLW-0923] mvv cts: u_linebuf/g_macro\[0\].u_sram/macro clock on u_linebuf/u_select_gate/delaynet_3_core_clk, nearest sink 20.2 um away

After the tree, with propagated clocks and the SDC read again::

    [INFO RSZ-0046] Found 8087 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9087 hold buffers.
    worst slack max -38.41
    worst slack min -113.97

Two setup causes stood out in the path reports. The top's second-pass sequencer was clocked
through a clock gate whose enable included the grant, which comes from ``sp_sof`` through the
ingest logic late in the cycle (-38.4 ps at ``u_sequence_gate/gate/ENA``). And the network's
first stage lost 158 ps of skew: the ingest lane register was clocked at 578 ps and the
network flops at 421 ps, because the tree builder balanced the gated branches coarsely::

    578.4  578.4   clock network delay (propagated)      launch, u_ingest/row_data[212]
    420.6 1309.6   clock network delay (propagated)      capture, u_period/offset[6]...
                              -32.3   slack (VIOLATED)

Hold repair left -114 ps on scan inputs in the resolver, where chain neighbours sat on
different gated branches.

Fixes in run04 (d52adf4): the sequencer's ten flops run on the free clock, the tree is built
with ``-balance_levels``, and the scan stitcher keeps the flops of one clock gate together.

Global route
------------

No overflow, with 18.6% of the resources used::

    [INFO GRT-0096] Final congestion report:
    Total          5126302        952976           18.59%             0 /  0 /  0

The repair after global route left -21.1 ps on ``u_outq/u_control_gate/gate/ENA``, whose
enable takes the output-queue reservation from the same late grant. run05 (dd9a150) clocks the output queue's control flops freely. Hold repair at global route added
2,523 buffers and reached the 15 ps margin.

``repair_antennas`` then ran for more than 15 minutes. ASAP7 has no antenna rules and no
diode cell, so the flow now skips antenna repair. The share of GCells above 90% usage was
not measured, because the run stopped before writing ``5_1_grt.odb``.
