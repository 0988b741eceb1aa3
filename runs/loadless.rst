Cells without a load
====================

The layouts of release 1.1 (commit ``732934d``) contain standard cells
whose outputs reach no load: in every lane a tie cell and the four
buffers that held the scan outputs low, at the top of release 1.0 a tie
cell with five such buffers, and at both tops five clock buffers without
sinks.
The flow now removes the cells that the scan stitching leaves without a
load, and the placement, routing, ECO and finish stages stop when any
such cell remains.

The check
---------

``loadless_cells`` in ``flow/common/loadless.tcl`` walks backward from
the output ports and from the input pins of blocks, SRAMs and spare
cells, through the driver of every net that it reaches.
A standard cell with a signal output that the walk never reaches has no
load, so a tie cell behind dead buffers is found together with them, and
so is a flop that feeds only itself through logic.
A scan flop whose only load is the next flop's scan input is reached
from the scan output through its chain, so it counts as loaded.
Taps, fill and decap are not judged.
Spare cells (instance names starting ``spare_``) have tied inputs and
open outputs by design and are set aside, and the ties on their inputs
count as loaded.
``check_loadless`` stops a stage with the count and the first ten names,
and ``remove_loadless_cells`` deletes such cells and the nets that they
leave empty, repeating the search until it finds nothing.
``make check-loadless`` runs the same search on both final databases
(``scripts/check_loadless.tcl``).

The bad input ``tests/cases/checks/loadless_cells.v`` holds a clock leaf
without sinks, a tie with two dead buffers and a toggle flop that feeds
only its own inverter, beside a spare NAND on a tie, a flop loaded only by
the next scan input and a full adder with one output open.
``make check-loadless-fail-case`` expects exactly the six dead cells:

.. code-block:: text

   FIGURE judged_cells 13
   FIGURE spare_cells 1
   FIGURE loadless_cells 6
   FAIL loadless: 6 cells without a load: clock_leaf1 (BUFx4_ASAP7_75t_L), scan_buffer0 (BUFx2_ASAP7_75t_L), scan_buffer1 (BUFx2_ASAP7_75t_L), scan_tie (TIELOx1_ASAP7_75t_L), toggle (DFFHQNx1_ASAP7_75t_L), toggle_inverter (INVx1_ASAP7_75t_L)
   PASS build/checks/cases/loadless.log: failed as it must

Release 1.1
-----------

The check was run on the databases of the clean ``make handoff`` of
release 1.1, read with the router in a scratch folder:

==========================  ===========  =========  ==============  ================  ===========
Level                       Floorplan,   Global     Placement       Tree, route       Final
                            scan, grid   placement                  and ECO
==========================  ===========  =========  ==============  ================  ===========
lane                        0            4          5               5                 5
top of release 1.0          0            6          6               11                11
top of release 1.1 (ECO)    --           --         --              5 (ECO stage)     5
==========================  ===========  =========  ==============  ================  ===========

.. code-block:: text

   FAIL loadless: 5 cells without a load: _60005_ (TIELOx1_ASAP7_75t_L), _60006_ (BUFx2_ASAP7_75t_L), _60007_ (BUFx2_ASAP7_75t_L), _60008_ (BUFx2_ASAP7_75t_L), _60009_ (BUFx2_ASAP7_75t_L)
   FAIL loadless: 11 cells without a load: _27262_ (TIELOx1_ASAP7_75t_L), _27264_ (BUFx2_ASAP7_75t_L), _27265_ (BUFx2_ASAP7_75t_L), _27266_ (BUFx2_ASAP7_75t_L), _27267_ (BUFx2_ASAP7_75t_L), _27268_ (BUFx2_ASAP7_75t_L), clkbuf_9_3__f_core_clk (BUFx4_ASAP7_75t_L), clkbuf_9_5__f_core_clk (BUFx4_ASAP7_75t_L), clkbuf_leaf_26_core_clk (BUFx4_ASAP7_75t_L), clkbuf_leaf_28_core_clk (BUFx4_ASAP7_75t_L), ...
   FAIL loadless: 5 cells without a load: clkbuf_9_3__f_core_clk (BUFx4_ASAP7_75t_L), clkbuf_9_5__f_core_clk (BUFx4_ASAP7_75t_L), clkbuf_leaf_26_core_clk (BUFx4_ASAP7_75t_L), clkbuf_leaf_28_core_clk (BUFx4_ASAP7_75t_L), clkbuf_leaf_30_core_clk (BUFx12f_ASAP7_75t_L)

