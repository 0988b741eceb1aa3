Operand hold at the top
=======================

The operand inputs (``op_a``, ``op_b``, ``op_c``) take their minimum
input delay of zero from the mean clock arrival, and the sign-off
command counts it from the register nearest that mean.
Each operand bit is captured twice, by the queue entry
(``u_queue.g_lane[*].g_entry[0].entry_*``) and by IR
(``u_queue.g_lane[*].lane_*``), and IR passes it on through one inverter
to the column's feeder register (``feeder_*``), which drives the lane's
pins.
The timer gives no credit for the clock path that the reference shares
with the capturing register, so at FF the 5% derates on both insertions
of about 250 ps take some 25 ps from every operand end, and most ends
miss hold by up to 20 ps before repair.
Release 1.0 padded them with buffers, and the top of release 1.0 (and
of release 1.1, which kept it) carries 3,844 hold buffers, 3,248 of them
on the operand inputs (``runs/cell_recovery.rst``).
The README of release 1.0 gave 2,288, a figure of the earlier layout of
``runs/top_hold.rst`` that the later clock-pin delays of
``runs/flat_hold.rst`` raised.

Clock plan
----------

Arrivals at the registers' clock pins on the final layout, midway
between early and late, with the final extraction, in ps.
The spine's registers are those of the top outside the lanes, and the
mean is the sign-off command's (``mean_clock_arrival``).

===================  =========  =================  =================  =================  =================
Registers            Count      Release 1.1, SS    Release 1.1, FF    Release 1.2, SS    Release 1.2, FF
===================  =========  =================  =================  =================  =================
queue entries        1,536      415.1              253.9              406.7              245.0
IR                   1,536      416.0              254.2              406.4              245.1
feeders              1,664      416.0              253.2              406.4              244.5
rest of the spine    1,610 [1]  419.7              255.7              409.5              246.3
lane clock pins      8          248.7              155.9              235.4              142.9
mean of all          6,346 [1]  416.7              254.2              407.3              245.2
===================  =========  =================  =================  =================  =================

[1] 1,642 and 6,378 in release 1.2, with the counter of release 1.1.

The capture registers are 48% of the spine's registers, and with the
feeders behind them 74%.
Hold of the paths between them on the final layout of release 1.2, at
FF with the constraints' driving cell, in ps:

=====================  ======  =====  ======
Path                   Ends    Worst  Median
=====================  ======  =====  ======
pins to queue entries  1,528   +5.9   +20.5
pins to IR             70      +15.4  +23.6
queue entries to IR    1,486   +5.0   +23.7
IR to feeders          1,556   +5.6   +15.7
feeders to lane pins   1,396   +33.0  +49.1
=====================  ======  =====  ======

Attempts
--------

Three changes were built through the final stage from a placed top of
the RTL of release 1.2, the first two rows with the lane of release 1.1
and the last two with the lane of release 1.2.
Each row counts hold buffers and delay cells in the final top, and its
own cells with spares aside.
The first row is the flow of release 1.1.

======================================================  ==========  ============  ==============  =============
Layout                                                  Hold cells  Own cells     Setup, flow     Hold, flow
======================================================  ==========  ============  ==============  =============
flow of release 1.1                                     3,016       26,459        +44.8 ps        +5.02 ps
1. capture gates 40 ps earlier at SS                    4,365       27,883        +28.7 ps        +5.06 ps
2. one delay cell a port                                1,909       25,452        +55.1 ps        +5.04 ps
3. as 2, with capture and feeder gates 40 ps earlier    1,745       25,377        +23.6 ps        +5.06 ps
======================================================  ==========  ============  ==============  =============

**1. An earlier branch.**
Each entry and IR clock gate hung on a buffer of its own, on the net up
its branch that brought its registers nearest 40 ps ahead of the mean at
SS (``tap_gate`` in the tree stage, as the SRAM gates are hung).
The registers moved 40 ps at SS and 23 ps at FF, but the mean moved with
them by 19 ps and 11 ps, because they are half its registers, and the
register nearest the new mean was itself a queue entry
(``u_queue.g_lane[3].g_entry[0].entry_c[51]``).
The operand ends gained nothing: before repair, 642 missed the 5 ps
margin (609 without the change) and the worst went from -17.1 to
-21.6 ps.
IR's path to the feeders, one inverter long, lost the whole advance:
1,529 of its 1,556 ends fell under the margin, the worst at -38.0 ps.

**2. One delay cell a port.**
Every operand port whose hold misses 10 ps takes one of the kit's hold
cells (``HB1xp67`` to ``HB4xp67``, LVT or RVT) on the net into its two
registers, the smallest that covers its own miss
(``flow/cluster/operand_delay.tcl``).
This runs in the tree stage and again on the global routes, before setup
repair, and a port that misses again grows its cell.
Setup repair otherwise pads the same ends with buffers of its own.
The hold repairs that follow have the same cells as well as buffers.
The top ends with 1,304 delay cells, on 1,304 of the 1,536 ports, and
605 hold buffers, 422 of them on the queue's path from its entries to
IR and 70 on scan inputs.

**3. The registers after them too.**
With the feeders hung 40 ps earlier along with the entries and IR, the
moved registers are 74% of the mean, which moved by 30 ps at SS.
IR's path to the feeders then kept its slack, and the operand ports
needed 108 fewer delay cells, but the lanes, which hang on the mean,
lost their delay buffers and setup fell from +55.1 to +23.6 ps.
It saved 164 cells, and it was not taken.

Result
------

Release 1.2 keeps attempt 2, with the changes that its first clean run
called for (``runs/release_1_2.rst``): hold repair keeps 50 ps of setup,
the delay cells aim 12 ps past the margin, a port that needs more than
the largest cell takes a second, and a last round on the extracted
wires also pads the opcode and lane enables.
Its top carries 1,800 hold cells against the aim of at most 600,
and the aim stays open.
Of those, 1,382 are delay cells on the operand ports (and a few opcode
and lane-enable ports), and 194 of the 418 buffers pad IR's path to the
feeders.
A register that is to capture ahead of the reference must be ahead of
the mean, while the capture registers and the registers behind them make
up three quarters of the registers that the mean is taken over.
An earlier branch therefore moves the reference with them, and only a
change of the port budget, or of where the capture registers sit in the
interface's timing, can remove the padding.
The operand group meets hold through the views with an ideal edge, which
``make check-view-budgets`` checks at every corner (figures in the
README).

Not tried: capture registers beside the operand pins, since the pins lie
on the south edge under the lanes' row and leave no room for 3,072
registers there.
