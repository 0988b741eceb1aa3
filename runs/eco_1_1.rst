Release 1.1 ECO
===============

Release 1.1 adds the read-only register ``RESULT_COUNT`` at address
0x05 as a functional ECO on the routed top of release 1.0.
The RTL and bench changes are the patches in ``eco/``.
``make final-eco`` applies them to a copy, synthesizes the patched top
with the scripts of release 1.0, and runs two stages on the final
database of release 1.0: ``flow/cluster/eco.tcl`` and the final stage
that every level uses (fill, rule check, extraction).
The lane is that of release 1.0, with its GDS, netlist and views.

The figures below come from the development build (scripts of commit
``53c3de3``), whose final DEF the clean run of the release commit at the
end of this record rebuilt byte for byte.

The patch
---------

``eco/rtl.patch`` adds the counter, its clock gate and a case of the
read multiplexer to ``vfma_control_registers``.
Synthesized whole with the scripts of release 1.0, the patched top has
16,742 cells against 16,622 (buffers and ties aside, as sign-off counts
them) and 32 more registers, so the ECO's targets are set from those 120
cells.
``eco/tb.patch`` extends the bench from the interface document: exact
reads of ``RESULT_COUNT`` at the end of every case run, where it must
equal ``OP_COUNT``, reads during traffic between the bench's own counts
at request and acknowledge, a read while a stall holds the only result,
reads pending across a core reset in mid-traffic and in the first
``ctrl_clk`` cycle after it, and writes that must be ignored.
The patched bench passes all twelve runs on the patched RTL, also at
``QUEUE_DEPTH`` 2.
It fails on the RTL of release 1.0 in 11 of 12 runs
(``stalls``: ``RESULT_COUNT read 0, expected 51 to 80 and at least 0``),
and on a counter that counts ``res_valid`` without the stall in
``stalls``, ``interlock`` and ``control``
(``RESULT_COUNT read 98, expected 51 to 80 and at least 0``).
A counter that the core reset does not clear fails ``core_reset``, and
a write that loads the counter fails ``control``.

Where the new cells go
----------------------

The placement of release 1.0 was read before the window was chosen.
The control registers lie in one block at the west end of the spine,
x 25.5 to 50.0 um and y 85.1 to 99.6 um, with ``OP_COUNT`` at x 41.5
to 47.6 um, ``READ_DATA`` at x 27.6 to 39.7 um and the command
registers at x 25.5 to 33.5 um.
The control port's registers are interleaved with them (x 16.9 to
41.0 um, y 84.8 to 106.9 um), because each ``ctl_rdata`` register
loads a ``read_data`` bit.
The stall register, the result-valid register and the core reset
synchronizer lie in the middle of the spine, about 140 um east.

The ECO removes the fill and decap cells in the window x 24 to 52 um,
y 84 to 101 um (1,862 cells), which leaves 39.5% of the window occupied,
and the new cells take another 6.2%.
Every start cell is locked while the new cells are legalized, and the
stage stops if any start cell has moved.
The counter and its incrementer settle beside ``OP_COUNT``, and the
read terms beside ``READ_DATA`` (``runs/vfma_cluster_eco_window.png``,
the added cells highlighted).

.. image:: vfma_cluster_eco_window.png
   :width: 600
   :alt: the window of the control registers, with the cells that the ECO added

What the ECO changes
--------------------

``flow/cluster/eco_cones.py`` compares the synthesized netlists of both
releases.
It finds 33 new registers (the 32 counter bits and the new clock gate)
and takes ``read_data`` as the changed register, because the patch adds
a case to the read multiplexer, whose only register it is.
For each ``read_data`` bit the new next state only gains ones (the old
multiplexer reads 0 at address 0x05), so the old cone stays and an
``AO31`` ORs in the new term: the access, the address decode and the
counter bit.
Logic of release 1.0 is used where it computes a needed net, or its
complement, within reach of the window.
Candidates are found by simulation on random patterns and each match is
checked on every combination of the registers and ports it reads.
Registers and logic out of reach are read through a buffer or inverter
placed beside their driver, so that the long wire loads a new net.

