Cells and leakage of release 1.1 by stage and kind
===================================================

Release 1.1 places 306,754 standard cells, as ``check-vt-mix`` counts
them: eight lanes of 34,921 and the ECO top's 27,386.
Release 1.2 aims at 300,000 with at most 25,500 in the top, and at less
leakage with the margins of release 1.1 kept.
This record reads the databases of the clean build of release 1.1 stage
by stage, finds the step that added each cell and the slack of the path
it sits on, and tries the changes that these figures point to on copies
of the flow.
The top counted here is the top of release 1.0, from which the ECO top
was made, so its figures are 185 cells short of the ECO top's.

Counting
--------

``scripts/cell_stages.py`` reads the DEF of every stage of a level and
classes each cell as ``scripts/cell_kinds.py`` does: a cell of the
floorplan is a synthesized cell, and every later cell is classed by the
name that the flow or the router gave it.
It also lists the cells that each stage added and removed, and the cells
that kept their name but changed master, by size and threshold voltage.
A cell of no known kind stops it.
On a copy of the lane's tree stage with one hold buffer renamed
``spare_gate1`` it stopped with exit status 1:

.. code-block:: text

   spare_gate1 (BUFx4_ASAP7_75t_R) is of no known kind

``scripts/cell_slack.tcl`` times a final stage with its own SPEF in the
router's timer, setup at SS with ``scan_en`` held at 0 and hold with it
free, and writes the worst slack through every logic cell's outputs,
with the start and end of that path for each buffer that repair added.
``scripts/cell_slack.py`` sorts those cells by kind and slack, and the
hold buffers by the path that they pad.
This timer reads the lane's final setup at SS as +3.1 ps where sign-off
reads +9.9 ps, and the top's as +82.1 ps where sign-off reads +85.3 ps,
so the slack classes below are a few picoseconds on the safe side.
``scripts/leakage.tcl`` gives the leakage of a final stage at one
corner.
The figures below came from these commands on the release build, with
``PNR_RUN`` as ``tools/tools.mk`` sets it and ``THREADS=4``:

.. code-block:: sh

   python3 scripts/cell_stages.py $RELEASE/vfma_lane
   FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC=constraints/vfma_lane.sdc \
       IN=$RELEASE/vfma_lane/final/vfma_lane.odb SPEF=$RELEASE/vfma_lane/final/vfma_lane.spef \
       CORNER=SS CHECK=setup OUT=build/cell_slack/lane $PNR_RUN scripts/cell_slack.tcl
   python3 scripts/cell_slack.py $RELEASE/vfma_lane build/cell_slack/lane/cells_setup_SS.tsv \
       build/cell_slack/lane/cells_hold_FF.tsv

The hold table comes from the same script with ``CORNER=FF CHECK=hold``,
and the top's from ``constraints/vfma_cluster.sdc`` with the lane's
views given as ``BLOCK_LEFS`` and ``BLOCK_LIBS_SS`` or ``BLOCK_LIBS_FF``.

Lane
----

The lane grows from 30,419 synthesized cells to 34,921 placed cells, taps
and fill excluded.

==========================  =========  ============  ======  ======  ======  ======  ======
Cells by kind               floorplan  global_place  place   cts     route   eco     final
==========================  =========  ============  ======  ======  ======  ======  ======
synthesized cells           30,419     30,213        30,051  28,955  28,955  28,955  28,955
hold buffers                0          0             0       837     1,112   1,113   1,113
clock tree and gate copies  0          35            35      275     275     275     275
clock delay buffers         0          0             0       0       0       4       4
repair buffers              0          1,495         1,535   2,882   2,882   2,882   2,882
repair logic (``remap``)    0          0             0       1,111   1,111   1,111   1,111
port buffers                0          0             353     353     353     353     353
ties                        0          0             228     228     228     228     228
placed cells                30,419     31,743        32,202  34,641  34,916  34,921  34,921
==========================  =========  ============  ======  ======  ======  ======  ======

The scan and power grid stages change no cell count.
Of the 4,502 cells of growth, the tree stage adds 2,439, global
placement 1,324, placement 459, global route 275 and the ECO 5:

