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

Not run
-------

``make handoff-views`` was not run whole, because its power checks need
the bench's activity runs, which the copied folders lack.
Its file list was checked to name the 12 SDC files, and every one of its
33 sources exists.
``make port-groups`` was not run as a rule, because it starts six router
sessions at once; its commands ran one after the other instead.
Sign-off was not run again, and ``shift`` was not compared with
sign-off.
The top of release 1.1, which ``doc/integration.rst`` lists, had its
files written by the same script from its final database outside the
make rules, because its ECO flow is kept in its own commit.