========================================  ======================================================
Change                                    Cells
========================================  ======================================================
counter registers                         32 ``SDFHx1``, stitched into chain 0 after
                                          ``op_count[31]``
clock gate                                ``ICGx2`` on the leaf of the counters' gates, with a
                                          ``BUFx12f`` beside it as at every other gate
incrementer and gate enable               84 cells copied from the patched netlist
read terms                                32 ``AO31x2``, with 33 inverters for the counter bits and
                                          one complement of reused logic
taps beside far drivers                   4 (stall register, result valid, core reset twice)
repair                                    4 buffers, and no hold buffer
removed                                   the tie cell and five buffers that drove nothing
========================================  ======================================================

The tie cell came from the scan outputs, which the RTL ties low; they
were buffered before the chains were stitched, and the stitching left
the tie and its buffer tree without a load.
The three leaf clock buffers of release 1.0 without sinks stay, because
removing them reroutes two branches of the tree, and in a trial that
moved the port budgets' reference register and every port's slack by up
to 2 ps.
The four dead buffers in every lane stay with the lane of release 1.0.
The next full layout of each level should drop the tie before buffering
the ports.

Repair and routing
------------------

Repair may size only the new cells, swap their threshold voltage,
rebuild their cones and buffer the nets that the ECO made or changed;
every start cell and every other net is marked untouchable, the nets
that the taps read included.
It runs once on the placement estimate and again on extracted wires
when a changed end keeps less than 20 ps.
In the release build the changed ends kept 44.5 ps once extracted, so
the second round did not run.
Only the touched nets lose their wires before the incremental global
and detailed routes.

.. code-block:: text

   eco cones: 186 cells added, 32 data pins rewired, 0 cells swept
   eco scan: 32 registers stitched after u_control_registers.op_count\[31\]$_DFF_P_, before u_control_registers.op_count\[30\]$_DFF_P_
   eco ends, placement estimate: worst setup 85.2 ps, worst hold 9.0 ps, 0 padded
   eco routing, placement: 239 nets to route
   global route: overflow 3 in 3 gcells
   eco ends, extracted: worst setup 44.5 ps, worst hold 10.5 ps

Sign-off figures against release 1.0
------------------------------------

=============================  ====================  ====================
Figure                         1.0                   1.1
=============================  ====================  ====================
setup, SS                      +85.3 ps              +69.4 ps
hold, FF                       +3.9 ps               +3.9 ps
flat setup / hold              +2.6 / +5.1 ps        +2.6 / +5.1 ps
cells added                    --                    191
cells removed                  --                    6
cells resized / moved          --                    0 / 0
nets rerouted                  --                    263
flops behind clock gates       99.81% of 26,955      99.81% of 26,987
SLVT cells                     27.44% of 306,569     27.43% of 306,754
static drop, VDD / VSS         0.90% / 0.77%         0.90% / 0.77%
top power at sign-off          203.56 mW             203.63 mW
idle / partial load, TT        1.55% / 22.77%        1.55% / 22.81%
idle / partial load, SS        5.77% / 26.04%        5.77% / 26.07%
scan chain 0                   6,714 flops           6,746 flops
=============================  ====================  ====================

The new worst setup path at SS is the counter's carry chain, from
``result_count[0]`` to ``result_count[31]``, which the repair took from
a ripple of ``OR3x1`` cells to its SLVT twins.
The worst path of release 1.0 (``op_opcode[17]`` to the issue wait)
keeps its slack.

Port groups
-----------

``make eco-port-groups`` times each port group in a session per corner
on both final layouts.
With the committed constraints, each layout gets its own reference
register, the one nearest the mean clock arrival, and the 32 new
registers move that mean by a few tenths of a ps, so another register
is chosen.
The constraints that the hand-off of release 1.0 writes name that
release's reference register, and with them the ECO's own effect on
the port paths shows.
Figures in ps are setup and hold slack, with the constraints' driving
cell and, for the operand hold, with an ideal edge.

