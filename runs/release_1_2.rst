Release 1.2
===========

Release 1.2 is a new layout of both levels from the RTL of release 1.1.
Its run of record is ``make -j2 handoff SIGNOFF_FLAGS=--record THREADS=8``
on a fresh clone of commit ``ccdb23e`` into an empty build folder, from
04:21 to 06:00 UTC on 2026-12-21.
It rebuilt both levels from synthesis, gave SIGNOFF PASS on the lane
(27 checks) and on the top (29), renewed ``runs/signoff.csv`` from both
runs, and ran every own check.
Its hand-off then stopped at the views' check, as described below, and
``make handoff-views`` on the same build folder with the check of
``d015066`` wrote the hand-off views into ``build/handoff/``.

The layout changes against release 1.1, and the trials that decided them:

* Lane tree stage: setup repair at high effort, 10 ps kept in hand and
  the slack beyond it spent on area and power, and the logic that the
  rebuilt cones leave without a load removed.
  From the same placement, normal effort ended the ECO stage at
  -16.2 ps, a margin of 10 ps at normal effort at -5.0 ps, and high
  effort without the margin at +20.0 ps with 34,892 cells.
  With the margin the lane ended at +13.0 ps with 33,545 cells.
  Normal effort is chaotic here: the same flow closed at +4.8 ps on a
  placement that still held the four dead scan-output buffers, and missed
  by 16 ps once the stitch removed them.
* Every SLVT cell whose worst path keeps 20 ps goes back to LVT in the
  lane's ECO stage, where release 1.1 stopped at a share of 30%.
* Hold repair at both levels pads only the ends under the margin and may
  use the kit's hold cells (``HB1xp67`` to ``HB4xp67``).
  On the lane of release 1.1 this alone saved 526 cells
  (``runs/cell_recovery.rst``).
* The top's operand ports take one delay cell each beside their
  registers, and the top's hold margin is 6 ps (``runs/operand_hold.rst``).
* Cells without a load are removed where the stitch and the tree leave
  them, and every stage stops on one (``runs/loadless.rst``).
* Eight groups of spare cells at each level, placed after the tree.
  Placed at global placement in one trial, they cost the lane 5 to 8 ps
  of setup after the tree.
* The first clean run, of commit ``83833d1`` (02:45 to 04:20 UTC),
  signed off both levels and passed every own check, but its hold
  repair had put 143 ps of the kit's slow hold cells on the operation
  ports' path to ``op_ready``, which kept 6.8 ps of setup at the top's
  sign-off, and its operand group missed hold through the views with an
  ideal edge (-4.2 ps at FF, -0.9 ps at TT), so ``make handoff`` stopped
  at the views' check.
  Release 1.2 therefore has hold repair keep 50 ps of setup, aims the
  operand delay cells 12 ps past the margin, and adds a last round on the
  extracted wires that also pads the opcode and lane enables.
  Trials from that run's placement, each through the final stage:

  ==============================================  ========  =========  =========  ===========
  Top                                             Setup     Own cells  Hold       Operand hold,
                                                  (flow)               cells      ideal edge, FF
  ==============================================  ========  =========  =========  ===========
  first clean run                                 +11.4     25,483     1,867      -3.5
  hold repair keeps 50 ps of setup                +70.5     25,498     1,882      -3.1
  and aim 6 ps past, input slew 0, last round     +64.5     25,494     1,905      -0.7
  aim 12 ps past with the driving cell            +58.2     25,379     1,789      -1.9
  and a second cell past the largest              +56.7     25,376     1,786      +0.6
  aim 15 ps past the margin                       +68.0     25,476     1,923      +1.2
  opcode and lane enables in every round          +44.2     25,514     1,923      +5.2
  opcode and lane enables in the last round       +51.4     25,390     1,800      +6.6
  ==============================================  ========  =========  =========  ===========

  The operand hold column is the operand group's worst hold at FF with
  the constraints' driving cell removed, timed on the final layout with
  ``scripts/port_groups.tcl``.
  The last row is release 1.2.
