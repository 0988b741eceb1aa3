Lane flow at 1000 MHz
=====================

The lane's RTL of release 1.3 was laid out with the 1000 MHz constraints
(``constraints/vfma_lane.sdc``, commit ``dfbc1f0``) to find what the
layout flow alone can close.
The L6 accumulate loop (``u_loop.l6_*``) needs fewer logic levels, which
its restructure gives, so every figure here is split between the ends
of the loop and all other ends.
Each run was ``make place-lane`` and ``make cts-lane`` with
``THREADS=4``, restarting from the stage that changed.
Synthesis and global placement were those of the first run in every
trial, and the committed flow was carried on through ``make final-lane``.
The split comes from ``make end-groups-lane``, setup at SS with ideal
clocks on the placed lane and with the tree on the later stages.

Cause
-----

With the flow of release 1.3 the placed lane missed by 161.0 ps, the
loop first, and 242 ends outside the loop missed by up to 103.8 ps.
Repair at both stages follows the worst end, which is always in the
loop, and the tree stage's repair gives the slack of every other path
beyond its margin back as area and power.
The paths outside the loop were therefore left in the cells that
synthesis and global placement chose, many of them RVT.
At the tree stage the worst path into ``u_product.l3_pair_carry`` still
ran through RVT full adders:

.. code-block:: text

     3    2.6   94.4   89.0  673.1 v _56974_/SN (FAx1_ASAP7_75t_L)
     1    1.4   75.1   44.3  836.5 v _56984_/SN (FAx1_ASAP7_75t_R)
     2    2.1  104.1  123.6  960.2 v _56985_/SN (FAx1_ASAP7_75t_R)
     1    1.5   40.2   60.9 1021.0 v _56986_/Y (XOR2x1_ASAP7_75t_R)
     2    1.1   57.5   80.2 1101.2 v _56987_/SN (FAx1_ASAP7_75t_R)
                                    -30.8   slack (VIOLATED)

Synthesis maps 35.4% of its 30,197 cells to SLVT and 38.7% to RVT, and
global placement's timing-driven repair takes the SLVT cells from 10,679
to 7,968, so that release 1.3's flow placed the lane at 24.9% SLVT.
The paths outside the loop are logic alone: wire is 30 to 80 ps of each,
against 4 to 19 ps on the best wires, and the tree's derate between
launch and capture branches costs 14 to 22 ps more.

Fix
---

``flow/common/vt_upgrade.tcl`` takes the worst four paths into every end
under a margin and swaps each RVT cell on them to LVT, and then each LVT
cell to SLVT, until a round of paths finds nothing more to swap.
LVT is not capped, so the first step is free.
The second takes the ends outside the loop first and stops at the cap of
32% SLVT.
The twins share footprint and pins, so no cell or wire moves, and cells
kept from repair (the reset delay chains) or without a timing view in
the faster flavour (flops and clock gates) are left alone.
The placement stage now:

* returns every SLVT cell whose paths keep 40 ps to LVT with
  ``flow/common/vt_recovery.tcl``, whose floor each caller now sets (the
  ECO stage keeps 20 ps), which freed 409 cells,
* upgrades the paths under a margin of 20 ps, the derate that the tree
  adds between branches and that ideal clocks do not show,
* repairs to the same margin with threshold swaps among its moves,
* upgrades once more, because the repair buffers wide selects such as
  ``u_product.l2_mode_f64`` for the loop's ends and makes other paths
  late.

The tree stage upgrades the paths under its 10 ps margin after its
setup repair and before hold repair.
It also gives the RVT cells on the paths from ``stall`` to the lane
gate's enable their LVT twins (three cells), since these paths keep
slack in the lane alone but share one cycle with the stall register's
wire and the tree's insertion at the top.
The top's placement runs the same steps with no loop ends named.

Results
-------

Setup at SS in ps, hold at FF with the tree, and the SLVT share of the
logic cells.
Placed figures use ideal clocks and the placement estimate, and
tree-stage figures the estimate with propagated clocks.
The final row is the extracted final stage of the committed flow.

==========================  =============================  ===========================  =======  =======
Stage, flow                 Outside the loop: WNS, TNS,    Loop: WNS, TNS, ends         Hold FF  SLVT
                            ends
==========================  =============================  ===========================  =======  =======
placed, release 1.3         -103.75, -8,862, 242           -161.01, -10,939, 105        --       24.89%
placed, committed           -57.58, -2,727, 78             -119.33, -6,558, 102         --       30.71%
tree, release 1.3           -58.34, -848, 55               -92.17, -6,146, 105          +10.07   27.96%
tree, committed             -3.04, -5.6, 2                 -79.08, -3,980, 100          +10.24   28.81%
final, committed            -0.24, -0.24, 1                -73.36, -3,762, 100          +9.02    27.30%
==========================  =============================  ===========================  =======  =======

The two ends left outside the loop at the tree stage are
``u_product.l5_sig`` and ``u_product.l2_exp_base``, whose worst paths are
SLVT throughout, so only fewer logic levels or less skew can close them.
The ECO stage's later capture leaves ``u_product.l2_exp_base`` alone at
-0.24 ps on the final lane.
Global routing of the committed tree stage ended with no overflow on any
layer, and detailed routing with no violation.
``make check-vt-mix-lane`` on the final netlist gave
``PASS vt_mix: 27.30% of 33192 standard cells are SLVT (at most 32%)``.
The ECO stage's recovery at 20 ps returned only 524 cells, since most
SLVT cells now sit on paths within 20 ps of the period.
``make equiv-lane`` proved the placed netlist equal to the RTL,
``signoff run signoff/vfma_lane.toml --early`` on the placed DEF passed
its five checks, and ``make check-floorplan`` passed every item on the
placed lane and on the top placed with its views.