===========================  ======  ================  ================  ================  ================
Port group                   Corner  1.0               1.1               1.0, held ref.    1.1, held ref.
===========================  ======  ================  ================  ================  ================
operand                      SS      82.1 / 24.7       81.9 / 25.0       82.4 / 24.8       82.4 / 24.8
                             TT      216.2 / 12.6      215.3 / 12.1      215.7 / 12.0      215.7 / 12.0
                             FF      288.0 / 4.9       287.1 / 4.3       287.3 / 4.3       287.3 / 4.3
operand, ideal edge          SS      106.5 / 4.1       106.3 / 4.3       106.8 / 4.2       106.8 / 4.2
                             TT      231.3 / -1.3      230.4 / -1.8      230.8 / -2.0      230.8 / -2.0
                             FF      297.9 / -4.1      297.0 / -4.6      297.2 / -4.6      297.2 / -4.6
result                       SS      184.6 / 75.9      184.7 / 75.9      184.7 / 76.2      184.5 / 76.5
                             TT      327.9 / 50.4      319.6 / 50.3      319.6 / 50.5      319.5 / 50.6
                             FF      404.4 / 36.0      394.1 / 35.2      394.3 / 35.3      394.2 / 35.4
control request              SS      4740.4 / 27.9     4740.4 / 28.0     4740.4 / 27.9     4740.4 / 28.0
                             TT      4814.2 / 14.4     4814.1 / 14.4     4814.3 / 14.3     4814.2 / 14.3
                             FF      4851.9 / 5.1      4851.8 / 5.1      4851.9 / 5.1      4851.8 / 5.1
control request, ideal edge  SS      4753.3 / 22.7     4753.2 / 22.7     4753.3 / 22.7     4753.2 / 22.7
                             TT      4822.5 / 10.8     4822.4 / 10.8     4822.6 / 10.7     4822.5 / 10.7
                             FF      4857.6 / 2.3      4857.5 / 2.3      4857.6 / 2.3      4857.5 / 2.3
control response             SS      4751.2 / 124.2    4746.3 / 124.4    4751.2 / 124.2    4746.3 / 124.4
                             TT      4823.5 / 82.0     4820.2 / 82.1     4823.4 / 82.1     4820.2 / 82.2
                             FF      4864.1 / 57.9     4861.8 / 58.0     4864.1 / 57.9     4861.8 / 58.0
===========================  ======  ================  ================  ================  ================

With the reference register held, the operand group is unchanged at every
corner, with and without the driving cell.
Against each release's own reference register, as the timing views and
their ``ports.txt`` count it, the operand hold at FF with an ideal edge
goes from -4.1 ps to -4.6 ps and at TT from -1.3 ps to -1.8 ps, because
the register nearest the mean arrives 0.6 ps earlier at FF.
What the ECO does to the other groups comes from the new wires beside
old ones, whose routes are unchanged: the outputs of the ``ctl_rdata``
registers, interleaved with ``READ_DATA``, gain about 0.4 fF of
coupling, which costs the control response 4.9 ps of setup at SS, 3.2
ps at TT and 2.3 ps at FF, out of 4.7 ns.
The result group loses 0.1 to 0.2 ps of setup and the control request
0.1 ps.
These are misses against the aim that no port's slack get worse, and
stand in ``signoff/pending``.
Between the two releases' own reference registers the figures move
further, up to 10.3 ps of result setup at FF, because each layout counts
its budgets from another register and so from another shared clock path.

Trials that decided the stage
-----------------------------

Each of these was a run of the ECO stage on the same start layout.

* Matching release 1.0 logic by 1,024 random patterns alone tied the new
  clock gate's enable to the ``FLAGS`` gate's enable, which also holds
  the decode of a write to address 0x02 and so differs in one pattern in
  1,024 at most.
  The sign-off ``equiv`` check failed on 64 registers.
  Every match is now checked on all combinations of the registers and
  ports it reads, at most 16 of them, and ``equiv`` passes.
* Wiring the new logic straight to the stall register 140 um away let
  repair buffer the stall register's net, and the queue's clock-gate
  enables lost 130 ps on the placement estimate.
  Far drivers are now read through taps beside them, whose nets repair
  may not touch.
