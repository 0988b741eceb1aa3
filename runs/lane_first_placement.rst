First placement of the lane
===========================

The lane's netlist had 25,778 cells, 2,324 registers and 3,344.1 um2 of
cells, with a synthesis slack of -665.9 ps.
The floorplan sized the core to 1,785 sites by 238 rows (96.39 x
64.26 um, 54.0%), inside a die of 98.55 x 66.42 um, which is 1.48:1.
All 354 signal pins lie on the north edge on M5 at a pitch of 0.240 um,
and the free band on M6 runs from 22.14 to 44.28 um.
Every one of the 2,324 flops became a scan flop, and the four chains hold
581 flops each.
The eight clock gates below the lane gate became 40 copies, each over at
most 64 flops.

Timing
------

Placement missed the target of -54 ps by far:

.. code-block:: text

   worst slack max -471.78
   tns max -86155.53
   worst slack min -12.35
   Design area 3674 um^2 59% utilization.

Every failing path runs through the loop, from ``l5_loop_sel`` to the
L6 registers (``u_loop.l6_product_amount``, ``l6_addend_amount``,
``l6_frame_exp``).
The worst passes some 50 cells, against the 28 levels that the plan
budgets for the loop:

.. code-block:: text

   Startpoint: l5_loop_sel[0]$_DFF_P_
   Endpoint: u_loop.l6_product_amount[3]$_DFF_P_
     66.46   66.46 ^ l5_loop_sel[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     ...
      0.03 1483.32 ^ u_loop.l6_product_amount[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
          -471.78   slack (VIOLATED)

The path is logic, not wire: placement recovered 194 ps of the synthesis
estimate and cannot recover the rest.
The loop's RTL has to come within its level budget before the lane's
placement can be judged against the target.
The trial global route found no overflow, and its tightest spot asked for
103% of what detailed routing fills easily, so the lane routes with a
third of M6 given up.

Abstract
--------

The lane's abstract must leave the free band on M6 open to the top.
An abstract of the shapes as drawn, taken before routing, left M1 to M6
open wherever no wire ran yet, and the bloated abstract blocked all of
M6.
The flow now writes the bloated abstract and cuts its M6 obstruction into
the parts below and above the band.

================  ========================  ======================
Abstract          M1 to M5                  M6
================  ========================  ======================
shapes as drawn   open between cell shapes  open between pins
bloated           blocked                   blocked, band included
bloated and cut   blocked                   blocked, band open
================  ========================  ======================

Not checked
-----------

The clock tree, routing, hold at FF, the drop in the lane's grid and the
early sign-off run were not run on this database.