* Global placement is timing driven and keeps the buffers and sizes of
  its own ``repair_design`` passes (``GPL-1013``: +2.63% of area),
  1,495 ``rebuffer`` cells.
  It also splits the stage gates over their flops (35 copies).
* Placement buffers every port (279 inputs and 73 outputs, all
  ``BUFx3_ASAP7_75t_SL``), splits the one tie of the netlist into 228
  ties (``RSZ-9912``), and repairs setup on ideal clocks from -114.4 ps
  to -85.2 ps, removing 566 buffers and adding 441.
* The tree stage builds 240 clock buffers, and its setup repair removes
  404 buffers, adds 864, rebuilds 928 cones of logic (1,111 ``remap``
  cells in place of 1,096 synthesized ones) and changes 26,918 cells,
  20,419 of them in threshold voltage only (``RSZ-0051``).
  Its hold repair then adds 837 buffers for 360 ends under the margin.
* The repair on global routes adds 275 hold buffers for 22 ends under
  the margin of 10 ps, because without ``-hold_missed_only`` it also
  pads ends that meet the margin narrowly.

The 228 ties drive the data inputs of 228 scan flops of the compressor
tree whose next state is always 0 (68 of ``u_product.l3_pair_carry``,
58 of ``l3_pair_sum``, 50 of ``l3_tail_carry``, 48 of ``l3_tail_sum``
and 4 others).
Synthesis keeps them because its register policy keeps every register
for the RTL check, so these 456 cells, and whatever logic reads the
constant, are in every lane.

Setup slack at SS through the lane's added and resized cells, from the
final SPEF (a resized cell is a synthesized cell whose master differs
from the scan stage's):

========================  ======  =======  ======  ======  =======
Kind                      Cells   Untimed  >20 ps  >50 ps  >100 ps
========================  ======  =======  ======  ======  =======
repair buffers            2,882   151      2,172   1,341   704
repair logic              1,111   0        477     155     64
resized in size           1,665   0        919     476     169
changed in Vt only        5,990   0        5,349   3,725   1,620
port buffers              353     1        352     352     352
hold buffers              1,113   0        1,113   1,113   1,111
========================  ======  =======  ======  ======  =======

The untimed repair buffers drive ``scan_en``, which has no functional
path.
Of the repair buffers on paths with more than 100 ps, 289 come from
global placement, 134 from placement and 279 from the tree stage.

The ECO swaps SLVT cells with at least 20 ps back to LVT only until the
share reaches 30%, so the 10,476 SLVT cells left in the final lane have
at most 60 ps: 3,774 have more than 20 ps, 768 more than 40 ps and none
more than 60 ps.

Hold buffers of the lane by the path that they pad, at FF:

=========================================  =======  =====================
Path                                       Buffers  Hold at FF over 50 ps
=========================================  =======  =====================
operand inputs (``in_a``, ``in_b``,        428      0
``in_c``) to registers
registers to outputs (``out_*``)           366      357
``acc_word`` to registers                  153      0
register to register                       89       0
operation inputs to registers              47       0
scan                                       27       0
``rst_n`` to registers                     3        0
=========================================  =======  =====================

All but one of the hold buffers are ``BUFx2_ASAP7_75t_R`` or
``BUFx4_ASAP7_75t_R``, since the platform's rule against ``*xp*`` cells also bars the
kit's hold cells ``HB1xp67`` to ``HB4xp67``, and 339 ends carry a chain
of two to seven.
The outputs need 80 ps of hold past the edge (``set_output_delay -min
-80``), and the tree stage padded them against the estimated clock.
On the extracted wires 357 of their 366 buffers sit on paths with more
than 50 ps of hold at FF and at SS, against a margin of 10 ps.

Leakage of the final lane is 0.113 mW at TT and 0.753 mW at SS, so the
eight lanes leak about 0.9 mW at TT and 6.0 mW at SS, against
full-load power of 167.28 and 146.32 mW for the cluster.
Threshold voltages move the leakage, but the cell count and the
switching of cells on busy paths move full-load power.

Top
---

============================  =========  ============  ======  ======  ======  ======
Cells by kind                 floorplan  global_place  place   cts     route   final
============================  =========  ============  ======  ======  ======  ======
synthesized cells             16,622     16,622        16,622  16,549  16,549  16,549
hold buffers                  0          0             0       1,475   3,844   3,844
clock tree                    0          0             0       436     436     436
clock delay buffers           0          0             0       14      14      14
repair buffers                0          6,333         6,760   5,606   5,606   5,606
repair logic                  0          0             0       147     147     147
port buffers                  0          0             632     586     586     586
reset delay chains and ties   0          0             19      19      19      19
placed cells                  16,622     22,955        24,033  24,832  27,201  27,201
============================  =========  ============  ======  ======  ======  ======

Timing-driven global placement adds 6,333 buffers (``GPL-0107``: +21.2%
of area in its first pass) while the worst slack stands at +70.8 ps and
TNS at 0.
In the final top 5,129 of the 5,130 timed repair buffers, every cell
resized in size, 391 of the 401 changed in Vt and every timed
synthesized cell sit on paths with more than 100 ps of setup slack at
SS, so these buffers serve slew, load and wire length.
The top holds only 316 SLVT cells.

Hold buffers of the top by the path that they pad, at FF:

=========================================  =======
Path                                       Buffers
=========================================  =======
operand inputs to the queue registers      3,248
register to register                       453
scan                                       74
control port inputs to registers           48
operation inputs to registers              16
registers to SRAM pins                     5
=========================================  =======

The operand paths are short, and the hold that they lack comes from the
tree.
On the worst of them at FF the input counts from a reference register
clocked at 236.9 ps, while the captured register
(``u_queue.g_lane[3].g_entry[0].entry_c[59]``) is clocked at 269.2 ps
behind its entry clock gate, so the path needs 32 ps more than its
clock-to-pin delay before the 10 ps uncertainty and the 4.9 ps hold
time.
The queue's 1,536 entry registers take 2,219 of these buffers and its
1,536 lane registers 1,029.

Trials
------

Each trial ran a changed copy of the stage scripts from the release 1.1
database of the stage before, with four threads, one run at a time.
Slack and hold are the flow's own figures at SS and FF (at the tree
stage on estimated wires, at the final stage on the final SPEF).

