Hand-off constraints per corner
===============================

The hand-off wrote one self-contained SDC for each level and mode.
Its reference registers were chosen in a router session with SS, TT and
FF loaded, which takes the register nearest the mean clock arrival at
all three corners.
The committed constraints, as sign-off evaluates them, choose the
register in each corner's own session.
Read in the router at one corner, the single file therefore gave other
output slack than the committed constraints, by the credit for another
shared clock path: up to 15.7 ps at the top at FF (``op_ready`` hold)
and 7.4 ps at the lane at SS (``out_flags``).

The hand-off now writes an SDC for each level, mode and corner
(``vfma_cluster_FF.sdc``, ``vfma_cluster_shift_FF.sdc`` and so on), each
in a router session with only its own corner loaded.
``make check-handoff-sdc`` times each file against the committed
constraints at the same corner, ``make check-view-budgets`` times each
view with the file of its corner, and ``make port-groups`` takes each
corner's file.

Run
---

The checks ran on copies of the ``final`` and ``views`` folders of both
levels of release 1.0, taken from the clean run of release 1.1 (commit
``732934d``), with make told not to rebuild the final databases::

   make THREADS=4 -o build/vfma_lane/final/vfma_lane.odb \
       -o build/vfma_cluster/final/vfma_cluster.odb \
       check-handoff-sdc check-handoff-sdc-fail-case \
       check-view-budgets check-view-budgets-fail-case

It ran from 01:26 to 01:28 UTC on 2026-12-21 (1 min 39 s), and all 12
files passed with no gap at all:

.. code-block:: text

   vfma_cluster vfma_cluster_FF
   FIGURE largest_setup_gap_ps 0.000
   FIGURE largest_hold_gap_ps 0.000
   FIGURE port_groups 23
   PASS handoff_sdc: build/handoff_sdc/vfma_cluster/vfma_cluster_FF.sdc reads without the sign-off procedures and gives every port group's slack at FF within 0.1 ps of the committed constraints

Largest gap from the committed constraints at the same corner, timed in
the router on the final SPEF, in ps (setup, hold):

============  ======  ==============================  ===============
Level         Corner  One file for all corners        File per corner
============  ======  ==============================  ===============
vfma_lane     SS      -7.4, -7.4 (``out_flags``)      0.000, 0.000
vfma_lane     TT      +0.5, +0.5                      0.000, 0.000
vfma_lane     FF      +0.3, +0.3                      0.000, 0.000
vfma_cluster  SS      +0.3, +0.3                      0.000, 0.000
vfma_cluster  TT      -14.8 (``res_flags``),          0.000, 0.000
                      -8.2 (``op_ready``)
vfma_cluster  FF      -15.6, -15.7 (``op_ready``)     0.000, 0.000
============  ======  ==============================  ===============

The bad cases failed as they must: the lane's constraints with a late
register (46 slacks off, up to 39.0 ps), the committed constraints (4
kinds of text that need the sign-off procedures), and the lane's FF file
read at SS (46 slacks off, up to 8.3 ps).

The views' check passed at every corner.
The largest gap between a view and the layout's figures went from 0.5,
0.8 and 0.8 ps at SS, TT and FF to 0.6, 0.3 and 0.3 ps, because the
register that each file names now lies near the mean at its own corner.
The commands of ``make port-groups``, run one after the other, gave
every figure of the release 1.0 column of ``runs/eco_1_1.rst``, which
was timed with the committed constraints, for example:

.. code-block:: text

   head-0-FF 288.0 4.9  404.4 36.0  4851.9 5.1  4864.1 57.9
   head-1-FF 297.9 -4.1  404.4 36.0  4857.6 2.3  4864.1 57.9

Against sign-off
----------------

Sign-off times each corner with another timer and an extraction of its
own, and for release 1.0 it chose another reference register for each
clock at every corner of both levels:

============  ======  ============  =====================================================  =================================================
Level         Corner  Clock         Sign-off                                               Hand-off file
============  ======  ============  =====================================================  =================================================
vfma_lane     SS      ``core_clk``  ``u_product.l5_dot_correction[57]``                    ``u_addend.l5_addend_sig[21]``
vfma_lane     TT      ``core_clk``  ``u_round.l7_sig[11]``                                 ``u_product.l3_pair_sum[142]``
vfma_lane     FF      ``core_clk``  ``u_product.l5_dot_correction[23]``                    ``u_product.l3_tail_sum[45]``
vfma_cluster  SS      ``core_clk``  ``g_column[0].u_column.g_lane[0].feeder_a[56]``        ``u_queue.g_lane[6].g_entry[0].entry_c[44]``
vfma_cluster  TT      ``core_clk``  ``g_column[3].u_column.g_lane[1].feeder_a[60]``        ``u_queue.g_lane[0].lane_c[25]``
vfma_cluster  FF      ``core_clk``  ``u_queue.g_lane[3].lane_c[16]``                       ``u_queue.g_lane[2].lane_b[23]``
vfma_cluster  SS      ``ctrl_clk``  ``u_control_port.request_write``                       ``u_control_port.ctl_rdata[22]``
vfma_cluster  TT      ``ctrl_clk``  ``u_control_port.ctl_rdata[25]``                       ``u_control_port.ctl_rdata[28]``
vfma_cluster  FF      ``ctrl_clk``  ``u_control_port.ctl_rdata[23]``                       ``u_control_port.ctl_rdata[22]``
============  ======  ============  =====================================================  =================================================

