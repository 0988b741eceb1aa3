Loop restructure for 1000 MHz
=============================

At the 1.000 ns period the loop synthesized alone (``make synth-loop``,
against ``constraints/vfma_lane_loop.sdc``, about 930 ps at SS) missed
the clock by 92 ps by synthesis's estimate of the layout, and the whole
lane placed at -161.0 ps with 347 failing endpoints, 55 of the 59 worse
than -100 ps being loop registers.
Every path that starts and ends in L6 began with the addend select.

Cause
-----

The latest path ran from the select register ``l5_loop_sel[12]`` to
``l6_frame_exp[0]`` through 33 cells.
Its first four cells chose the product amount among stage 4 and the L6
and L7 forwards and drove it to 37 loads, so that the first level of the
product shifter started at 189 ps:

=========  ========  =====================  ==========================
Arrival    Fan-out   Cell                   Note
=========  ========  =====================  ==========================
74.1 ps    6         BUFx2_ASAP7_75t_L      the select's input buffer
102.9 ps   1         AO22x1_ASAP7_75t_SL
132.4 ps   2         AO21x2_ASAP7_75t_SL
167.3 ps   3         OR2x6_ASAP7_75t_SL
189.3 ps   37        INVx8_ASAP7_75t_SL     a buffer tree in layout
=========  ========  =====================  ==========================

The rest of the path is the shifter, the carry-save row, the 109-bit add,
the one-place normalization and seven levels of the set-up choice.
Paths from ``l7_addend_amount`` and ``l6_product_amount`` began with the
same select and were as long.

Fix
---

The select of an operation is known while it is in L4, so the choice
moves to the end of the cycle before (DR-36).
The loop loads the L5 registers of the operation entering L5 with its
alignment (``l6_addend_big``, ``l6_near``, the amounts and
``l6_frame_exp``) and its effective subtraction (``l5_subtract``),
chosen among the stage-4 set-up, the loop's own next set-up and a set-up
of the result in L6 against the operation in L4.
That last set-up was stage 6's, which registered it in L7; it moves into
the loop, and L7 keeps only the packed word and flags.
The forwarded significand and class bits are loaded in the same way into
``l5_forward_*``, and a 2:1 choice against stage 4's registers remains
at the start of the cycle, because stage 4's ``l5_addend_sig`` is kept.
The amounts are registered in copies, one for each quarter of both far
shifters, one for the sticky bits, two for the near path's frames and
two for the dot path.
With the select gone, the addend's sticky bit, the normalization limits
and the product's sticky bit are each formed once, from the chosen
registers, where they had been formed for each of the three sources.

The committed structure (A with copies in the table) shows the new
latest path starting at the 2:1 choice of the significand, whose output
meets the shifter at 189 ps, and ending in the set-up choice:

=========  ========  =====================  ==========================
Arrival    Fan-out   Cell                   Note
=========  ========  =====================  ==========================
86.3 ps    1         DFFHQNx2_ASAP7_75t_L   ``l5_take_forward[0]``
169.7 ps   3         OA21x2_ASAP7_75t_SL
189.1 ps   17        INVx6_ASAP7_75t_SL
838.9 ps   18        AND2x6_ASAP7_75t_SL
944.9 ps   0         AO221x1_ASAP7_75t_SL   ``l6_frame_exp[5]``, -32.6 ps
=========  ========  =====================  ==========================

Structures tried
----------------

Each row is the loop synthesized alone at THREADS=4; ``make synth-loop``
on commit ``2b864bb`` gave the committed row's figures again.
Cells on the latest path count the logic after the starting register or
port buffer.

