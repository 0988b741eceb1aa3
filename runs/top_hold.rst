Hold buffers of the top
=======================

The top as built at commit ``8847260`` synthesized to 16,623 cells but
placed 31,326, taps included and fill left out, and 5,514 of them were
hold buffers.
This run read the hold paths of the top's tree and route stages, mended
three things in ``flow/cluster/cts.tcl`` and ``flow/cluster/route.tcl``,
and built the top again from the same placed database and the same lane.
The top now carries 2,288 hold buffers, and nearly all of them sit on
the operand inputs, whose hold comes from the port budget itself.

Cells are counted by ``python3 scripts/cell_kinds.py`` on a level's build
folder.
A cell of the floorplan's DEF is a synthesized cell, whatever repair later
made of its size.
Every cell added later is classed by the name that the flow or the
router gave it (``hold``, ``hold_end``, ``clkbuf_``, ``sram_clock``,
``sram_tap``, ``rebuffer``, ``max_length``, ``load_slew``, ``remap``,
``input``, ``output``, ``port_buffer``, ``reset_delay``) or by its
master (ties, lockup latches, taps, fill and decap), and a cell of no
known kind stops the count.
On a copy of the final DEF with one hold buffer renamed ``spare_gate1``,
in a scratch folder, it stopped as it should, with exit status 1:

.. code-block:: text

   /tmp/hold/bad/vfma_cluster: 1 cells of no known kind, such as spare_gate1 (BUFx4_ASAP7_75t_R)

Each hold buffer was then traced forward to the pins it drives, and the
worst hold path through those pins gave its start and end.

Causes
------

Hold repair padded ends that already met its margin.
The router's hold repair keeps slack in hand at ends above the margin
unless told otherwise.
At global route it found 521 ends under the 10 ps margin and added 2,499
buffers, and 465 of those 521 ends finished above +20 ps.
An operand end that stood at +13.7 ps at FF took a fifth buffer there
and ended at +51.8 ps after extraction:

.. code-block:: text

   Startpoint: op_b[407] (input port clocked by core_clk)
   Endpoint: u_queue.g_lane[6].g_entry[0].entry_b[23]$_DFF_P_
      6.1  212.7 v op_b[407] (in)
     30.2  242.8 v rebuffer1950/Y (BUFx2_ASAP7_75t_R)
     13.9  256.8 v hold11745/Y (BUFx2_ASAP7_75t_R)
     11.7  268.5 v hold11746/Y (BUFx2_ASAP7_75t_R)
     16.2  284.7 v hold11747/Y (BUFx4_ASAP7_75t_R)
     16.6  301.3 v hold14161/Y (BUFx4_ASAP7_75t_R)
     12.7  314.0 v hold15727/Y (BUFx2_ASAP7_75t_R)
           51.8   slack (MET)

The SRAM clock gates loaded the register tree.
The tree stage hangs each SRAM's clock gate on an upper net of the
register tree, so that the SRAM is clocked ahead of the flops that
launch its write data.
The gates hung straight on those nets, with wires of up to 115 um to the
SRAMs at the ends of each column slice, and three of them shared one
net driven by a BUFx4 at the east end.
The registers below those nets came later, and the tree's spread grew
from 24 ps to 63 ps at SS:

=====================  ===========  ===========  ===========  ===========  ===========
Register arrival, SS   column 0     column 1     column 2     column 3     all
=====================  ===========  ===========  ===========  ===========  ===========
tree as built          398.1        399.1        397.1        396.2        386.8 - 410.7
gates hung directly    431.8        399.1        404.6        440.2        387.6 - 450.2
gates through a tap    402.2        401.0        400.1        402.6        389.5 - 413.7
=====================  ===========  ===========  ===========  ===========  ===========

The operand inputs paid for that spread.
Their budget counts from the register nearest the mean arrival
(``-reference_pin``), and the timer gives no credit for the clock path
that this register shares with the capturing one, so the 5% derates
apply to the whole insertion of both.
A capturing register clocked 98 ps after the reference, derates
included, then missed by 40.7 ps before repair:

