Result written though never shown, and the loop alone (release 2.0)
===================================================================

The mend of DR-38 left one case in which a core reset lets an
accumulator word take the result of an operation that the ports never
show (DR-39).
Its mend is commit ``f5b48cb`` and the reset-order bench ``f57bef6``.
The top was laid out again at ``24df2ba``, ``2460589`` and ``746c008``,
whose clean run closes this record and is the run of record of release
2.0.
The lane's RTL is unchanged, and so is its layout.

The fault
---------

The hazard logic takes the synchronized core reset directly, so its
valid bits, and with them ``res_valid``, clear at the first edge at
which the falling reset reaches them.
The columns take it through their own register, ``column_reset_n``,
which samples the same falling net, and each SRAM's write followed that
register.
Nothing orders the two samples: when the valid bits take the fall one
edge before ``column_reset_n``, a result that enters the result register
at that edge is never shown, yet its write enable, half enables and
address load at the same edge, and the SRAM writes it one edge later.
A sender that sends again the operations whose results it never
received then adds that operation into its word twice.

The mend
--------

Each SRAM's write, its clock gate's enable and its write enable, now
also takes ``valid_q[9]``, the hazard register that drives
``res_valid``, so that a result is written only in a cycle in which it
is shown, whichever register samples the falling reset first.
Outside a reset the term changes nothing, since every write enable comes
from a valid stage.
The other state that survives a core reset was read for the same cause:
the counters, flags and previous results are cleared, and the control
port keeps the behaviour that the interface gives for an access cut
short by a reset.
The interface's and the specification's Resets sections and the reset
crossing's reason in the sign-off configuration state the rule.

Checks
------

``make check-write-path-reset`` now also requires that each SRAM's
write enable is low whenever the register behind ``res_valid`` holds its
low value, by three-valued evaluation of the write's cone, and reads
either the elaborated RTL or the top's final netlist
(``make check-write-path-reset-netlist``, part of ``make checks``), so
that a copy of a deciding register made by synthesis or layout would
show.
Runs on this machine on 2026-12-22:

==============================  =========  =======  =======  =========
Design                          Registers  Direct   Split    Unshown
                                                             writes
==============================  =========  =======  =======  =========
RTL of ``0dae4af``              49         0        0        8 (FAIL)
RTL of ``24df2ba``              49         0        0        0
Final netlist, ``2460589`` run  597        0        0        0
==============================  =========  =======  =======  =========

The netlist form reported the same 8 unshown writes on the final netlist
of the ``0a285fb`` run, in the session that wrote it; that netlist is no
longer on this machine.
The figures of the run of record are in its section below.
Two fail cases must fail, and do: ``column_reset_removed`` (the columns'
register taken out) and ``write_before_shown`` (the mend's term taken
out).

``make reset-order`` runs the whole cluster RTL in the simulator with
accumulating FMA64 and dot-product traffic, random ``res_stall`` and 300
core resets that fall anywhere in a core cycle, in three orders forced
from the bench: as built, ``column_reset_n`` one edge late, and the
hazard's reset one edge late.
Every SRAM write must be of a result that ``res_valid`` showed and
writeback took in the cycle that the write ends, with the written bits
equal to ``res_data``; a run that writes nothing, or whose resets never
meet a writing result entering the result register at the hazard's first
reset edge, fails.
Runs on this machine on 2026-12-22:

===============  ==============  ======  ======  =============  ======
RTL              Order           Writes  Resets  Resets that    Faults
                                                 met the case
===============  ==============  ======  ======  =============  ======
``0dae4af``      as built        24,048  300     161            0
``0dae4af``      columns late    24,837  300     164            915
``0dae4af``      columns early   24,048  300     180            0
``24df2ba``      as built        24,048  300     161            0
``24df2ba``      columns late    24,048  300     161            0
``24df2ba``      columns early   24,048  300     180            0
===============  ==============  ======  ======  =============  ======

``make reset-order-fail-case`` reruns the late order on a copy without
the mend's term, which must fail.
Both are CI steps.

What the bench does not check:

* The reverse direction, that every result that writeback took is
  written, is not checked; with the columns' register one edge early a
  result can be shown and not written, which the interface's "may still
  write" allows.
* The count for the early order is of resets as the hazard logic sees
  them.
* FMA64 and dot-product results never share a word, and a previous
  result is forwarded only between operations of one shape.
* ``LANE_DISABLE`` is 0 throughout, and ``QUEUE_DEPTH`` 2 is not run.
* No reset falls exactly at a core edge, and the bench was not run in
  Verilator.
* The columns' register and the lanes' pin registers still sample the
  falling reset asynchronously, and can go metastable, with about one
  core cycle to resolve; the bench forces whole edges only.

The loop synthesized alone
--------------------------

``make synth-loop`` synthesizes the accumulate loop alone at SS against
its aim of about 930 ps (the 1000 ps period less 70 ps), and now prints
the latest path of synthesis's estimate of the layout, the figure the
loop is judged by:

