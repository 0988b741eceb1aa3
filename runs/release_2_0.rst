Release 2.0 runs
================

Clean run of ``0a285fb``
------------------------

This is the run of record of release 2.0 as it stands, with the mends of
DR-37 and DR-38 (``design_faults_2_0.rst``).
Commit ``0a285fb`` was cloned into an empty folder with an empty build
folder and built from 04:36 UTC on 2026-12-22 by these steps in turn:

.. code-block:: text

   make -k -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff-lane final-cluster
   make -o signoff-lane THREADS=8 SIGNOFF_FLAGS=--record signoff-cluster
   make -k THREADS=8 checks signoff-drift
   make -k THREADS=8 handoff-views port-groups
   make THREADS=8 pictures

They are ``make handoff`` split where the lane's sign-off ends OPEN, so
that the top's sign-off, the own checks and the views still run.
``--record`` renewed ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN vfma_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vfma_cluster (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL vfma_lane_drift (not signed off): 4 passed
   SIGNOFF PARTIAL vfma_cluster_drift (not signed off): 4 passed; open: mutants

As in the first whole run below, every open item comes from the bench's
``control`` run at exactly ten core cycles a control cycle, and is listed
in ``tb/pending``.

Layout and timing
~~~~~~~~~~~~~~~~~

Sign-off figures, against the first whole run of release 2.0 and release
1.3's run of record:

=============================  ========  ========  ========  ========  ========  ========
Figure                         Lane      Lane,     Lane 1.3  Top       Top,      Top 1.3
                                         first                         first
=============================  ========  ========  ========  ========  ========  ========
period, ps                     1000      1000      1071.8    1000      1000      1071.8
setup at SS, ps                +13.4     +9.5      +21.8     +53.5     +27.2     +56.1
setup at TT, ps                +153.4    +149.7    --        +189.1    +164.3    +203.0
hold at FF, ps                 +7.3      +8.4      +8.5      +4.9      +6.0      +5.2
static drop                    0.64%     0.58%     0.56%     0.96%     0.93%     0.85%
mean clock arrival, SS, ps     190.5     214.3     --        375.4     438.7     364.7
mean clock arrival, TT, ps     139.6     157.2     --        279.2     326.9     275.9
mean clock arrival, FF, ps     111.2     124.9     --        225.6     263.7     226.3
placed cells                   37,061    33,712    --        25,264    25,228    --
cell area, um2                 4,809.7   4,462.5   --        3,978.0   3,971.9   --
=============================  ========  ========  ========  ========  ========  ========

The flow's own reports of the lane: placed -47.5 ps, the tree stage
+10.5 ps, the final stage +7.05 ps setup and +10.24 ps hold, with one
gcell edge over capacity after global routing, which detailed routing
resolved, and no router violation.
The top: placed +35.8 ps, the tree stage -9.9 ps before routing, the
final stage +49.4 ps setup and +6.1 ps hold, five gcell edges over
capacity after global routing and no router violation.
The top's tree stage found 28 of its 2,240 lane inputs past their
budgets' targets and repaired all of them.
The pins of both final DEF files lie where each level's floorplan put
them, and the floorplan scripts are those of the first whole run, whose
pins matched release 1.3's.

Flat across both levels (``make check-flat-timing``), in ps:

==============================  ==========  ==========  ==============
Figure                          func SS     func FF     first run, SS
==============================  ==========  ==========  ==============
worst setup                     +7.0                    +3.7
worst hold                      +22.4       +6.1        +6.2 at FF
setup into the lanes            +266.1                  +213.7
setup out of the lanes          +275.7                  +210.7
hold into the lanes             +85.5       +29.5
hold out of the lanes           +184.6      +82.7
==============================  ==========  ==========  ==============

Own checks
~~~~~~~~~~

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
reset X                         passes on the RTL and on the final netlists
gating share                    99.54% of 27,111 flops behind a clock gate
SLVT share                      20.38% of 321,752 cells
scan shift                      5 chains of 6,735, 6,743, 6,735, 6,743 and 79 flops
cells without a load            none of 36,901 lane cells and 25,104 top cells, 160
                                spares set aside at each level
floorplan                       every item on both placed levels; the lane starts at
                                54.3%
cell budget                     cluster 320,312 against 300,000 and top 25,104 cells;
                                top hold cells 1,645 against 600; both misses listed
lane budgets                    every group covers the top's delivery plus 30 ps
write path against the reset    49 registers, the macros' gates and 12 gates above the
                                registers take the core reset through one register
control run with drift          passes at 0.9969 and 1.0031 ns
loop mutant proofs              pass
queue proofs                    pass at both depths
drift configurations            lane: bench 15 of 15, mutants 26 of 30 and 20 of 20,
                                lines 99.1%, branches 99.3%; top: bench 16 of 16,
                                mutants 25 of 30 (missed) and 18 of 20, lines 99.4%,
                                branches 99.5%, both faults caught
==============================  ==========================================================

The lane budgets, worst of the eight copies, in ps from each copy's mean
clock arrival at SS:

=================================  ======  =========  =====
Group                              Budget  Delivered  Rule
=================================  ======  =========  =====
``in_*``                           270     173.5      210
``in_loop_sel``, ``in_add_sel_*``  370     255.3      290
``acc_word``                       610     392.2      430
``stall``                          380     242.2      280
``rst_n``                          700     539.7      570
``scan_en``, ``scan_in``           500     408.7      440
``scan_out``, needed               600     437.0      470
``out_*``, needed                  300     205.8      240
``out_*`` minimum, SS              -110    -75.9      -110
``out_*`` minimum, FF              -110    -35.4      -70
=================================  ======  =========  =====

Power
~~~~~

Full-load standard-cell power from the bench's workload run on both
final netlists with their parasitics (``make check-power-ratios`` and
``make check-power-ratios-ss``):

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     TT          TT, first   TT 1.3      SS          SS, first   SS 1.3
=========================  ==========  ==========  ==========  ==========  ==========  ==========
full load, mW              166.77      161.42      157.97      143.37      139.59      134.68
energy per operation, pJ   166.8       161.4       169.3       143.4       139.6       144.4
leakage, mW                0.815       0.765       0.619       5.568       5.280       4.406
idle / full                1.46%       1.55%       1.44%       5.01%       5.14%       4.60%
partial / full             22.30%      22.38%      22.17%      25.13%      25.21%      24.67%
=========================  ==========  ==========  ==========  ==========  ==========  ==========

Energy per operation is 1.5% below release 1.3's at TT and 0.7% below at
SS, within the target of at most 5% above, and 3.3% and 2.7% above the
first whole run, since each lane holds 7.8% more cell area.

Hand-off
~~~~~~~~

``make handoff-views`` wrote the views, constraints and power reports of
both levels into ``build/handoff/``, and passed the check of every
hand-off constraints file and the views' check at SS, TT and FF.
``make port-groups`` then gave each port group's worst setup and hold
slack, in ps, against sign-off's reference register with the
constraints' driving cells (edge 0) and with an ideal edge (edge 1):

.. code-block:: text

   case, edge, corner, then setup and hold slack in ps of operand, result, control request, control response
   head-0-FF 257.5 14.7  403.5 42.2  4859.3 6.1  4867.5 53.9
   head-0-SS 49.0 42.0  251.7 78.3  4752.7 33.6  4767.2 125.0
   head-0-TT 184.7 26.4  345.3 56.1  4823.1 15.0  4834.1 82.5
   head-1-FF 268.1 7.3  403.5 42.2  4864.7 2.9  4867.6 53.9
   head-1-SS 73.9 20.6  251.7 78.3  4765.0 27.7  4767.2 125.0
   head-1-TT 200.2 14.7  345.3 56.1  4831.0 11.0  4834.1 82.4

The operand group's hold with an ideal edge, 7.3 ps at FF and 14.7 ps
at TT, is the smallest figure, against 2.8 and 7.8 ps in the first whole
run and 6.6 and 10.5 ps in release 1.3.

What was not run
~~~~~~~~~~~~~~~~

* The pins were not compared with release 1.3's final DEF files in this
  run, whose build folders this machine no longer holds.
* The gate-level runs of ``control`` are judged only at 1.000 ns, where
  they can't pass, and the drift configurations run no gate-level
  simulation.
* The depth-2 drift configuration was not run (``tb/README.rst``).
* The top's path picture, ``vfma_cluster_path.png``, holds the 30 cells
  of the worst path in the flow's report, but at the top's scale they are
  smaller than a pixel, so the picture shows the die and the blocks
  alone, as those of releases 1.2 and 1.3 did.

First whole run, commit ``12202bc``
-----------------------------------

Release 2.0 is the 1000 MHz grade, a new layout of both levels from the
function of release 1.3.
This record is of ``make -j2 handoff SIGNOFF_FLAGS=--record THREADS=8``
on commit ``12202bc`` in the development build folder, from 18:00 to
19:19 UTC on 2026-12-21.
It stopped at the drift configuration of the top, whose mutants missed
their bar, so ``make -j2 handoff-views port-groups`` and the depth-2
drift configuration were run after it on the same folder, and
``make pictures`` last.
It is not a clean run: the folder held the layouts of the same commit,
which were laid out stage by stage while the flow was being closed, and
the run signed them off, ran the own checks and the drift
configurations, and wrote the hand-off views.
The layouts are the flow's deterministic output for these inputs: the
clean try below laid out the lane of ``b542a2f``, whose lane inputs are
those of ``12202bc``, and gave the same final figures to the last digit.
``--record`` renewed ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN vfma_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vfma_cluster (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL vfma_lane_drift (not signed off): 4 passed
   SIGNOFF FAIL vfma_cluster_drift (not signed off): 4 passed; failed: mutants

Every open item comes from the bench's ``control`` run, which fails at
exactly ten core cycles a control cycle whatever the RTL
(``tb/README.rst``), and is listed in ``tb/pending``: the run itself, its
gate-level repeats, and the mutants and coverage, which need every run
to pass.
The top's ``levels`` is open because the lane's run is.
The drift configurations run the same bench with that run's core period
0.3% off, and judge the bench, mutants, coverage and the bench's faults.

Clean try of ``b542a2f``
~~~~~~~~~~~~~~~~~~~~~~~~

A clean ``make -j2 handoff SIGNOFF_FLAGS=--record THREADS=8`` of commit
``b542a2f`` into an empty build folder, from 16:51 UTC, laid out both
levels (lane +3.71 ps setup and +10.22 ps hold, top +20.83 and +6.25 ps,
in the flow's final reports) and stopped at the lane's sign-off, whose
``gatesim`` check failed on the synthesized and final netlists' repeats
of the ``control`` run, which ``tb/pending`` did not yet list.
Its top, signed off apart on the same build folder, then failed three
items, which commit ``12202bc`` mends:

* ``crossings``: the synchronized core reset reached the control port's
  acknowledge synchronizer through the acknowledge's clear, with no
  entry; it is now listed as a reset crossing.
* ``electrical``: ``op_valid`` drove a gate beside its port buffer,
  which the tree stage's setup repair had hung there; the data ports'
  nets now keep their placement buffers.
* ``slack``: in ``shift`` the raw reset pin reached the acknowledge
  synchronizer through the same clear, timed against one core period
  (-2.16 ns at SS); that path is now false in ``shift``, since the
  synchronizer takes it as asynchronous.

A second clean try, of ``8af230e`` with the gate-level rows, was
stopped during its lane layout once those faults were found.

Layout and timing
~~~~~~~~~~~~~~~~~

Sign-off figures, against release 1.3's run of record:

=============================  ==============  ==============  ==============  ==============
Figure                         Lane 2.0        Lane 1.3        Top 2.0         Top 1.3
=============================  ==============  ==============  ==============  ==============
period                         1000 ps         1071.8 ps       1000 ps         1071.8 ps
setup at SS                    +9.5 ps         +21.8 ps        +27.2 ps        +56.1 ps
setup at TT                    +149.7 ps       --              +164.3 ps       +203.0 ps
hold at FF                     +8.4 ps         +8.5 ps         +6.0 ps         +5.2 ps
static drop                    0.58%           0.56%           0.93%           0.85%
mean clock arrival, SS         214.3 ps        --              438.7 ps        364.7 ps
mean clock arrival, TT         157.2 ps        --              326.9 ps        275.9 ps
mean clock arrival, FF         124.9 ps        --              263.7 ps        226.3 ps
placed cells                   33,712          --              25,228          --
=============================  ==============  ==============  ==============  ==============

The flow's own reports of the lane: placed -13.2 ps over 716 ps of
total negative slack, the tree stage -2.0 ps, the final stage +3.7 ps
setup and +10.2 ps hold, with no overflow and no router violation.
The top: placed +52.1 ps, final +21.2 ps setup and +6.2 ps hold.

Flat across both levels, both final netlists with their parasitics
(``make check-flat-timing``), in ps:

==============================  ==========  ==========  ==========
Figure                          func SS     func FF     release 1.3
==============================  ==========  ==========  ==========
worst setup                     +3.7                    +10.4
worst hold                      +19.6       +6.2        +6.0 at FF
setup into the lanes            +213.7                  +277.3
setup out of the lanes          +210.7                  +282.6
hold into the lanes             +88.5       +32.6
hold out of the lanes           +174.3      +73.7
==============================  ==========  ==========  ==========

The worst flat setup path lies inside a lane, as in release 1.3.
Global routing left 2 gcells of the lane and 9 of the top over capacity,
which detailed routing resolved with no violation at either level.

Own checks
~~~~~~~~~~

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
reset X                         passes on the RTL and on the final netlists
gating share                    99.55% of 27,092 flops behind a clock gate
SLVT share                      20.83% of 294,924 cells (release 1.3: 15.08%)
scan shift                      5 chains of 6,730, 6,738, 6,730, 6,739 and 79 flops
cells without a load            none of 33,552 lane cells and 25,068 top cells, 160
                                spares set aside at each level
floorplan                       every item on both placed levels; the lane starts at
                                54.2%
cell budget                     cluster 293,484 and top 25,068 cells; top hold cells
                                1,734 against 600, open (release 1.3: 1,800)
lane budgets                    every group covers the top's delivery plus 30 ps
control run with drift          passes at 0.9969 and 1.0031 ns
loop mutant proofs              pass
queue proofs                    pass at both depths
drift configurations            lane: bench 15 of 15, mutants 26 of 30 and 20 of 20,
                                lines 99.1%, branches 99.3%; top: bench 16 of 16,
                                mutants 25 of 30 (missed) and 18 of 20, lines 99.4%,
                                branches 99.5%, both faults caught
==============================  ==========================================================

The lane budgets, from ``build/checks/lane_budgets/budgets.txt``, in ps
from each copy's mean clock arrival at SS, worst of the eight copies:

=================================  ======  =========  =====
Group                              Budget  Delivered  Rule
=================================  ======  =========  =====
``in_*``                           270     194.1      230
``in_loop_sel``, ``in_add_sel_*``  370     231.5      270
``acc_word``                       610     514.0      550
``stall``                          380     313.1      350
``rst_n``                          700     577.0      610
``scan_en``, ``scan_in``           500     432.1      470
``scan_out``, needed               600     495.8      530
``out_*``, needed                  300     227.7      260
``out_*`` minimum, SS              -110    -72.0      -110
``out_*`` minimum, FF              -110    -40.1      -80
=================================  ======  =========  =====

Power
~~~~~

Full-load standard-cell power, from the bench's workload run on both
final netlists with their parasitics (``make check-power-ratios`` and
``make check-power-ratios-ss``), in mW and in pJ an operation at one
operation a cycle:

=========================  ==============  ==============  ==============  ==============
Figure                     TT 2.0          TT 1.3          SS 2.0          SS 1.3
=========================  ==============  ==============  ==============  ==============
full load                  161.42 mW       157.97 mW       139.59 mW       134.68 mW
energy per operation       161.4 pJ        169.3 pJ        139.6 pJ        144.4 pJ
leakage                    0.765 mW        0.619 mW        5.280 mW        4.406 mW
idle / full                1.55%           1.44%           5.14%           4.60%
partial / full             22.38%          22.17%          25.21%          24.67%
=========================  ==============  ==============  ==============  ==============

Energy per operation falls 4.7% at TT and 3.3% at SS, within the target
of at most 5% above release 1.3, and leakage rises by about a fifth,
since 20.8% of the cells are SLVT against 15.1%.

What was not run
~~~~~~~~~~~~~~~~

* No clean ``make handoff`` of release 2.0 into an empty build folder
  has been completed.
* ``make -j2 handoff-views port-groups`` did not finish: its first try
  failed the hand-off constraints' check, because the constraints' new
  period variable was copied into the written files.
  With the writer mended (commit ``310ca34``) the second try wrote the
  views, passed the views' check at SS, TT and FF (the operand group
  meets hold through the views with an ideal edge by 2.8 ps at FF and
  7.8 ps at TT, against 6.6 and 10.5 ps in release 1.3) and the
  constraints' check of every lane file and of the top's files at SS and
  TT, and was stopped at the end of the session before the top's files
  at FF, the copy into ``build/handoff/`` and ``make port-groups``.
  Every port group's slack against sign-off's register and with an
  ideal edge is therefore not yet given for release 2.0.
* CI has not run the changed steps of ``make test`` on a clean clone.
* The gate-level runs of ``control`` are judged only at 1.000 ns, where
  they can't pass; the drift configurations run no gate-level
  simulation.
* The depth-2 drift configuration, run by hand after the handoff, failed
  its bench on the ``control`` run at 1.0031 ns (no window with a
  ``STALL_COUNT`` event in the cycle of the write), and its mutants and
  coverage could not run; ``make signoff`` and CI no longer run it.
* The top's drift mutants caught 25 of 30 against at least 26
  (``tb/pending``).
