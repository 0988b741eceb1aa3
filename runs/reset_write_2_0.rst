Result written though never shown, and the loop alone (release 2.0)
===================================================================

The mend of DR-38 left one case in which a core reset lets an
accumulator word take the result of an operation that the ports never
show (DR-39).
Its mend is commit ``f5b48cb``, the reset-order bench ``f57bef6``, and
the new layout of the top ``24df2ba`` and the commit that this record
ends with.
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
==============================  =========  =======  =======  =========

The netlist form reported the same 8 unshown writes on the final netlist
of the ``0a285fb`` run of record, in the session that wrote it; that
netlist is no longer on this machine.
Its figures on the new top are in the clean run below.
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
  cells of its own against the budget of 25,500. No mend was tried.

Own checks of the run: the write path passes on the RTL and on the final
netlist (597 registers), the reset X, gating share, SLVT share (20.33%),
scan shift, power ratios, flat timing, lane budgets and the drift
configurations pass as in the ``0a285fb`` run, and the cell budget fails
(top 25,576, cluster 320,784, top hold cells 2,120).