Lane trials, against release 1.1:

=====  ==========================================  ======  ======  ======  ======  ======  =============
Trial  Change                                      Stage   Cells   Hold    Setup   Hold    Leakage TT /
                                                                   bufs    SS ps   FF ps   SS (mW)
=====  ==========================================  ======  ======  ======  ======  ======  =============
1.1    none                                        cts     34,641  837     -0.40   +10.09
1.1    none                                        final   34,921  1,113   +3.14   +10.22  0.113 / 0.753
A      ECO swaps every SLVT cell that keeps        final   34,921  1,113   +3.01   +10.22  0.099 / 0.670
       20 ps (target 0% in place of 30%)
B      ``HB1xp67`` to ``HB4xp67`` freed for the    cts     34,110  306     -0.40   +10.09
       hold repair of the tree and route stages
B      as above                                    final   34,395  587     +2.87   +10.17  0.112 / 0.744
C      B, A and ``-hold_missed_only`` in the       final   34,130  326     +0.73   +9.74   0.100 / 0.674
       lane's hold repairs
D      global placement keeps no repair            cts     33,759  1,024   -19.79  +10.17
       (``-keep_resize_below_overflow 0``)
E      ``repair_timing -recover_power 100``        cts     34,641  837     -0.40   +10.09
       after the tree stage's setup repair
=====  ==========================================  ======  ======  ======  ======  ======  =============

Trial A swapped 2,972 SLVT cells to LVT where release 1.1 swapped 1,062,
and undid 1,955 swaps that took a cell's path under 20 ps.
The share fell from 30.00% to 24.53% (8,566 SLVT cells), leakage by 12%
at TT and 11% at SS, and setup by 0.13 ps.

