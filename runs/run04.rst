run04: level-balanced tree
==========================

Commit d52adf4: the sequencer on the free clock, ``-balance_levels`` in the tree builder and
scan chains grouped by clock gate. 6 threads. Stopped in the global route's antenna repair,
after run05 had passed it.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ``func``
     - run03
     - run04
   * - setup WNS after the tree and its repair (ps)
     - -38.4
     - -1.3
   * - hold buffers from the tree stage
     - 9,087, with -114 ps left
     - 8,228, all met at the 15 ps margin
   * - setup WNS after global route and its repair (ps)
     - -21.1
     - 0.0
   * - hold buffers from the global route stage
     - 2,523
     - 1,234

The last setup miss after the tree was ``u_outq/u_control_gate/gate/ENA``, the output queue's
clock gate, whose enable takes the reservation from the late grant. run05 clocks those flops
freely. Balancing the gated branches removed the 158 ps launch-capture gap of run03 and most
of the setup misses into the network.