======================================  ======  ==========  =====  ==========  ==========
Loop alone                              Cells   Area (um2)  SLVT   Path cells  Estimate
======================================  ======  ==========  =====  ==========  ==========
before (``dfbc1f0``)                    11,912  1,324.3     68.3%  33          -92 ps
A: select folded into the set-up        12,950  1,448.9     66.6%  36          -41 ps
A with copies, committed                13,006  1,465.4     67.6%  34          -33 ps
B: A, flat set-up choice, more copies   13,033  1,467.8     65.9%  40          -52 ps
C: B, far set-up by its top carry       13,390  1,505.0     65.5%  30          -44 ps
D: A, forward loaded in stage 4         12,646  1,411.1     62.1%  32          -118 ps
E: A with copies, C's far pick          13,257  1,484.8     61.6%  33          -73 ps
F: A with copies, eight select copies   12,988  1,468.9     67.8%  33          -34 ps
======================================  ======  ==========  =====  ==========  ==========

B wrote the set-up choice as one AND-OR with the path terms qualified
ahead of the place picks, gave the significand's 2:1 choice eight copies
of its select and the near path four copies of its amount.
Synthesis built the flat choice as a chain of five AND-OR cells after the
far path's place, one more than before, and the estimate fell to -52 ps.

C forms the far path's place and the top bit of its significand for both
carries into frame bit 104, from a 6-bit sum of the top bits, and picks
the set-up for both, so that the carry out of bits 103 to 1 chooses last.
The place and top bit so formed were proved equal to the far path's own
for all inputs with the open formal tools (and the proof failed on a
copy with the top bit of place 0001 taken from the wrong sum).
The far path's set-up paths left the four latest, but the round decision
into ``l6_up`` (-44 ps) and the dot path's set-up through the addend's
sticky logic (-42 ps) took their place.

D removes the significand's 2:1 choice by loading the forward into stage
4's own L5 registers.
The loop then ends at ports for the forward, which a trial copy of the
loop's constraints gave 50 ps for the AND-OR and the register's setup;
those ports missed by 118 ps in the estimate and the register endpoints
by 105 ps.
In the lane (below) D met as A did, with 15 um2 more.

E puts C's far pick alone on the committed structure, and F only the
eight copies of B's select.
E fell to -73 ps with much less SLVT, its latest paths running from the
far shifter's amount copies into ``l6_up``, ``l6_exp`` and the set-up;
F came within 1 ps of the committed structure.
None of them met the period alone; the committed structure is A with
copies, the best estimate.
Its four latest paths are the significand's choice into the far path
(-33 ps), the dot path's set-up into its own amount (-28 ps), the near
path's set-up (-28 ps) and the dot path through the addend's carry
(-28 ps), so that no single choice now holds the loop back.
The latest path has 34 cells against 33 before: the select's levels left
the shifters' controls, but the significand's own 2:1 choice and its
fan-out now lead the latest path, and the rest of it is as deep.

The lane
--------

``make synth-lane`` at THREADS=4, against ``constraints/vfma_lane.sdc``:

======================  ======  ==========  =====  ==================================
Lane                    Cells   Area (um2)  SLVT   Estimate
======================  ======  ==========  =====  ==================================
before (``dfbc1f0``)    30,197  3,925.9     35.4%  -80 ps, product stage L3 to L4
A with copies           30,779  3,989.1     38.3%  met with 5 ps, the product stage and
                                                   the loop within 2 ps of each other
B                       30,560  3,968.6     36.6%  -42 ps, the loop's near amount
D                       30,997  4,003.8     41.7%  met with 5 ps, the loop
======================  ======  ==========  =====  ==================================

The lane's registers went from 2,566 to 2,570.
The area that the loop added (141 um2 alone) was partly recovered in the
lane: stage 6 lost its 89 forward registers and stage 4 its 30 set-up
registers, the nine copies of the select (27 registers) went, and the
loop forms its sticky bits and limits once instead of three times.
The lane's synthesized area of 3,989.1 um2 stays within the 4,050 um2
(55% of the 7,365.5 um2 core) that the floorplan allows.
The product stage's estimate moved from -80 ps to +5 ps with no change
to its RTL, which shows how far one synthesis can differ from another on
paths of the same depth.

