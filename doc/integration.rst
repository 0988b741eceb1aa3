Integration notes
=================

The cluster is delivered as one hardened block, ``vfma_cluster``, which
holds eight placed copies of the hardened lane ``vfma_lane`` and eight
``fakeregfile_64x64`` SRAM macros.
The chip sees only the top's ports, which the interface document lists.

Hand-off views
--------------

``make handoff`` collects the views of both levels in
``build/handoff/`` after a sign-off run.

====================  ==============================================================
View                  Source
====================  ==============================================================
GDS                   the routed database of each level, merged with the kit's
                      cell layouts
LEF                   the abstract of each level; the lane's abstract leaves the
                      band over its middle third open on M6
Liberty               SS, TT and FF timing views of each level, each written in a
                      session of its own from constraints without the slow
                      library's driving cell
netlist               the final netlist of each level, as sign-off wrote it
SPEF                  the parasitics of each level at each corner, as sign-off
                      extracted them
SDC                   ``constraints/`` for ``func`` and ``shift``
====================  ==============================================================

Clocks and resets
-----------------

``core_clk`` runs at 933 MHz in ``func`` and 100 MHz in ``shift``, and
``ctrl_clk`` at 100 MHz in both modes, asynchronous to ``core_clk``.
Both clocks enter on the west edge.
The port budgets count from the mean clock arrival at the top's
registers, so the chip's tree should deliver ``core_clk`` to the pin
with the insertion delay that the top's Liberty view gives.
``core_rst_n`` and ``ctrl_rst_n`` may be asserted at any time and are
released through the top's own synchronizers.
Each reset may be applied alone; the interface document states the
outcome.

Placement and routing
---------------------

The operand and result buses are on the south edge, each column's slice
of every bus below that column, and the control port, clocks and resets
on the west edge.
The block uses signal layers up to M7, and M8 and M9 for power.
The die is 457.002 x 191.16 um.
Supplies are fed from bumps (16 um pads on a 25 um checkerboard) on M9,
at the points that the top's grid script writes beside the database and
that the sign-off configuration copies; the block's own static drop is
at most 0.88% with every lane at its own power.

Test
----

Every flop but the reset synchronizers' is a scan flop.
Chains 0 to 3 shift on ``core_clk`` and chain 4 on ``ctrl_clk``, with
``scan_en`` high and ``test_mode`` high; ``test_mode`` also selects the
raw reset pins.
The chains run through the lanes, so the top's five chains reach every
scan flop of the block.

Limits of this release
----------------------

Both levels pass the sign-off command, and ``README.rst`` lists the
figures with their runs.
Hold is +9.7 ps at the top's sign-off and +6.4 ps at FF when the
cluster is timed flat across both levels, so the chip's tree has little
room to skew ``core_clk`` against the port budgets.
The SRAM has only a typical timing view, so every figure of its paths at
SS or FF is an estimate under a 10% derate.
