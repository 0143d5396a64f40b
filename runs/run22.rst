run22: input-port registers aimed ahead of the mean (trial, failed)
===================================================================

Cause
-----

The measured table of release 1.1 (runs/measure_run16.txt) puts 2,009 of its 2,206 functional
hold buffers on paths from a port, 1,494 of them from ``sp_data``. The input budgets have a
hold bound of 0 at the mean arrival, which the SDC takes at the register nearest the mean, and
at FF the capturing edge register's late arrival stands about 35 ps after that register's
early one, with no reconvergence credit across the port. The tree step's port hook
(``flow/cts_ports.tcl``) aims every port register at the mean.

Trial
-----

A copy of the hook aimed groups that only capture inputs 25 ps (SS) and 18 ps (FF) ahead of the
mean, inside the 44.5 ps that sign-off allows a port register, and ran the tree step on run19's
placement. The 326 edge registers share ``u_ingest/edge_gate`` with 4 other registers, so the
hook gave them a gate of their own, as it does for small groups (design review L7). No
free-running node lay within 60 um of the gate, so the new gate stayed where it was created,
at the first register, driving all 326 registers on one unbuffered net:

.. code-block:: text

   [INFO FLW-0936] mvv ports: 326 of 330 registers behind u_ingest/edge_gate/gate/CLK on a gate of their own, u_ingest/edge_gate/gate_port1
   [WARNING FLW-0932] mvv ports: no free-running node within 60.0 um of u_ingest/edge_gate/gate/CLK
   [INFO FLW-0931] mvv ports: round 2 u_ingest/edge_gate/gate_port1/CLK 326 registers +1168.0 ps slow +662.5 ps fast spread 831.5 ps
   [INFO FLW-0934] mvv ports: farthest port register +1583.3 ps from its aim, +39.3 ps before

Setup after the step's repair read -1,552 ps, and the run was stopped before the global route.
The change was not kept. A gate of its own suits a few registers, not a whole branch. The next
attempt moves the edge gate's clock pin for all 330 registers, or builds the new gate's
subtree, and reaches a node upstream when none lies within 60 um.