These are the final lane, the final top of release 1.0 and the final top
of release 1.1, in that order.
The eleventh cell of the top is ``clkbuf_leaf_30_core_clk``
(BUFx12f).
The placement stage of HEAD, run on the lane's global placement of
release 1.1, stopped with exit status 1 and wrote no database:

.. code-block:: text

   Error: place.tcl, 79 loadless: 5 cells without a load: _60005_ (TIELOx1_ASAP7_75t_L), _60006_ (BUFx2_ASAP7_75t_L), _60007_ (BUFx2_ASAP7_75t_L), _60008_ (BUFx2_ASAP7_75t_L), _60009_ (BUFx2_ASAP7_75t_L)

Causes
------

Synthesis drives the scan outputs from one TIELOx1 through a BUFx2 for
each output.
The stitching connected each output to the end of its chain and removed
a tie only where it sat on the output's own net, so the buffers were left
with open outputs.
At the top the tie drove nothing else.
In the lane the tie also holds the D input of 228 registers whose value
is constant, so it kept a load until the repair of the placement stage
gave each of those registers a new tie of its own and left it with the
four buffers.
Each of those 228 ties drives exactly one D pin of an SDFHx1, so none of
them is without a load.

The top's tree builder takes the clock pins of the eight SRAM clock gates
as sinks.
Since the gates sit beside the SRAMs, away from the registers, five of
them got three leaves of their own (two gates on each of leaves 26 and
28, one on leaf 30).
The tree stage then hangs each gate on a tap higher up its branch, which
emptied those leaves, and ``clkbuf_9_3__f`` and ``clkbuf_9_5__f`` drove
only an emptied leaf.
Right after the tree is built, with the SRAM clock pins connected again,
no cell is without a load.

Fix and trial
-------------

The stitching now disconnects each scan output from its old net and,
after the last chain, calls ``remove_loadless_cells``.
The placement, routing, ECO and finish stages end with
``check_loadless``.
In the trial the tree stages of both levels ran from a scratch copy that
calls ``remove_loadless_cells`` after the tree (the lane) and after the
SRAM taps (the top), and ``check_loadless`` at the end.
Both levels were built from the grid databases of release 1.1 to their
final databases, the top on the lane views of release 1.1, with 4
threads:

.. code-block:: text

   scan stitch: removed 4 cells without a load: _60006_ _60007_ _60008_ _60009_
   scan stitch: removed 6 cells without a load: _27262_ _27264_ _27265_ _27266_ _27267_ _27268_
   cts: removed cells without a load: clkbuf_9_3__f_core_clk clkbuf_9_5__f_core_clk clkbuf_leaf_26_core_clk clkbuf_leaf_28_core_clk clkbuf_leaf_30_core_clk

Every later stage of both levels, from placement to the final stage,
then reported ``loadless: no cell without a load``.
In the lane the placement repair gave 227 of the constant registers new
ties and moved the old tie beside the remaining one.
The global placements differ from those of release 1.1 only in the
removed cells and their pins, and the chains run through the same flops
in the same order at global placement and in the final databases.

======================================  ======================  ======================
Figure                                  Release 1.1             Trial
======================================  ======================  ======================
cells without a load, lane final        5                       0
cells without a load, top final         11 (1.0), 5 (1.1)       0
lane chains                             641, 642, 641, 642      the same flops in order
top chains (flops, with the lanes')     6,714, 6,722, 6,714,    the same
                                        6,722, 79
lane ties                               229 (one dead)          228
top clock tree cells                    436                     431
lane final setup / hold, SS / FF        +3.14 / +10.22 ps       -10.03 / +10.46 ps
top final setup / hold                  +83.63 / +5.09 ps       +84.75 / +5.04 ps
top global route overflow               3 gcells                5 gcells
======================================  ======================  ======================

Figures are the flow's own reports, not sign-off.
The lane's setup loss lies in the accumulate loop
(``l5_loop_sel[12]`` to ``u_loop.l6_addend_amount[6]``), as in release
1.1, and comes from the repair of the tree stage, not from a changed
path.
Removing the same five dead cells from the placed lane of release 1.1
right before its tree moved the tree stage's setup from -0.40 ps to
-5.82 ps, and the trial's lane reached the tree stage at -16.75 ps.
The ECO stage recovered to -9.56 ps and the final stage reports
-10.03 ps, with TNS -176 ps.

The placed lane of the trial is equal to the RTL (``make equiv-lane``'s
commands on it: EQUIVALENT), and ``make check-scan-shift-lane`` and
``make check-scan-shift`` on the trial's final netlists shifted 64 bits
through every chain with no error.
No sign-off command was run on the trial, the top was not built on the
trial's lane, and the committed tree stages are unchanged.
