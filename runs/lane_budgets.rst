Lane port budgets against the cluster timed flat
================================================

The lane of RTL freeze met setup by 12.1 ps at its own sign-off
(``lane_signoff_2``), and the cluster met it by only 1.9 ps when
``make check-flat-timing`` timed both final netlists with their SPEF.
This run found where the flat paths lie, compared the top's arrival at
every lane pin with the lane's budget, set four budgets from those
arrivals and closed the lane against them.
Both levels were first built from commit ``8847260``, whose lane gives
the figures of ``lane_signoff_2`` again.

Flat worst paths
----------------

Setup at SS, worst endpoint first.
All 226 endpoints under +15 ps lie inside a lane (27 to 31 in each copy)
and none crosses a lane pin, so no budget is involved in them.
They are the loop of stage 5 (194 from ``u_loop.l6_*`` to
``u_loop.l6_*`` and 8 from ``l5_loop_sel``) and 24 paths of the
compressor tree into ``u_product.l4_partial``.

=====  ======  ===============================  ===============================
Slack  Level   Start                            End
=====  ======  ===============================  ===============================
1.9    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[7]``
3.0    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[3]``
3.1    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[4]``
3.3    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[1]``
3.7    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[4]``
3.7    lane 2  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[7]``
3.7    lane 6  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[7]``
4.4    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[5]``
4.5    lane 0  ``l5_loop_sel[14]``              ``u_loop.l6_product_amount[2]``
4.7    lane 6  ``l5_loop_sel[13]``              ``u_loop.l6_product_amount[2]``
4.8    lane 7  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_product_amount[7]``
4.9    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[12]``
5.1    lane 1  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.1    lane 2  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.1    lane 3  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.1    lane 4  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.1    lane 5  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.1    lane 7  ``u_loop.l6_addend_amount[3]``   ``u_loop.l6_product_amount[2]``
5.2    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[11]``
5.2    lane 0  ``u_loop.l6_product_amount[2]``  ``u_loop.l6_frame_exp[5]``
=====  ======  ===============================  ===============================

Hold at FF was +5.9 ps in this run.
The worst 20 endpoints are all in the top, from the operand pins into
the operand queue (``op_a[162]`` to ``u_queue.g_lane[2].lane_a[34]`` at
5.9 ps, then ``op_a[160]``, ``op_b[253]``, ``op_b[249]`` and
``op_b[215]`` at 6.0 to 6.8 ps, and 15 more up to 8.2 ps).
Of the 9,566 endpoints under +15 ps, 4,702 are in the top and 608 inside
each lane, which the hold margin of 10 ps leaves there.
The worst hold path through a lane pin has 32.3 ps at FF (out of a lane)
and 48.0 ps (into one).

The worst setup path reads the same in the lane alone, in the router's
timer with the same netlist and parasitics (+1.92 ps against +1.9 flat),
so the top takes nothing from it.
The 10 ps between that and sign-off come from the tools:

==================================================  ==========
Lane alone, worst setup at SS                       Slack
==================================================  ==========
sign-off (its own extraction, OpenSTA)              +12.1 ps
OpenSTA, parasitics of the final stage              +5.4 ps
router's timer, sign-off's parasitics               +9.9 ps
the same, inputs not timed as switching together    +11.9 ps
router's timer, parasitics of the final stage       +1.9 ps
the same, inputs not timed as switching together    +5.3 ps
the same, ``scan_en`` free as the flow times it     +5.1 ps
==================================================  ==========

About 6.6 ps is the difference between the final stage's extraction and
sign-off's.
About 2 to 3.4 ps is the router's timer taking inputs of a gate that
carry one signal as switching together, which OpenSTA does not model.
With ``scan_en`` held at 0, as the functional constraints and the flat
check hold it, the router's timer finds more such gates on the loop
paths than with ``scan_en`` free, which is how the flow and its ECO
stage had timed the lane.
On the worst path the router's delay report adds 4.8 ps to the AOI22
``_46272_`` for inputs that switch together, and 5.3 ps to the OA222
after it.

Lane pins against their budgets
-------------------------------