.. code-block:: text

   Startpoint: op_a[393] (input port clocked by core_clk)
   Endpoint: u_queue.g_lane[6].g_entry[0].entry_a[9]$_DFF_P_
     376.2 ^ u_queue.g_lane[4].lane_a[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     376.2 v input external delay
     450.0 v u_queue.g_lane[6].g_entry[0].entry_a[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     474.5 ^ u_queue.g_lane[6].g_entry[0].entry_a[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     484.5   clock uncertainty
     484.5   clock reconvergence pessimism
     490.7   library hold time
     -40.7   slack (VIOLATED)

The hold margin was wider than sign-off needs.
The flow repaired to 10 ps over the constraints' 10 ps of hold
uncertainty at every stage and again on the extraction, and the final
top then read +10.01 ps at FF in the flow and +9.66 ps at sign-off.
Nearly every operand end lies within a few picoseconds of that margin,
so each picosecond of it costs hundreds of buffers.

The hold ends before repair, after the tree and before any hold buffer,
at FF:

=====================================  ======================  ======================
Ends under 10 ps at FF, tree stage     gates hung directly     gates through a tap
=====================================  ======================  ======================
operand inputs to flops                1,530, worst -20.5      885, worst -7.9
control port inputs to flops           41, worst -13.5         41, worst -13.5
scan inputs to the first flops         3, worst -48.7          3, worst -36.4
scan links within one gate             139, worst -11.4        139, worst +1.9
scan links between two gates           65, worst -13.6         62, worst -3.5
data between flops of two gates        46, worst +3.4          118, worst +3.4
SRAM write pins                        24, worst -1.8          31, worst -5.2
all                                    1,848                   1,279
=====================================  ======================  ======================

With the gates left at register level the SRAMs were clocked a gate and
a buffer late, and their write pins then missed by up to 98 ps at SS.
The advance is needed, and only its wiring was at fault.

Looked at and left as they are:

* Scan order. The stitch already runs each gate's flops consecutively,
  with 33 to 36 changes of clock net in each chain of about 1,586 flops.
  Links between two gates' flops took 35 buffers in the end, so lockup
  latches, one at each of some 170 changes of gate or lane, would cost
  more cells than they save.
* The lanes' scan ports. No hold buffer ends at a lane pin, before or
  after.
* Reset chains. The 16 cells of ``reset_delay`` are the two pins' delay
  chains for removal in shift, placed on purpose.

Fix
---

Each SRAM clock gate now takes its clock through a buffer of its own
(``sram_tap``, BUFx6f) placed beside the driver of the chosen net, so
that only that buffer's input loads the register tree.
The net is chosen by trying the buffer on each net up the gate's branch
and keeping the one that brings the SRAM's clock pins nearest 50 ps
ahead of the registers' mean arrival.
The eight SRAMs ended between 30 ps early and 25 ps late of that aim at
SS.

Both hold repairs of the top pad only the ends under the margin
(``-hold_missed_only``).

The margin of the tree and route stages, which the routed hold step also
pads to, is 5 ps.

Results
-------

Both columns are the top's final stage on the same placed database and
lane views.
The flow's figures are its own reports on its extraction.

=================================  ===============  ===============
Cells of the top                   before           after
=================================  ===============  ===============
synthesized cells kept             16,560           16,567
synthesized cells removed          64               57
hold buffers                       5,514            2,288
clock tree                         432              440
repair buffers                     5,566            5,510
repair logic (remap)               106              101
port buffers                       597              594
reset delay chains                 16               16
ties                               3                3
scan lockups                       0                0
placed cells, taps included        31,326           28,051
fill and decap, not counted        45,105           46,252
=================================  ===============  ===============

=================================  ===============  ===============
Hold buffers by the ends they pad  before           after
=================================  ===============  ===============
operand inputs                     4,241            2,168
data between flops                 830              16
scan links                         294              40
control port inputs                74               44
SRAM write pins                    68               15
scan inputs                        8                5
added at the tree stage            2,496            586
added at global route              3,008            1,657
added on the extraction            10               45
=================================  ===============  ===============

=================================  ===============  ===============
Timing                             before           after
=================================  ===============  ===============
flow, setup at SS                  +58.05 ps        +51.23 ps
flow, hold at SS                   +31.86 ps        +22.39 ps
flow, hold at FF                   +10.01 ps        +5.06 ps
sign-off, setup                    +62.5 ps         +56.9 ps
sign-off, hold                     +9.66 ps         +4.68 ps
sign-off, clock skew               49.8 ps          27.0 ps
sign-off, port skew                25.8 ps          13.4 ps
sign-off, clock latency at SS      384.7 ps         371.6 ps
flat timing, hold at FF            not run here     +4.9 ps
global route overflow              7 gcells         10 gcells
router DRC                         0                0
area with the blocks               68,197 um2       67,922 um2
=================================  ===============  ===============

The sign-off figures come from ``signoff run signoff/vfma_cluster.toml
--only slack,electrical,clocks``, which passed on both layouts (45, 13
and 16 items), and the flat figure from ``make check-flat-timing``,
which passed in both modes.
The worst hold at sign-off is now a control port input at FF:

.. code-block:: text

   hold/func/FF  0.004682 ns (at least 0), ctl_wdata[29] to u_control_port.request_data[29]$_DFF_P_/D

The operand inputs still take 2,168 buffers, about one for each
operand end that would otherwise meet less than 5 ps.
Their need comes from the budget: zero minimum input delay from the
mean arrival, 5% derates on a clock path of about 250 ps at FF without
common-path credit, 10 ps of uncertainty and the flop's hold time,
against a port buffer and the wire from the pin.
The locked limits keep the minimum input delay at zero or below, so only
a change of the interface can remove them.

What failed or went unchecked
-----------------------------

The first global route overflows the derated capacity of 10 gcell
edges by one track each, with free tracks left (7 edges before).
Detailed routing clears them, but the goal of no overflow is missed, as
it was before.
The tree's registers spread 24 ps on the placement estimates but
44 ps at SS on the global routes, where one gate's 64 registers
(``u_queue.u_control_gate``) come last.
The tree is built on the M5 estimate and not balanced again.
The SRAM taps are placed at their nets' drivers before legalization and
not checked for wire length after routing.
On the new layout sign-off's placement, structure, equivalence and
routing checks also passed, with 4, 6, 6 and 6 items.
Its DRC, LVS, drop, grid and function checks were not run, nor the
flow's own checks other than the flat timing.
The lane was not changed.