Trial B took the same tree and setup repair and padded the 360 ends of
the tree stage with 306 hold cells in place of 837 buffers, at +0.6% of
area in place of +1.6%.
The route stage gained nothing from them, since its 277 buffers pad
ends that met the margin narrowly.
Through the ECO and fill, trial B placed 526 cells fewer than release
1.1, with setup 0.27 ps lower and hold 0.05 ps lower.

In trial C the route stage padded its 22 ends under the margin with 23
cells in place of 277, and the lane placed 791 cells fewer with 25.58%
SLVT.
Its route stage ended at +0.78 ps, and the ECO's later capture found no
register to move, so setup ended at +0.73 ps, 2.4 ps below release 1.1.
One run cannot tell whether the route's new padding or the router's
scatter cost that.

Trial D moves the buffers of global placement to the setup repair of
placement, which added 1,783 buffers in place of 441, and leaves the
loop 19.8 ps short after the tree stage.
Trial E changed nothing: the recovery is taken back while setup misses
(``RSZ-9930``).

Top trials, on the lane of release 1.1:

=====  ==========================================  ======  ======  ======  ======  ======
Trial  Change                                      Stage   Cells   Hold    Setup   Hold
                                                                   bufs    SS ps   FF ps
=====  ==========================================  ======  ======  ======  ======  ======
1.0    none                                        cts     24,832  1,475   +36.77  +5.01
F      global placement keeps no repair            cts     24,683  2,200   +42.93  +5.12
G      hold cells freed, as in trial B             cts     24,748  1,391   +36.77  +5.04
=====  ==========================================  ======  ======  ======  ======  ======

In trial F, placement gave 1,612 inputs and 584 outputs port buffers
where global placement's buffers had served before, repair buffers fell from 5,606 to 3,183,
and hold buffers rose by 725.
In trial G the route stage added 2,093 hold cells where release 1.0
added 2,369, but its detailed route left one cut spacing fault on V6
(net ``op_a[434]``), and the stage stopped without a database.

Changes for the next layout
---------------------------

These changes follow from the figures above, largest first:

* Free the kit's hold cells for hold repair alone (``unset_dont_use``
  on ``HB*xp67_ASAP7_75t_*`` before each ``repair_timing -hold``).
  Trial B gives 526 cells a lane, 4,208 in the cluster, with setup and
  hold within 0.3 ps.
* Let synthesis drop the 228 constant registers of ``u_product``, or
  leave those bits out of the RTL, which saves their 228 ties as well:
  456 cells a lane, 3,648 in the cluster, before the logic that reads
  the constants.
* Pad only the ends that miss in the lane's route stage
  (``-hold_missed_only``, as the top's stages do), which cut 277 cells to
  23 in trial C, once a second run shows whether the setup of trial C
  was lost to it.
* Take the lane's output hold from the extracted wires, since 357 of
  the 366 output buffers keep more than 50 ps, for example by removing
  output hold buffers in the ECO where both corners keep the margin.
  The flat check must then show the spine's result registers still hold.
* Clock the top's operand registers at the reference register's
  arrival, so that the entry gates' 32 ps no longer has to be padded at
  3,248 ends.
  This is the only large saving in the top, which must lose 1,886 cells.
* Let the ECO swap every SLVT cell that keeps 20 ps (trial A), which
  lowers leakage by 12% at TT for 0.13 ps of setup.

Not worth taking on the figures here: global placement without its
repair (trial D), the power recovery of the tree stage (trial E), and
``-skip_pin_swap``, since the rebuilt logic adds only 15 cells.

What was not run
----------------

No trial was taken to sign-off, to the flat timing check or to the
power ratios, so no trial figure is a sign-off figure, and full-load
power was not measured on any trial.
Each trial ran once, so the router's scatter between runs is not known.
The top was not rebuilt on a changed lane, and no top trial reached the
final stage: trial G stopped on one routing fault.
The constant registers of ``u_product`` were not removed, since that
changes synthesis and needs the RTL check and equivalence again.
No hold buffer was removed from the lane's outputs, and the top's
operand registers were not moved on the tree.
The ECO top of release 1.1 was not counted by stage, since its build
folder holds no floorplan.