``make place-lane`` placed the committed lane at -28.2 ps with 200
failing endpoints and a total of -2,721 ps, against -161.0 ps, 347 and
-19,802 ps before (ideal clocks, SS, the flow's own report).
166 of the 200 are loop registers, the worst
``u_loop.l6_frame_exp[11]`` from ``u_loop.l6_near_product_amount[1]``,
and 34 are in the product stage (worst -21.0 ps).
No stage-4 or stage-6 register fails any longer, where the stage-4
set-up had missed by 63 ps and the L7 forward's by 34 ps.
The stage-4 set-up now ends in the loop's L5 registers, and its worst
path there is -0.95 ps (``u_loop.l6_addend_amount[34]``); the set-up of
the L6 result meets them with 35.0 ps to spare.
The worst hold at placement is +1.4 ps.

Function and checks
-------------------

The lane's bench (``signoff run signoff/vfma_lane.toml --only
lock,design,bench``) first passed 13 of 15 items and the top's
(``signoff/vfma_cluster.toml``) 14 of 16: every run passed but
``control`` and ``core_reset``, the two control tests of the top's bench
that failed at the new period for reasons outside the lane, with the
same first failures as on ``dfbc1f0``.
``core_reset`` passes since the core's acknowledge is cleared as the
reset is asserted (DR-35), and ``control``, which no RTL can pass at
exactly ten core cycles a control cycle, is listed in ``tb/pending``.
With that run failing, sign-off's mutant and coverage checks stop before
they start, so they are judged under ``signoff/vfma_lane_drift.toml``,
whose ``control`` run has the core period 0.3% off.
On the design of this record merged with the acknowledge fix, that
configuration passed its bench (15 of 15), coverage and mutants.
The first columns come from a scratch configuration in the build folder
that left both failing runs out, which is not a sign-off result:

=====================  ==================  ==================  ==================
Run                    ``dfbc1f0``,        this design,        this design,
                       scratch             scratch             drift configuration
=====================  ==================  ==================  ==================
lines                  99.1%, 667 of 673   99.1%, 673 of 679   99.1%, 673 of 679
branches               99.2%, 256 of 258   99.3%, 282 of 284   99.3%, 282 of 284
mutants, all           28 of 30            26 of 30            26 of 30
mutants, control       15 of 20            15 of 20            20 of 20
=====================  ==================  ==================  ==================

In the scratch runs the control survivors were five reset mutants, which
``core_reset`` catches in the drift configuration.
The survivors outside control logic on this design:

* ``vfma_loop_setup.sv:29``, the clamp of a product far below the
  minimum exponent to 255 places, stuck at 0 in the set-up of the L6
  result (``u_setup_previous``).
* ``vfma_loop_product_below.sv:25``, bit 4 of the product's trailing-zero
  count inverted in its compare with the amount.
* The stage gate of rank L7 held open, which ``tb/README.rst`` argues
  cannot be seen at any port.
* ``vfma_lane_loop.sv:604``, the far place at the frame taken as chosen
  for bit 5 of the product amount when that exponent overflows, which is
  the change of ``tests/mutants/far_above_frame_place.patch``, whose
  proof fails: a result one place below a frame of 1024 would set up its
  next operation with a wrong amount, and no run reaches it.

The first two are new with this change, and the last two survived on
``dfbc1f0`` as well.
Each needs a test that the locked bench does not hold, and none was
written here.

``make prove-mutants`` passed on the committed RTL (40, 98, 44 and 46
s): the rewritten step harness takes the loop's L5 registers as part of
its state, the two equal mutants are proved and the two changed patches
refuted.
The patches apply to the new text unchanged, since the far path's
choice kept its lines.

``make equiv-lane`` proved the placed lane's netlist equivalent to its
RTL.

Not checked: the whole cluster's layout, the lane's clock tree and
routing, hold at FF, the power runs, the floorplan check and any
sign-off timing.
The stage-4 set-up inputs are timed only in the lane, since the loop's
constraints take every input as a register.