For every lane pin, the worst path through it was timed flat and in the
lane alone, in the router's timer on the same final netlists and
parasitics, at SS and FF.
The difference of the two slacks is what the top gave or took against
the budget, so the budget that the top met exactly is the budget less
that difference.
For an output it is the output delay that the top needed.
The table gives the worst of the eight copies and every bit, at SS.

=================================  ======  ==========  ==================================
Pins                               Budget  Delivered   Worst pin
=================================  ======  ==========  ==================================
``in_*`` but the addend selects    250     223         lane 7 ``in_valid``
``in_loop_sel``                    250     270         lane 0 ``in_loop_sel[0]``
``in_add_sel_lo``                  250     325         lane 1 ``in_add_sel_lo[0]``
``in_add_sel_hi``                  250     340         lane 1 ``in_add_sel_hi[0]``
``acc_word``                       400     575         lane 0 ``acc_word[31]``
``stall``                          200     302         lane 7 ``stall``
``rst_n``                          500     494         lane 4 ``rst_n``
``scan_in``                        500     434         lane 1 ``scan_in[3]``
``out_result`` (needed)            300     133         lane 5 ``out_result[0]``
``out_valid``, ``out_flags``       300     215         lane 7 ``out_valid``
``scan_out``                       500     468         lane 7 ``scan_out[1]``
``out_result``, minimum            0       -48         lane 7 ``out_result[53]``
``out_flags``, minimum             0       -42         lane 7 ``out_flags[2]``
``out_valid``, minimum             0       -34         lane 5 ``out_valid``
=================================  ======  ==========  ==================================

All figures are in ps from the lane copy's mean clock arrival.
Every input's earliest arrival came at least 77 ps later than a minimum
delay of zero assumes at SS, and 33 ps at FF, so those minima hold.
The output minima needed 21, 17 and 16 ps at FF.

The late ``acc_word`` comes from the bypass multiplexer's select
register ``select_l3``, whose fan-out to all 64 bits is buffered across
the spine:

.. code-block:: text

   428.8 ^ g_column[0].u_column.g_lane[0].select_l3[1]$_DFF_P_/CLK
   953.9 v _17996_/Y (AO332x1_ASAP7_75t_R)
  1007.9 v u_lane0/input1927/Y (BUFx4_ASAP7_75t_R)

The SRAM's own path arrives at 365 ps on the same measure.
The selects leave the feeder's code register, which the top's tree
clocks 50 to 62 ps after the lane's mean (417 to 429 ps against
367 ps).
The column stall register is clocked 22 ps after the lane's mean and
reaches the pin through an inverter and three buffers.
The result registers capture up to 84 ps after the lane's result flops,
which is why the result must be held.
None of these costs flat slack, since every path behind them had over
245 ps, but closing the lane alone did not cover them.

Budgets changed
---------------

Each new figure is the delivered one plus 30 ps, rounded up to 10 ps.

=================================  =======  =======  =============================================
Pins                               Old      New      Reason
=================================  =======  =======  =============================================
``in_loop_sel``, ``in_add_sel_*``  250 ps   370 ps   decoded from the feeder's code register, 340
``acc_word``                       400 ps   610 ps   bypass select register's fan-out, 575
``stall``                          200 ps   340 ps   column stall register and its wire, 302
``out_*``, minimum                 0 ps     -80 ps   result registers clocked after the lane's, 48
=================================  =======  =======  =============================================

The constraints, the sign-off configuration and the specification's
lane port section carry them.
The sign-off configuration names the selects ahead of ``in_*``, since
the first entry that names a port binds it.
A copy of it with 0.400 there failed the ``sdc`` check against the
constraints' 370 ps, as it must.
With the old lane and the new budgets, every lane pin's flat slack was
at least its slack in the lane alone, at SS and at FF, by 6.1 ps at
least (``rst_n``).

Closing the lane
----------------

The new stall budget changed synthesis: 30,419 cells and 3,939.8 um2
against 30,783 and 3,976.8 um2 (the other three budgets alone left it
unchanged), with the loop at -21.6 ps against -12.5 by the synthesis
estimate.
The floorplan had sized the core from the netlist, so the outline is now
fixed at RTL freeze's 1,943 sites by 260 rows, and the start is at 53.5%.