===============  ===========================  ==============================
Commit           Worst slack, layout estimate  Path
===============  ===========================  ==============================
``50e3247``      -32.552 ps                    ``l5_take_forward[0]`` to
                                               ``l6_frame_exp[5]``
``f57bef6``      -44.559 ps                    ``l5_take_forward[0]`` to
                                               ``l6_frame_exp[9]``
===============  ===========================  ==============================

The only difference in the lane's RTL between the two is the mend of
DR-37, which takes the far path's order-unknown case for an effective
subtraction alone (``& subtract``), one more term on the path that
chooses the result's place.
No new structure of the loop was tried: the miss is stated as such in
the README's targets and open points, and the lane meets its period
after layout only through the flow's repair.

Clean run of ``24df2ba``
------------------------

Commit ``24df2ba`` was cloned into an empty folder and built from 09:43
UTC on 2026-12-22 by the steps of ``release_2_0.rst``.
The lane's layout is the same as in the ``0a285fb`` run (setup +13.4 ps,
hold +7.3 ps at sign-off).
The top ended the flow at +48.16 ps setup and +5.99 ps hold, and its
sign-off failed:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed
         stage 1 of 2 (u_control_port.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_control_port.u_ack_sync.stage2
   FAIL  goals        3 of 4 items passed
         fail placed_cells: 25736 (at most 25660)
   SIGNOFF FAIL vfma_cluster (not signed off): 21 passed; failed: crossings, goals; open: bench, coverage, mutants, gatesim, levels

* ``crossings``: timing-driven global placement had put a buffer between
  the acknowledge synchronizer's two stages before the chains were
  stitched, so the stitch did not find the pair, and chain 4 ended on
  the first stage. The stitch now looks through buffers; its new layout
  had not been signed off when this record was written.
* ``goals``: the route stage's hold repair put 522 buffers on 468 ends,
  451 of them on the feeder registers of columns 0 and 3, whose gated
  clocks arrive about 30 ps after the operand queue's. The top holds
  2,120 hold cells against 1,645 in the ``0a285fb`` run, and 25,576
  cells of its own against the budget of 25,500. The mend is in the
  section on the feeders below.

Own checks of the run: the write path passes on the RTL and on the final
netlist (597 registers), the reset X, gating share, SLVT share (20.33%),
scan shift, power ratios, flat timing, lane budgets and the drift
configurations pass as in the ``0a285fb`` run, and the cell budget fails
(top 25,576, cluster 320,784, top hold cells 2,120).

Clean run of ``2460589``
------------------------

Commit ``2460589``, with the stitch that looks through buffers, was
cloned into an empty folder and built from 19:08 UTC on 2026-12-22 by
the same steps.
The lane's layout is again that of the ``0a285fb`` run.
The stitch found all three synchronizer pairs, and the top ended the
flow at +56.76 ps setup and +6.35 ps hold.
Its sign-off:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 52 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=215.87 period_ns=1 setup_slack_ns=0.062818 hold_slack_ns=0.005961 ...
   SIGNOFF OPEN vfma_cluster (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every open item is the ``control`` run, as in the ``0a285fb`` run.
The top placed 25,249 cells, 25,089 of its own, and its route stage's
hold repair took 295 buffers (16 and 279 in its two rounds); 172 of the
ends that they serve are feeder data pins, 153 of them in column 1.
The own checks passed as in the ``24df2ba`` run, the write path on the
final netlist included (597 registers); the cell budget listed the
cluster's 320,297 cells and the top's 1,796 hold cells.

Feeders ahead of their instruction registers
--------------------------------------------

Each feeder register loads the queue's instruction register of its lane
over a wire alone, and the branches of the two gates part near the
tree's root.
The two runs above buffered different columns' feeders, so the ends
under the flow's hold margin were counted lane by lane on the global
routes of each run's tree stage, with the mean arrival at FF of each
lane's 192 instruction registers (IR) and of its feeders' ``feeder_a``
registers (a script outside the repository, reading the flow's
databases):

====  ==============================  ==============================
Lane  ``24df2ba``: IR, feeders (ps),  ``2460589``: IR, feeders (ps),
      ends under 6 ps                 ends under 6 ps
====  ==============================  ==============================
0     280.1, 272.9, 35                268.2, 267.5, 24
1     280.5, 271.3, 12                267.5, 264.1, 0
2     279.8, 280.1, 4                 267.5, 269.8, 130
3     277.6, 274.2, 0                 268.8, 266.8, 0
4     273.1, 272.3, 0                 265.1, 264.0, 1
5     274.4, 274.2, 0                 264.0, 260.7, 0
6     270.1, 272.7, 73                266.6, 266.2, 0
7     268.5, 273.9, 179               265.0, 264.7, 4
====  ==============================  ==============================

The feeder ranks that lag their registers by 2 to 6 ps (lane 2 of
``2460589``, lanes 6 and 7 of ``24df2ba``) have 73 to 179 such ends
each, and of the ten that lead by up to 3.4 ps, nine have 4 or fewer;
but lanes 0 and 1 of ``24df2ba`` lead by 7 and 9 ps and still have 35
and 12, so the mean alone does not decide every end.
The route stage pads every such end with a buffer, so the top's cell
count followed these few picoseconds.
In the final layout of ``2460589``, timed at sign-off's corners, the
feeders' enables have over 170 ps of setup, their outputs over 500 ps of
setup, and the lanes' inputs that they drive over 30 ps of hold at FF.

Commit ``746c008`` moves each feeder gate after the tree: it takes its
clock through a buffer of its own from the net of its branch that
brings the feeders' mean arrival at FF nearest to 10 ps ahead of the
registers', or stays on its own net if that is nearer, as the SRAM gates
are hung.
On the placement of ``24df2ba`` every lane's feeders came within 8.3 ps
of that aim, and the feeder ends under the margin on the global routes
fell from 303 to none.
On the placement of ``2460589`` the route stage's hold repair took 148
buffers in three rounds (9, 91 and 48) in place of 295, and a
development sign-off of ``slack``, ``electrical``, ``crossings``,
``clocks``, ``size`` and ``placement`` passed, with +59.6 ps of setup,
+5.5 ps of hold and 25,236 placed cells.

Clean run of ``746c008``
------------------------

This is the run of record of release 2.0.
Commit ``746c008`` was cloned into an empty folder and built from 20:13
UTC on 2026-12-22 by the steps of ``release_2_0.rst``, with
``--record``; ``runs/signoff.csv`` and the pictures in ``runs/`` come
from it.
Its top's tree stage put every lane's feeders within 7.7 ps of their aim
of 10 ps ahead of the instruction registers, and the layout is that of
the development run above: the route stage's hold repair took 148
buffers, and the top ended the flow at +57.27 ps setup and +6.03 ps
hold.
The lane's layout is again that of the ``0a285fb`` run.

.. code-block:: text

   SIGNOFF OPEN vfma_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  crossings    11 of 11 items passed, 69 s
   PASS  slack        45 of 45 items passed, 205 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=215.96 period_ns=1 setup_slack_ns=0.059578 hold_slack_ns=0.005467 timed_endpoints=33942 ...
   SIGNOFF OPEN vfma_cluster (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every open item of both levels is the ``control`` run (``tb/pending``).

======================================  ===========  ===========  ===========
Figure                                  ``0a285fb``  ``2460589``  ``746c008``
======================================  ===========  ===========  ===========
top setup at sign-off                   +53.5 ps     +62.8 ps     +59.6 ps
top hold at sign-off (FF)               +4.9 ps      +6.0 ps      +5.5 ps
setup flat across both levels           +7.0 ps      +7.0 ps      +7.0 ps
hold flat at FF                         +6.1 ps      +6.3 ps      +5.9 ps
top placed cells (budget 25,660)        25,264       25,249       25,236
top hold cells                          1,645        1,796        1,748
route stage's hold buffers              --           295          148
full load at TT                         166.77 mW    166.72 mW    166.81 mW
======================================  ===========  ===========  ===========

The ``0a285fb`` figures are those of ``release_2_0.rst``; its route
stage's hold buffers were not counted there.
The own checks of ``make checks`` pass: the reset X on the RTL and the
netlists, the gating share (99.54% of 27,111 flops), the SLVT share
(20.37% of 321,724 cells), scan shift on five chains, the power ratios,
flat timing in both modes, the lane budgets, the cells without a load,
the floorplan check of both levels, the control drift, and the write
path on the RTL (49 registers) and on the final netlist (597 registers),
with no unshown write in either.
The cell budget check stopped on the 8 new clock taps, whose kind it did
not know; with commit ``32afee0``, which adds them to the clock tree's
kind, it ran on this run's build and listed its two misses, the cluster's
320,284 cells and the top's 1,748 hold cells, and gave the top 25,076
cells of its own against 25,500.
The drift configurations gave the same verdicts as in the ``0a285fb``
run: the lane's draw catches 26 of 30 and the top's 25 of 30, which
misses its bar and is listed.
A second clean clone of ``746c008`` passed ``.ci/run`` with an empty
``HOME`` (16 steps, 12 minutes).

The price of the feeders' lead is in the operand ports' hold.
``make port-groups`` gives the operand group's hold at FF with an ideal
edge as 6.9 ps in the run of ``2460589`` and 3.6 ps in this one (9.0 ps
at TT, against 11.2).
Timed on the final netlists with their extracted wires at FF (the same
script outside the repository), the mean clock arrival of the queue's
instruction registers went from 214.7 to 217.2 ps, of its entries from
215.1 to 218.0 ps, and of the feeders from 213.4 to 208.0 ps, while the
mean over the top's registers, from which the port budgets count, went
from 220.3 to 221.4 ps.
The operand inputs land in the instruction registers and the entries,
which now see the clock later against that mean; no step yet holds them
to it.