* Tried and left out: global placement that keeps none of its repair
  buffers (the lane's loop missed by 20 ps after the tree, and the top's
  ``op_ready`` by 150 ps at placement), power recovery by the repair
  command (it changed nothing), and the operand capture registers on an
  earlier branch of the tree (``runs/operand_hold.rst``).

Final layouts
-------------

The SHA-256 sums of the final DEF files of the run of record, read from
its build folder.
Release 1.3 starts from these layouts, and ``make check-release-1-2``
compares a build's files with them.

::

   b962d22054bcbb448e718ec6a4e4318e9488639c4dac0c93f7e5305912a6782c  build/vfma_lane/final/vfma_lane.def
   d3bed8b39c0f6116f0e570a579cacc505d2ad423b569707b5abd65ec404a236e  build/vfma_cluster/final/vfma_cluster.def

Cells by kind
-------------

Counted by ``python3 scripts/cell_kinds.py`` on the release 1.1 build of
``732934d`` (the lane, and the top of release 1.0 that the ECO of
release 1.1 changed by 191 added and 6 removed cells) and on this run.
Spare cells are counted apart.

==========================  ===========  ===========  ===========  ===========
Kind                        Lane 1.1     Lane 1.2     Top 1.0      Top 1.2
==========================  ===========  ===========  ===========  ===========
synthesized cells           28,955       22,450       16,549       16,687
synthesized cells removed   1,464        7,969        73           58
spare cells                 0            160          0            160
hold buffers                1,113        331          3,844        418
operand hold delay cells    0            0            0            1,382
clock tree                  275          277          436          457
clock delay buffers         4            0            14           0
repair buffers              2,882        1,706        5,606        5,782
repair logic                1,111        8,201        147          60
port buffers                353          353          586          585
reset delay chains          0            0            16           16
ties                        228          227          3            3
taps and end caps           1,044        1,044        2,532        2,532
placed cells, taps and      34,921       33,545       27,201       25,390
spares aside
==========================  ===========  ===========  ===========  ===========

The lane's high-effort repair rebuilt 13,659 cones of logic, which moves
7,969 synthesized cells into repair logic; the net count falls by 1,376.
The cluster has 8 x 33,545 + 25,390 = 293,750 standard cells with the
spares aside (306,754 in release 1.1), and 1,440 spare cells.

Hold cells by the path that they pad, at FF, from
``scripts/cell_slack.py`` on each final stage (the release 1.1 columns
from ``runs/cell_recovery.rst``).
The top's operand delay cells stand on their own row; the last round
also puts them on some opcode and lane-enable ports.

==================================  ========  ========  ========  ========
Path                                Lane 1.1  Lane 1.2  Top 1.0   Top 1.2
==================================  ========  ========  ========  ========
operand delay cells                 --        --        --        1,382
operand ports to registers          428       174       3,248     3
register to register                89        13        453       236
scan                                27        18        74        87
control port to registers           --        --        48        66
operation ports to registers        47        18        16        22
``acc_word`` to registers           153       52        --        --
registers to outputs                366       55        --        --
``res_stall`` and ``rst_n``         3         1         --        --
registers to SRAM pins              --        --        5         4
all                                 1,113     331       3,844     1,800
==================================  ========  ========  ========  ========

In the lane, 310 of the 331 are the kit's hold cells, one on an end
where release 1.1 had chains of two to seven buffers.
In the top, 194 of the 236 between registers pad IR's path to the
column's feeders, which is one inverter long, and 57 of the control
port's pad ``request_data``.

Sign-off
--------

