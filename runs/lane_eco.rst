ECO on the routed lane
======================

The routed lane of ``loop_closure`` run B missed setup at SS by 16.7 ps
after extraction, on 24 endpoints, with hold met at FF and a clean
route.
The ECO stage (``make eco-lane``, ``flow/common/eco.tcl``) starts from
that final database and its SPEF and writes ``build/vfma_lane/eco/``
with the same files as the final stage, its timing reports at SS and FF,
and ``changes.rpt``, which lists every changed cell.

Cause
-----

Every failing path started at three loop select registers
(``l5_loop_sel[12]`` to ``[14]``) and ran about 40 cells through the
loop to ``u_loop.l6_*``, nearly all of them SLVT already:

.. code-block:: text

   Startpoint: l5_loop_sel[12]$_DFF_P_
   Endpoint: u_loop.l6_product_amount[2]$_DFF_P_
     2.32  209.27 ^ l5_loop_sel[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          1217.66   data arrival time
           -16.74   slack (VIOLATED)

Sizing and threshold swaps alone stopped at -12 ps on the global-route
estimates and -13.4 ps once routed, with the repair reporting that no
further step gained more than it cost.
The select registers had over 700 ps to spare at their own inputs, so
the miss was moved to the launch side.

Fix
---

The stage first moves each register that starts a failing path, and has
a tenth of the period in hand at its input and 30 ps of hold at its
outputs, from its leaf clock net to the net that feeds the leaf buffer.
It launches one buffer earlier, about 30 ps at SS.
The three select registers qualified, and the lane came to -9.2 ps once
their clock nets were routed and extracted.
Sizing and threshold swaps then ran on the extracted clock nets, and
reached -8.5 ps once routed.
A second pass, with buffering allowed because sizing left a miss,
resized 19 more cells and added no buffer.
Hold stayed above its 10 ps margin, so no hold repair ran.
Only the resized cells were legalized, with every other cell locked, and
only the nets whose pins changed or moved were routed again.

=============================  ===============  ===============
Figure                         Final (run B)    ECO
=============================  ===============  ===============
setup at SS, WNS               -16.74 ps        -8.77 ps
setup at SS, TNS               -129.83 ps       -13.30 ps
failing endpoints at SS        24               5
hold at SS                     +32.68 ps        +32.68 ps
setup at FF                    +411.87 ps       +411.89 ps
hold at FF                     +10.45 ps        +10.45 ps
SLVT share of logic cells      29.94%           29.78%
router DRC on the filled lane  0                0
area                           4,282 um2, 62%   4,285 um2, 62%
=============================  ===============  ===============

The SLVT share counts logic cells only (9,701 of 32,577 after the ECO),
without taps, decaps and fill.
The ECO changed 250 cells: 108 were resized, 139 were swapped to another
threshold voltage and 3 registers were moved to an earlier clock net.
No cell was added or removed.
The two routing passes touched 13 and 351 nets.

What failed or went unchecked
-----------------------------

Setup still misses at SS by 8.8 ps on five endpoints:

.. code-block:: text

   Startpoint: l5_loop_sel[16]$_DFF_P_
   Endpoint: u_loop.l6_product_amount[2]$_DFF_P_
            -8.77   slack (VIOLATED)

``l5_loop_sel[16]`` started no failing path when the registers were
chosen, and its outputs have 30 ps of hold, at the limit of the rule.
The next start register, ``u_addend.l5_product_amount[2]``, has 61 ps
in hand at its input, short of the tenth of the period that the rule
asks, and ``u_loop.l6_sig[51]``, which starts the last miss inside the
loop, has 17 ps.
A looser rule for the earlier launch moved 15 registers, loaded the
upper clock nets, delayed the rest of their subtrees and ended at
-24.3 ps.
Second and third rounds of sizing on the routed result gained nothing
(-6.2, -6.4 and -8.5 ps), since each gain was within the difference
between the global-route estimate and extraction, so the stage sizes
once.
The rest of the miss must be closed before the ECO, in the placement
and tree stages that run A passed with +7.5 ps.

Sign-off's placement, grid and routing checks passed on the ECO's DEF
and GDS (4, 7 and 6 items).
Its timing, DRC, LVS and equivalence checks were not run, and the
lane's views were not written from the ECO database.
The ECO's netlist was proved equal to the RTL that run B was built
from, with scan held off (``make equiv-lane`` on the ECO netlist).
The near path of the loop has changed in the RTL since then, so the
lane must be built again and the ECO run on that database.