Trials on the way, each from the same global placement:

==================================================  ================  ================
Trial                                               Placed, outside   Tree, outside
                                                    the loop          the loop
==================================================  ================  ================
threshold swaps among the placement repair's moves  -101.8, -7,669    --
recovery at 40 ps and LVT to SLVT ahead of both     -98.8, -4,911     -61.5, -1,329
repairs, the cap reached in both
RVT to LVT first, and the tree's upgrade after its  -92.8, -5,459     -14.1, -14
repair
and a second upgrade after the placement repair     -57.6, -2,727     -3.0, -5.6
(committed)
==================================================  ================  ================

Ahead of the tree's repair the upgrade was wasted, since that repair
gave the slack back.
The router also has a setting by which a repair whose clock stays
missed goes on to close the ends within reach, which belongs among its
options in ``tools/`` and is not set there.
Tried once on the committed placement, outside the flow, it closed
every end outside the loop at the tree stage and took the loop to
-70.56 ps and -2,028 ps over 32 ends, but for 2,003 more cells
(35,164), 5% more cell area (4,620 um2, 63% of the core) and 33.67%
SLVT, over the cap until the ECO stage's recovery.
The first version of the script also swapped flops to their SLVT
layouts, which have no timing view in this flow, so 347 flops went
untimed and the tree stage showed +49.0 ps and 2.5% SLVT.
It now takes only twins that have a timing view.

The top's placement at 1000 MHz, on the views of a lane placed by the
committed flow, went from +23.6 ps and 947 SLVT cells with the placement
script of release 1.3 to +49.6 ps and 262 SLVT cells with the committed
one.

Margins
-------

Only the ECO stage's early launch, which moves a register that keeps a
tenth of the period at its input, follows the period (100 ps now).
The router's own repair also aims 1 to 1.5% of the period past the
margin on a placement.
Every other margin is fixed in picoseconds and does not follow the
period: the constraints' uncertainties of 32 and 10 ps, the placement's
tree margin of 20 ps and recovery floor of 40 ps, the tree stage's setup
and hold margins of 10 ps and skew bound of 15 ps, the route stage's
hold margin of 10 ps, and the ECO stage's recovery floor of 20 ps, leaf
delay of 30 ps, later capture of 15 ps and margins of 5 and 10 ps.
The tree margin follows from the tree's insertion (5% derate on about
150 ps below the lane gate on each side) rather than from the period.

Lane gate
---------

The lane gate's clock arrival, the registers' clock arrival and the
worst path from ``stall`` to the gate's enable, at SS with the 1000 MHz
lane constraints and propagated clocks (``flow/lane/lane_gate.tcl``,
``make lane-gate-lane``).
Each register's arrival is taken midway between its early and late
values, as the port budgets count it, over 2,566 flops.
The eight spare flops have no clock and are left out.
The insertion below the gate is the registers' mean arrival less the
gate's, each midway.
The release 1.2 lane is the final stage of its clean build, read with
its own SPEF, with ``PNR_RUN`` as ``tools/tools.mk`` sets it:

.. code-block:: sh

   FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC=constraints/vfma_lane.sdc \
       IN=$RELEASE/vfma_lane/final/vfma_lane.odb SPEF=$RELEASE/vfma_lane/final/vfma_lane.spef \
       OUT=build/lane_gate_1_2 $PNR_RUN flow/lane/lane_gate.tcl

=============================================  ===================  ===================  ===================
Figure (ps)                                    Release 1.2 lane,    1000 MHz lane, tree  1000 MHz lane,
                                               extracted            stage, estimate      extracted
=============================================  ===================  ===================  ===================
gate clock arrival, late (early)               33.9 (28.9)          36.0 (30.8)          33.7 (28.7)
register clock arrival, mean                   188.5                194.3                187.2
register clock arrival, range                  184.2 to 199.8       190.4 to 204.4       183.8 to 213.2
register clock arrival, spread (deviation)     15.6 (2.0)           13.9 (1.4)           29.4 (1.7)
insertion below the gate, mean                 157.1                160.9                156.0
``stall`` to enable, data arrival              733.4                769.4                767.4
``stall`` to enable, slack                     +210.1               +175.8               +176.9
``stall`` to enable, inside the lane           187.3                217.9                222.7
=============================================  ===================  ===================  ===================

The data arrival counts from the clock edge and holds the 340 ps budget
of ``stall`` from the mean register arrival, so the last row is the
path from the pin to the enable.
The final lane's range is wider than its tree's because the ECO stage
gave ``u_loop.l6_addend_big`` and ``u_loop.l6_near`` a later capture
(213.2 ps).
Before the tree stage gave them LVT, the enable path ran through two
RVT gates (``AO21x2`` at 91 ps and ``AO221x1`` at 120 ps, with up to
109 ps of slew), which no repair speeds up while the path keeps slack,
and took 270.1 ps inside the lane with +123.0 ps of slack at the tree
stage.
In LVT the same gates take 69 and 89 ps, and the path is still 31 to
35 ps longer inside the lane than on release 1.2.

Not done or not checked
-----------------------

* The tree stage's repair varies by several picoseconds with small
  changes to the netlist it starts from, and each setting was run once.
  The committed flow, run a second time from the same global placement,
  gave the same placed and tree-stage DEF files.
* Hold at FF on the final lane is +9.0 ps with the constraints read
  afresh, as sign-off reads them, against +10.5 ps in the stage's own
  report.
  The ends are ``out_result`` ports, timed against the mean clock
  arrival.
* Only the top's placement was run with the new common steps, and its
  tree, routing and flat timing were not.
* No sign-off was run, and the figures above are the flow's.