With the old flow this netlist reached -23.8 ps after the tree stage,
-11.2 ps once routed, and the ECO stopped at -9.7 ps with 35.3% SLVT.
The failing paths ran from ``l5_loop_sel`` to ``u_loop.l6_*`` through
40 gates, with 857 ps of logic, 77 ps of wire and 14 ps of skew against
them.
Three changes closed it:

* The tree's skew bound went from 30 to 15 ps.
  The builder balanced to 7.5 ps instead of 12.3 ps, and the lane reached
  -0.4 ps after the tree stage and +0.01 ps once routed.
* The ECO stage judges setup with ``scan_en`` held at 0, and gives a
  register that ends a path under the 5 ps margin a clock buffer of its
  own where its outputs and its data input have room, keeping each
  buffer only if the routed, extracted worst slack gained.
  Seven loop registers moved (``u_loop.l6_frame_exp[1,6,8,9,10]``,
  ``l6_near``, ``l6_product_amount[1]``) and took the stage from
  +0.01 ps to +1.33 ps, and sizing to +3.67 ps.
  The scan input of one of them fell to 1.7 ps of hold and got one
  buffer, where the hold repair, run first, had padded 365 ends.
* The SLVT recovery swaps cells in order of falling slack down to 30%,
  and undoes a swap that leaves the cell under 20 ps (1,062 swapped,
  30 undone).

A repair margin of 10 ps in the tree and route stages, with the 15 ps
bound, ended at -8.7 ps.
Moving the launching ``l5_loop_sel`` registers of a whole leaf to its
upper clock net, with the same undo, lost 0.3 ps and was dropped.

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
synthesized cells                      30,783                  30,419
lane setup, flow's final stage         +5.09 ps                +3.14 ps
lane hold, flow's final stage          +10.53 ps               +10.22 ps
lane setup at sign-off (SS)            +12.07 ps               +9.94 ps
lane hold at sign-off                  +9.89 ps                +9.95 ps
SLVT share of logic cells              31.52% of 33,821        30.00% of 34,921
cell area                              4,494 um2, 61%          4,577 um2, 62%
flat setup at SS                       +1.9 ps                 +2.6 ps
flat setup into / out of the lanes     +245.6 / +348.3 ps      +286.3 / +294.2 ps
flat hold at SS / FF                   +22.3 / +5.9 ps         +23.2 / +6.5 ps
flat hold out of the lanes at FF       +32.3 ps                +77.1 ps
endpoints under +15 ps flat, setup     226                     376
=====================================  ======================  ======================

The sign-off figures come from ``signoff run signoff/vfma_lane.toml
--only slack,electrical``, both passing.
The flat figures of the new lane use the top built on the old lane's
views, with the new lane's final netlist and SPEF.
With the new lane, every lane pin's flat slack was again at least its
slack in the lane alone, at SS and FF.

What failed or went unchecked
-----------------------------

* The floorplan check of CI now fails the lane's starting utilization,
  53.5% against 54% within half a point, because the outline stays and
  the netlist shrank.
  The outline was kept, since the top is placed on it.
* Only these sign-off checks were run on the new lane: slack,
  electrical, sdc, constrained, clocks, exceptions, equiv and structure,
  all passing.
  CI's gate on the placed lane and the equivalence of its placed netlist
  with the RTL (``make equiv-lane``) passed.
  The bench, gate-level simulation, rtl, DRC, LVS, drop, power and the
  early check were not run, the lane's views were not written again, and
  the top was not built on the new lane.
* The hold repair padded the outputs well past the new minimum: in the
  lane alone ``out_result`` keeps 45 ps of hold at FF beyond it, and
  122 ps of setup at SS against 327 ps before.
* The minimum input delays of zero make the lane pad its inputs for
  hold, although the top delivered every input at least 33 ps later at
  FF.
  In the lane of RTL freeze ``acc_word[63]`` passed three hold buffers
  (116 ps at SS) inside the lane.
  They were left, since a larger minimum would ease a budget.
* ``rst_n`` arrives 6 ps inside its budget, and the top does not hold
  the lane pins to the budgets, since it times the lane by its Liberty.
  A later top can exceed them unseen.
* The flat check and the flow time with the router's timer and the final
  stage's extraction, and sign-off with its own.
  The lane alone reads 6.8 ps better at sign-off than in the flow.
