Lane port budgets on a 1000 MHz trial layout
=============================================

The lane's port budgets are the top's measured arrivals plus 30 ps,
rounded up to 10 ps, and at 1000 MHz they must be measured again on the
1000 MHz top.
``make lane-budgets`` measures them from the final netlists and
parasitics of both levels, the inputs of ``make check-flat-timing``.
This run took a trial layout of the 1000 MHz grade at commit
``d19654a``, whose lane still has the loop of release 1.3 and a long
path inside the L6 loop.
That path does not reach a lane pin.
The figures of record will come from the release's own run.

Method
------

The lane is timed alone with ``constraints/vfma_lane.sdc``, and the
cluster flat with the lane's SPEF read for each of the eight copies,
both in the router's timer at SS and at FF with the clocks propagated.
Each ``set_input_delay`` or ``set_output_delay`` of the lane
constraints makes one group, and a port belongs to the last command that
names it.

An input pin is measured at the lane's own cell on it (the port buffer),
and an output pin at the input of the cell that drives it, so that the
driver's delay into the top's load counts against the top.
The figure of a pin is its budget less the slack that the copy has there
beyond the lane alone, rise and fall apart.
It is the budget with which the lane alone would show the slack that the
copy has, counted from the mean clock arrival as the budget is, as in
the measurement of release 1.0.
The latest arrival at the same cells from the copy's mean clock arrival
is printed beside it as a check.
The two differ by the drive of the port, the budget procedure's reference
register and the derate on the copy's longer clock tree, which places the
copy's registers further from their mean than the lane alone's.

The mean clock arrival is taken over the registers that the budget
procedure averages, and the mean over the whole design must match the
procedure's own figure within 0.5 ps.

==========  ==========  ==============================
Corner      Lane alone  Lane copies flat
==========  ==========  ==============================
SS          187.8 ps    433.4 to 438.5 ps
FF          109.4 ps    257.0 to 261.0 ps
==========  ==========  ==============================

Figures
-------

``make lane-budgets THREADS=4`` with ``CLUSTER_FINAL_NETLIST``,
``LANE_FINAL_NETLIST``, ``CLUSTER_SPEF`` and ``LANE_SPEF`` set to the
trial layout's final files, at commit ``3dcdd48``.
Worst of the eight copies and every bit, in ps.
The maximum delays are at SS.

=========================================  ======  =========  =======  ============================  ====  =======
Pins                                       Budget  Delivered  Arrival  Worst pin                     Rule  Result
=========================================  ======  =========  =======  ============================  ====  =======
``in_*`` but the addend selects            250     169.5      180.7    ``u_lane2/in_c[53]``          200   covered
``in_loop_sel``, ``in_add_sel_*``          370     255.7      265.8    ``u_lane0/in_add_sel_hi[0]``  290   covered
``acc_word``                               610     505.5      517.5    ``u_lane1/acc_word[0]``       540   covered
``stall``                                  340     277.7      295.3    ``u_lane1/stall``             310   covered
``rst_n``                                  500     517.7      514.6    ``u_lane7/rst_n``             550   short
``scan_en``, ``scan_in``                   500     455.1      461.0    ``u_lane1/scan_in[3]``        490   covered
``scan_out`` (needed)                      500     478.8      --       ``u_lane7/scan_out[2]``       510   short
``out_*`` (needed)                         300     245.5      --       ``u_lane7/out_valid``         280   covered
``out_*``, minimum at SS                   -80     -76.0      --       ``u_lane3/out_result[54]``    -110  short
``out_*``, minimum at FF                   -80     -37.9      --       ``u_lane7/out_result[50]``    -70   covered
=========================================  ======  =========  =======  ============================  ====  =======

``scan_en`` is held at 0 in the functional mode, so its eight pins have
no arrival.
Every other lane pin was timed.

The target fails on three groups.
``rst_n`` is the worst by 47.7 ps.
It leaves the top's reset synchronizer and crosses the spine through
twelve cells, most of them buffers, and the rising edge reaches the pin
514.6 ps after the copy's mean:

.. code-block:: text

   451.4 ^ u_core_reset.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   939.9 ^ rebuffer8058/Y (BUFx3_ASAP7_75t_R)
   993.6 ^ u_lane7/input2856/Y (BUFx2_ASAP7_75t_R)
  1072.2 ^ u_lane7/reset_n_pin$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
        297.2   slack (MET)

The same pin has 314.9 ps of slack in the lane alone, 17.7 ps more, so
the lane closed alone does not cover the top.
``scan_out`` needs 478.8 ps where release 1.0 needed 468 ps, and the
results must be held 76.0 ps past the copy's mean at SS (48 ps in
release 1.0).
They cost no flat slack on this layout: the worst paths through
``u_lane7/rst_n`` and ``u_lane3/out_result[54]`` keep 290.4 ps of setup
slack and 194.4 ps of hold slack at SS.

Budgets by the rule
-------------------

The constraints are not changed by this run.
On this layout the rule gives:

=================================  ==========  ==========
Pins                               In the SDC  By the rule
=================================  ==========  ==========
``in_*`` but the addend selects    250 ps      200 ps
``in_loop_sel``, ``in_add_sel_*``  370 ps      290 ps
``acc_word``                       610 ps      540 ps
``stall``                          340 ps      310 ps
``rst_n``                          500 ps      550 ps
``scan_en``, ``scan_in``           500 ps      490 ps
``scan_out``                       500 ps      510 ps
``out_*``                          300 ps      280 ps
``out_*``, minimum                 -80 ps      -110 ps
=================================  ==========  ==========

Where the SDC is larger than the rule's figure, the budget still covers
the top, and the lane keeps the margin.
``rst_n``, ``scan_out`` and the minimum on ``out_*`` would have to move
to 550, 510 and -110 ps, or the top would have to deliver them earlier,
before a lane closed alone covers this top.

Bad input
---------

``make lane-budgets-fail-case`` writes a copy of the lane constraints
with the ``acc_word`` budget at 300 ps and runs the same measurement on
it, at commit ``3dcdd48``.
The delivered figures did not move, and the copy failed on
``acc_word``:

.. code-block:: text

   FAIL lane_budgets: acc_word input max of 300 ps does not cover 505.5 ps at u_lane1/acc_word[0] plus 30 ps (rule 540 ps)
   PASS build/checks/cases/lane_budgets.log: failed as it must

On this layout the committed constraints fail too, on the three groups
above, so the case differs from the normal run only in the
``acc_word`` line.

What failed or went unchecked
-----------------------------

* ``make lane-budgets`` fails on this layout for ``rst_n``,
  ``scan_out`` and the minimum on ``out_*``.
* The minimum input delays of zero and the minimum on ``scan_out`` were
  not measured.
* The figures are the router's timer with the final stage's extraction,
  not sign-off's, and the lane alone is timed with its port buffers
  driven by the constraints' driving cell.
* The layout is a trial and was not signed off at either level.
  ``make check-flat-timing`` was not run on it.
* The slack at a pin's cell is that of the worst path through it, flat
  and alone, and these two paths can end at different registers.