* Copying the whole new read multiplexer took 183 cells, swept 94 cells
  of release 1.0 and rerouted 412 nets (530 counted by sign-off, over the
  goal of 360).
  The ORed terms keep the old multiplexer, and the ECO now reroutes 263.
* Removing the dead clock buffers rerouted their parent nets and moved
  the result group's slack by up to 2 ps.
  They stay.
* Hanging the new gate one level up the tree without its buffer, so that
  its registers meet the mean arrival, did not keep the reference
  register either, and it rerouted a net that feeds more of the tree.
  The gate stays on the counters' leaf with a buffer, as every other gate
  of the control registers does.
* The first placement-estimate repair left the carry chain at -15.4 ps
  once extracted.
  A second round on extracted wires now runs whenever a changed end
  keeps less than 20 ps.

Clean run of the release commit
-------------------------------

``make -j2 handoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``732934d`` into an empty build folder, from 22:37 to 00:05 UTC
on 2026-12-20 and 21 (87 minutes, eight threads for every layout stage
and sign-off run), followed by ``make eco-port-groups``.
It synthesized and laid out both levels of release 1.0, ran the ECO on
the top, ran the sign-off command with its release bars on the lane and
on both tops, then the project's own checks on both tops, the proofs,
the depth-2 bench, and both hand-off folders.

.. code-block:: text

   SIGNOFF PASS vfma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfma_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vfma_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS reset_xprop: no control output is unknown in the 50 core and 50 control cycles after reset
   PASS gating_share: 99.81% of 26987 flops are behind a clock gate (at least 90%)
   PASS vt_mix: 27.43% of 306754 standard cells are SLVT (at most 32%)
   PASS scan_shift: 64 bits passed each of 5 chains
   PASS power_ratios: idle 1.55% and partial load 22.81% of full load (167.2810 mW) at TT
   PASS power_ratios: idle 5.77% and partial load 26.07% of full load (146.3210 mW) at SS
   PASS flat_timing: setup at SS and hold at SS and FF are met flat in both modes

These lines are those of the ECO top; the own checks of release 1.0's
top gave the lines of ``runs/release_1_0.rst`` again.
The ``record`` check compared 21 figures of each top with
``runs/signoff.csv``, and all matched.

================================  ================  ================
File                              development       clean run
================================  ================  ================
lane final DEF                    ``8e11d78e1bbd``  ``8e11d78e1bbd``
release 1.0 top final DEF         ``16229fdf94d8``  ``16229fdf94d8``
release 1.1 top final DEF         ``6037b0ab7759``  ``6037b0ab7759``
release 1.1 synthesis netlist     ``d578a9e444d7``  ``d578a9e444d7``
release 1.1 top final netlist     ``0866e6ff03c7``  ``0866e6ff03c7``
================================  ================  ================

The lane and the top of release 1.0 have the checksums of
``runs/release_1_0.rst``, so ``make signoff`` still rebuilds release
1.0.
The port table above is the clean run's ``make eco-port-groups``, which
matched the development build's line for line.

``build/handoff_1_1/`` holds 27 files and their checksums, with the
lane's GDS, netlist, abstract, views and constraints equal to those of
``build/handoff/``.
Its constraints name ``g_column[3].u_column.g_lane[0].feeder_b[47]``
as the reference register of ``core_clk``, and ``make
check-handoff-sdc`` found every port group within 0.000 ps of the
committed constraints at SS.
The views' check passed at SS, TT and FF within 2 ps.

.. code-block:: text

   corner FF
   FIGURE core_clk_reference_arrival_ps 229.8 265.1 229.7 265.1
   FIGURE operand_hold_slack_ps -4.5 -4.6 -4.6
   FIGURE result_setup_slack_ps 385.2 385.2 394.1
   FIGURE control_response_setup_slack_ps 4855.6 4855.8 4861.8
   PASS view_budgets: the view gives every port group's slack within 2 ps of the layout's

Not run: ``signoff run`` on the ECO top with a moved start cell or a
changed netlist, to see ``frozen`` and ``equiv`` fail; the ``equiv``
failure of the random-pattern trial above is the only time either was
seen to fail here.