Three things move the choice, each by less than the spacing of the
registers near the mean, of which 74 to 203 lie within 0.1 ps of it:

* Sign-off extracts the layout again, and its mean ``core_clk`` arrival
  at the top is 2.3 to 3.3 ps later than on the final stage's SPEF.
  With sign-off's SPEF in the router, the ``ctrl_clk`` registers became
  sign-off's at all three corners.
* In the router, the procedures count the clock pins of the eight SRAMs
  as sinks, which moves the top's mean by 0.05 to 0.07 ps.
  Sign-off's timer leaves macros out.
* With sign-off's SPEF and without the SRAMs, the router still ranks
  sign-off's ``core_clk`` register 77th, 36th and 6th at SS, TT and FF,
  0.080, 0.019 and 0.004 ps from the mean.

To see what this costs, each file of ``func`` was timed the way sign-off
times it, with the timer that sign-off runs, on sign-off's database,
Liberty and extraction of each corner.
That session is a measurement, not a make target.
With the committed constraints it gave sign-off's worst slack of every
corner exactly (``report.json``), and the largest port group gaps from
sign-off's own figures were, in ps (setup, hold):

============  ======  ===============  ==========================  ==========================
Level         Corner  Sign-off worst   One file for all corners    File per corner
============  ======  ===============  ==========================  ==========================
vfma_lane     SS      9.9, 32.8        +0.7, -0.5                  +0.1, +0.3
vfma_lane     TT      286.2, 17.7      +0.1, 0.0                   -0.3, +0.4
vfma_lane     FF      330.7, 9.9       +0.6, +0.4                  +0.3, -0.2
vfma_cluster  SS      85.3, 14.0       +0.5, -1.7                  -0.4, +1.6 (``op_ready``)
vfma_cluster  TT      217.6, 8.3       +0.2, +1.9 (``op_ready``)   +0.2, -1.2 (``scan_in``)
vfma_cluster  FF      287.2, 3.9       +0.2, +1.2 (``op_ready``)   +0.2, -0.2
============  ======  ===============  ==========================  ==========================

The per-corner files read worst slack within 0.3 ps of sign-off's at
every corner, where the single file read hold at the top's FF corner as
+3.1 ps against sign-off's +3.9 ps.
The 15.7 ps is a figure of the router, whose credit for the shared
clock path depends far more on the reference register than sign-off's
timer does.
The two timers also differ with the same constraints: the result group's
setup at SS is +184.6 ps in the router and +232.9 ps at sign-off.

Sign-off's registers
--------------------

The files now name the register that sign-off chooses.
They are written by the timer that sign-off runs, on the final DEF with
sign-off's SPEF and libraries of the file's corner alone, after
``make signoff``.
Sign-off's own copies of the sequential libraries, in
``build/signoff/LEVEL/liberty``, are read in place of the kit's.
``make check-handoff-sdc`` now runs two sessions of that timer for each
file, on sign-off's database, SPEF and libraries of the corner: one with
the committed constraints and one with the file.
It fails where the file names another register than the committed
constraints choose, or where a port group's slack differs by more than
0.1 ps.
Without sign-off's folder, the rules stop at once::

   FAIL handoff_sdc: build/nosignoff/vfma_lane/parasitics/SS.spef is missing; make signoff writes it

The run took the ``final`` and ``views`` folders of both levels of
release 1.0 and the ``layout``, ``liberty``, ``parasitics`` and
``timing`` folders of their sign-off, from the clean run of release 1.1
(commit ``732934d``), again with make told not to rebuild the final
databases::

   O="-o build/vfma_lane/final/vfma_lane.odb -o build/vfma_cluster/final/vfma_cluster.odb \
      -o build/vfma_lane/final/vfma_lane.def -o build/vfma_cluster/final/vfma_cluster.def"
   make -k THREADS=4 $O check-handoff-sdc-vfma_lane check-handoff-sdc-fail-case \
       check-handoff-sdc-vfma_cluster check-view-budgets check-view-budgets-fail-case