Figures of the two sign-off runs, against release 1.1's (the lane of
release 1.0 and the top of release 1.1), from ``build/signoff/*/report.json``:

=============================  ==============  ==============  ==============  ==============
Figure                         Lane 1.1        Lane 1.2        Top 1.1         Top 1.2
=============================  ==============  ==============  ==============  ==============
setup at SS                    +9.9 ps         +21.8 ps        +69.4 ps        +56.4 ps
hold at FF                     +9.9 ps         +8.5 ps         +3.9 ps         +4.6 ps
placed cells, spares included  34,921          33,705          27,386          25,550
cell area                      4,547 um2       4,454 um2       4,159 um2       3,995 um2
wire length                    171,294 um      165,161 um      430,008 um      412,505 um
static drop, VDD / VSS         0.57% / 0.55%   0.56% / 0.55%   0.90% / 0.77%   0.85% / 0.71%
power at TT (sign-off)         18.10 mW        17.12 mW        203.6 mW        194.5 mW
=============================  ==============  ==============  ==============  ==============

The top's sign-off power counts each lane at its own run's figure and the
SRAMs at 3 mW each.

.. code-block:: text

   SIGNOFF PASS vfma_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vfma_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote both levels'
figures into ``runs/signoff.csv`` in that run.

Own checks
----------

.. code-block:: text

   PASS reset_xprop: no control output is unknown in the 50 core and 50 control cycles after reset
   PASS gating_share: 99.55% of 27059 flops are behind a clock gate (at least 90%)
   PASS vt_mix: 15.08% of 295190 standard cells are SLVT (at most 32%)
   PASS scan_shift: 64 bits passed each of 5 chains
   PASS power_ratios: idle 1.44% and partial load 22.17% of full load (157.9620 mW) at TT
   PASS power_ratios: idle 4.60% and partial load 24.67% of full load (134.6820 mW) at SS
   PASS flat_timing: setup at SS and hold at SS and FF are met flat in both modes
   OPEN cell_budget: top has 1,800 hold buffers and delay cells, over 600, listed as cell_budget:top_hold_cells

Flat across both levels: setup +10.4 ps at SS, inside a lane; hold
+6.0 ps at FF; every path into the lanes +277.3 ps at SS.
Full-load leakage is 0.619 mW at TT and 4.406 mW at SS (release 1.1:
0.973 and 6.478 mW), within the power checks' caps of release 1.1's
figures.
The cell budget gives the lane 33,545 cells, the top 25,390 and the
cluster 293,750, with 1,440 spare cells aside.

Hand-off
--------

``check-handoff-sdc`` passed all twelve files: each names the register
that the committed constraints choose at its corner on sign-off's
database and gives every port group's slack within 0.1 ps of theirs.
The views' check of ``ccdb23e`` then failed at SS:

.. code-block:: text

   corner SS
   FIGURE operand_hold_slack_ps 13.7 13.6 13.6
   mismatch result: setup -0.5 ps and hold -2.3 ps from the layout's
   FAIL view_budgets: 1 port groups differ from the layout's slack by more than 2 ps or miss hold

The layout's figures count from the register that the views' own session
chose (``result_data[51]``, 1.8 ps later), and the hand-off constraints
from sign-off's (``entry_c[12]``).
Commit ``d015066`` moves the figures to the constraints' register before
it compares them, and with it every group agrees within 0.6 ps at each
corner:

.. code-block:: text

   corner SS   FIGURE operand_hold_slack_ps 13.7 13.6 13.6   PASS view_budgets
   corner TT   FIGURE operand_hold_slack_ps 11.1 11.0 10.1   PASS view_budgets
   corner FF   FIGURE operand_hold_slack_ps 7.1 7.0 6.6      PASS view_budgets

The operand group meets hold through the views with an ideal edge at
every corner, which the check now requires.
On the top of the first clean run the same check failed on that group
(-4.2 ps at FF, -0.9 ps at TT), as it must.
``make handoff-views`` ran from 06:01 to 06:09 UTC on that build folder,
repeated the constraint files' check and the power checks, passed the
views' check at every corner, and wrote 35 files into ``build/handoff/``
with their checksums.

Not done
--------

* The hold-cell aim of target 1 is missed and listed
  (``runs/operand_hold.rst``).
* ``make port-groups`` was not run; the port figures of the README come
  from ``scripts/port_groups.tcl`` run by hand on the final top with the
  committed constraints, at each corner with the driving cell and with an
  ideal edge.
* The release bars (``--release``) were not run: the locked open-item
  list holds the row ``*``, and the top's hold cells stay open.
* The layout commands were moved to ``tools/pnr_options.tcl`` after this
  run (commit ``cc7770a``); the lane's tree, route and ECO stages and
  the top's tree to final stages, run again with HEAD's scripts from the
  same inputs, wrote DEF files equal byte for byte to this run's.