It ran from 01:49 to 02:31 UTC on 2026-12-21 (41 min, one session at a
time, about a minute each).
The lane's checks and bad cases ran again from 02:33, after a fix to the
check: the timer defines some of its own commands on first use, which
the check had counted as procedures read from the constraints.

With the committed constraints, the session gave sign-off's worst setup
and hold slack of every level, mode and corner to the last digit of
``report.json``, and chose sign-off's register for every clock.
Every file names that register and passed:

.. code-block:: text

   vfma_cluster vfma_cluster_FF
   FIGURE reference ctrl_clk u_control_port.ctl_rdata[23]$_DFF_P_/CLK
   FIGURE reference core_clk u_queue.g_lane[3].lane_c[16]$_DFF_P_/CLK
   FIGURE largest_setup_gap_ps 0.000
   FIGURE largest_hold_gap_ps 0.000
   FIGURE port_groups 23
   PASS handoff_sdc: build/handoff_sdc/vfma_cluster/vfma_cluster_FF.sdc reads without the sign-off procedures, ...

The registers are the same in ``func`` and ``shift``.
The last column is the largest gap between the file's output slack and
sign-off's own figure for the same port (``sta.tsv`` in
``timing/MODE/CORNER`` of the sign-off folder, read by a short script
outside the repository), over both modes, in ps.
Input groups are not compared there, because sign-off keeps only the
worst path of each end point, behind which an input's path can hide.

============  ======  ============  ==================================================  =====================
Level         Corner  Clock         Sign-off and file                                   Output gap
============  ======  ============  ==================================================  =====================
vfma_lane     SS      ``core_clk``  ``u_product.l5_dot_correction[57]``                 0.001
vfma_lane     TT      ``core_clk``  ``u_round.l7_sig[11]``                              0.000
vfma_lane     FF      ``core_clk``  ``u_product.l5_dot_correction[23]``                 0.001
vfma_cluster  SS      ``core_clk``  ``g_column[0].u_column.g_lane[0].feeder_a[56]``     0.001 (``ctl_ack``)
vfma_cluster  TT      ``core_clk``  ``g_column[3].u_column.g_lane[1].feeder_a[60]``     0.000
vfma_cluster  FF      ``core_clk``  ``u_queue.g_lane[3].lane_c[16]``                    0.000
vfma_cluster  SS      ``ctrl_clk``  ``u_control_port.request_write``                    (with ``core_clk``)
vfma_cluster  TT      ``ctrl_clk``  ``u_control_port.ctl_rdata[25]``                    (with ``core_clk``)
vfma_cluster  FF      ``ctrl_clk``  ``u_control_port.ctl_rdata[23]``                    (with ``core_clk``)
============  ======  ============  ==================================================  =====================

The top's ``scan_out`` group is left out of that column.
Its bits 0 to 3 are on ``core_clk`` and bit 4 on ``ctrl_clk``, and the
check's figure for a group takes the worst path of the first clock that
the timer returns, so it gave hold +423.2 ps at SS where sign-off's
worst is +136.4 ps (``scan_out[4]``).
The file and the committed constraints are measured the same way, so
the check still compares like with like.

The bad cases failed as they must, each read at SS against the committed
constraints' figures:

=========================================  ========================  =============================
Case                                       Reference register        Failing figures
=========================================  ========================  =============================
lane with a late register                  another register          46 slacks, up to 30.5 ps
lane with the router's register            another register          23 hold slacks, up to 0.30 ps
committed constraints                      sign-off's register       4 kinds of sign-off text
lane's FF file                             FF's register             46 slacks, up to 1.8 ps
=========================================  ========================  =============================

The router's register (``tests/cases/checks/lane_near_reference.sdc``)
gives setup within 0.06 ps and hold within 0.30 ps of the committed
constraints, so only its hold slacks exceed the tolerance, while the
comparison of registers names the fault directly.

The views' check agreed within 2 ps at every corner, with largest gaps
of 0.9, 0.7 and 0.2 ps at SS, TT and FF, against 0.6, 0.3 and 0.3 ps
with the router's registers.
It failed at TT and FF, because the operand group misses hold through
the view with an ideal edge (-0.6 and -4.0 ps), the rule that came in
with the operand delay cells of release 1.2.
Release 1.0's layout misses it on its own figures too (-1.3 and
-4.1 ps in ``ports.txt``), so this failure belongs to the database and
not to the files.

Not run
-------

``make handoff-views`` was not run whole, because its power checks need
the bench's activity runs, which the copied folders lack.
``make port-groups`` was not run, because it starts six router sessions
at once, and the files of this change were not timed through it.
Sign-off was not run again.
The top of release 1.1 (``vfma_cluster_eco``) had no files written by
the new rules, because its ECO flow is kept in its own commit, and its
registers in ``doc/integration.rst`` are taken from its sign-off report.
