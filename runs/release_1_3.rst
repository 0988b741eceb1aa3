Release 1.3
===========

Release 1.3 adds ``COUNT_FREEZE``, bit 8 of ``LANE_DISABLE``, which holds
``OP_COUNT``, ``STALL_COUNT`` and ``RESULT_COUNT`` so that software reads
them as one set during traffic (interface document, control registers).
It is made in metal alone on the spare cells of the routed release 1.2
top, and the lane is that of release 1.2.
Its run of record is ``make -j2 handoff SIGNOFF_FLAGS=--record THREADS=8``
on a fresh clone of commit ``1acedf6`` into an empty build folder,
from 10:36 to 13:03 UTC on 2026-12-21.

It rebuilt the lane and the top of release 1.2 from synthesis, found
their final DEF files equal to those of release 1.2's run of record
(``make check-release-1-2``), made the release 1.3 top from them, and
gave SIGNOFF PASS on all three, with ``--record`` renewing
``runs/signoff.csv``.
It then ran the project's own checks on both tops, the GDS comparison,
the depth-2 bench, the hand-off views of both releases and
``make port-groups-eco``, and ``make pictures-eco`` drew the pictures
from the same build folder (``runs/vfma_cluster_1_3.png`` and
``runs/vfma_cluster_1_3_window.png``).
An earlier try of the same commit, from 09:33, ran where sign-off found
no locked limits to compare, so that its ``lock`` check was not
applicable; it was stopped during its second sign-off run, and none of
its figures is used here.
CI of the same commit ran beside that try (``.ci/run``: 9 passed, 0
failed in 951 s).

.. code-block:: text

   SIGNOFF PASS vfma_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vfma_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vfma_cluster_eco: 31 passed; not applicable: antenna, rebuilt, record
   PASS release_1_2: both final DEF files are those of the run of record
   PASS gds_compare: 7 layers changed (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing), listed in build/checks/gds_compare/layers.txt
   PASS loadless: none of 25404 standard cells (14 of them spares in use) is without a load, 146 unused spare cells set aside

The release 1.3 top's ``frozen`` check passed 17 of 17 items: ports,
pins, pin order, outline, base layers, clock tree, and each of the
layers V4 to M9, with no change, and its one exception, the freeze
register, matched a change.
Its ``goals`` gave 0 cells added, removed, moved and resized, and 31
nets rerouted against the goal of at most 60.
Its ``equiv`` proved the ECO netlist equal to the synthesized netlist of
the patched RTL: 579 of 579 outputs, 6,468 of 6,468 registers' next
states, and 3,400 of 3,400 macro inputs.

How the ECO is made
-------------------

HEAD keeps the RTL, bench, constraints and layout scripts of release
1.2, and ``make signoff`` rebuilds the release 1.2 layouts first.
``eco/rtl.patch`` and ``eco/tb.patch`` apply to a copy, which is
synthesized whole as the reference for the equivalence check.
The layout changes in four steps, all on the routed release 1.2 top:

1. ``flow/cluster/eco_spares.tcl`` moves pins of spare and start cells
   onto the nets that ``flow/cluster/eco_patch.tcl`` lists, frees the
   taken spares from their ties, puts the spare flop on the access
   clock's leaf and into scan chain 0, and drops the wires of every net
   that gains or loses a pin.
2. ``flow/cluster/eco_route.tcl`` reads the edited DEF in a scratch
   session, holds every other net as special wiring, and routes the
   touched nets on M2 to M4.
   The router rips up and reroutes neighbours of the nets it routes,
   fixed wires included, so only special wiring keeps them still.
   The 30 nets routed in a few seconds; the router's first pass left
   four violations, which its later passes cleared.
3. ``flow/cluster/eco_splice.py`` puts those routes into the edited DEF.
   The access clock's leaf keeps its wires, which climb to M6, and gains
   a branch on M2 to M4 from its nearest sink (``read_data[20]``) to the
   freeze register.
4. ``flow/cluster/eco_finish.tcl`` reads the spliced DEF, checks the
   routing rules, slew, capacitance and fanout and the loadless rule,
   and writes the final database, DEF, netlist and parasitics.

Two choices keep every wire above M4 as it was.
The first edit put the register into the chain after ``read_data[15]``,
whose output net runs on M5, and took the ``AND2`` of ``queue0``, whose
tie net climbs to M6; both would have lost those wires.
The register now goes between ``read_data[19]`` and ``read_data[15]``
on the same leaf, and the ``OP_COUNT`` enable is cut at ``result1``,
near the queue end of its long wire, where the wire still runs on M4.
The first route drove the freeze's 130 um wire to that gate from a
``NAND2x1``, which gave 427 ps of slew at SS against 320 ps, and the
``BUFx4`` of ``control0`` now drives it.

Spare cells
~~~~~~~~~~~

``build/vfma_cluster_eco/edit/changes.rpt`` lists the cells taken.

==========  =====  ======================================================  ====
Group       Taken  Cells                                                   Left
==========  =====  ======================================================  ====
control0    12     ``SDFHx1``, ``OAI21x1``, three ``NAND2x1``, two         6
                   ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``BUFx4``, two
                   ``INVx2``
control1    1      ``OR2x2``                                               17
result1     1      ``AND2x2``                                              17
queue0,     0      none                                                    18
queue1,                                                                    each
result0,
result2,
result3
==========  =====  ======================================================  ====

``control0`` keeps two ``INVx2``, the ``BUFx2``, ``AOI21x1``, ``AO22x1``
and ``XOR2x2``.
The taken spares' inputs left their ties, and each group's two ties
still hold the spares that remain.

Nets and layers
~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check counts 31 nets rerouted, against the goal
of at most 60: 14 new nets, 12 nets of release 1.2 that gained or lost a
pin, four tie nets whose spares were taken, and the access clock's leaf,
which gained its branch.

================================  ==========================================================
Nets of release 1.2               Change
================================  ==========================================================
``net6011``, ``net8152``          core reset and its complement, to the freeze's load term
                                  and to the counters' gating
``_16698_``, ``_06211_``          write-or-reset select and bit 8 of the command, to the load
``net2776``, ``net5871``          inverted access strobe and the address 0x01 miss, to the
                                  read term
``_16629_``                       old next state of ``read_data[8]``, now through an ``OR2``
``_10584_``, ``_10788_``,         old enables of the three counters' clock gates, now through
``_10602_``                       the gating
``_06054_``, ``net290``           scan link from ``read_data[19]`` and its scan enable
``clknet_0__07611_``              the access clock's leaf, a branch to the freeze register
================================  ==========================================================

``make check-gds-compare`` compares the GDS of the release 1.3 top with
that of release 1.2, layer by layer.
It finds every cell definition, the lanes included, and every placement
unchanged, and lists the layers that differ:

::

   19/0 M1 drawing, 63 added, 50 removed
   20/0 M2 drawing, 327 added, 239 removed
   21/0 V1 drawing, 63 added, 50 removed
   25/0 V2 drawing, 123 added, 79 removed
   30/0 M3 drawing, 401 added, 224 removed
   35/0 V3 drawing, 122 added, 49 removed
   40/0 M4 drawing, 189 added, 79 removed

The same check, given a copy of the release 1.3 GDS with one inverter
moved by one site (``_17258_``), failed on it in the same run, as it
must.
Sign-off's wire lengths grow by 302.6 um, all on M2 to M4 (M2 +27.4 um,
M3 +65.8 um, M4 +209.3 um).

These are the masks of the revision.

.. image:: vfma_cluster_1_3_window.png
   :width: 600
   :alt: the spine's control window, 20 to 60 um by 82 to 100 um, with the nets that the ECO routed in yellow and the taken spare cells in green

``runs/vfma_cluster_1_3_window.png``, drawn by ``make pictures-eco`` from
the run's final DEF, shows the window of the spine that the ECO changed,
20 to 60 um across and 82 to 100 um up, with the routed nets highlighted
and the taken spare cells marked.
V4 and every layer above it are unchanged, which sign-off's ``frozen``
check confirms on the DEF for the layers V4 to M9 and for the base
layers.

Timing
------

Sign-off of the release 1.3 top, against the release 1.2 top in the
same run:

=============================  ==============  ==============
Figure                         Top 1.2         Top 1.3
=============================  ==============  ==============
setup at SS                    +56.4 ps        +56.1 ps
setup at TT                    +202.2 ps       +203.0 ps
hold at FF                     +4.6 ps         +5.2 ps
hold at TT                     +11.6 ps        +11.6 ps
shift setup at SS              +915.0 ps       +915.0 ps
static drop, VDD / VSS         0.85% / 0.71%   0.85% / 0.71%
mean clock arrival, SS         364.8 ps        364.7 ps
mean clock arrival, TT         276.0 ps        275.9 ps
mean clock arrival, FF         226.4 ps        226.3 ps
=============================  ==============  ==============

Every port group's worst slack, from ``make port-groups-eco`` in this
run, in ps, setup and hold.
Each case is timed on its final layout with the hand-off constraints of
a corner, which name sign-off's reference registers there: those of
each release's own sign-off (1.2, 1.3), and those of release 1.2 on the
release 1.3 top (1.3 held).
The driving cell is that of the constraints; ``make port-groups-eco``
also writes the figures with an ideal edge, in
``build/port_groups/table.txt``.

======  =========  ==============  ==============  ================  ================
Corner  Case       Operand         Result          Control request   Control response
======  =========  ==============  ==============  ================  ================
SS      1.2        49.6 / 37.5     206.1 / 64.0    4737.0 / 28.4     4748.5 / 118.9
SS      1.3        48.6 / 38.2     206.3 / 63.0    4737.0 / 28.4     4748.4 / 118.8
SS      1.3 held   49.1 / 37.9     206.0 / 63.6    4737.0 / 28.4     4748.4 / 118.9
TT      1.2        198.0 / 27.0    333.3 / 42.1    4812.1 / 15.9     4820.9 / 80.0
TT      1.3        200.5 / 26.5    317.5 / 47.7    4812.1 / 15.9     4820.8 / 80.0
TT      1.3 held   197.7 / 27.3    333.3 / 41.8    4812.1 / 15.9     4820.8 / 80.0
FF      1.2        281.2 / 14.6    395.9 / 31.3    4849.9 / 4.9      4859.7 / 55.5
FF      1.3        280.4 / 14.2    395.5 / 30.5    4849.7 / 6.0      4860.7 / 56.0
FF      1.3 held   280.9 / 14.6    395.9 / 31.1    4849.9 / 4.9      4859.6 / 55.5
======  =========  ==============  ==============  ================  ================

Against each release's own registers, 23 of the 24 figures are within
1 ps of release 1.2 or better.
The operand group's setup at SS is the closest, 0.99 ps less (49.571
and 48.578 ps, timed again to three decimals from the same files).
The result group's setup at TT reads 15.8 ps less, and that target is
missed (``tb/pending``).
With release 1.2's registers held, no figure moves by more than 0.5 ps,
and the result group's setup at TT is the same 333.3 ps: the layout's
paths did not lose it, the reference register did.
The freeze register and the rerouted wires move the mean clock arrival
by 0.1 ps at every corner, and sign-off then takes another register as
nearest the mean at every corner for ``core_clk``, and at SS and FF for
``ctrl_clk`` (``doc/integration.rst``).
At TT the new register, ``g_column[2].u_column.g_lane[1].held_data[35]``,
shares less of the tree with the result registers than release 1.2's,
and the timer's credit for the shared clock path falls by that much.
The views' check shows the same swing the other way: its layout
figures count from the register that the session writing each view
takes, and there the result group's setup at TT reads 317.4 ps for
release 1.2 and 332.4 ps for release 1.3.
A move of the mean by 0.1 ps took another register at every corner,
so that almost any change of the tree's load changes the register.
No attempt was made: every cell and its place, the tree and every wire
above M4 are frozen, and no metal-only change can keep one of those
registers nearest the mean.

Flat across both levels (``make checks-eco``, flat timing), against
release 1.2 in the same run:

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
setup at SS                     +10.4 ps        +10.4 ps
hold at FF                      +6.0 ps         +6.0 ps
paths into the lanes, SS        +277.3 ps       +277.3 ps
paths out of the lanes, SS      +308.1 ps       +282.6 ps
==============================  ==============  ==============

The worst path out of the lanes ends at ``scan_out[0]``, whose budget
counts from the reference register, and it loses 25.5 ps for the same
reason; no target names that figure.

The operand group through the top's views with an ideal edge keeps hold
at every corner (``make check-view-budgets-eco``): +6.6 ps at FF,
+10.5 ps at TT and +14.4 ps at SS (release 1.2: +7.1, +11.1 and
+13.7 ps), and every group's slack through the views is within 2 ps of
the layout's at every corner.

Power
-----

Standard-cell power of the final netlists with their parasitics, from
``make checks-eco`` (``build/handoff_1_3/power_TT.txt`` and
``power_SS.txt``), against release 1.2 in the same run:

==========================  ==============  ==============  ==========
Figure                      Release 1.2     Release 1.3     Change
==========================  ==============  ==============  ==========
full load at TT             157.962 mW      157.972 mW      +0.006%
full load at SS             134.682 mW      134.682 mW      0.000%
leakage at TT               0.6187 mW       0.6187 mW       0
leakage at SS               4.4056 mW       4.4055 mW       -0.002%
idle, share of full, TT     1.44%           1.44%
partial load, share, TT     22.17%          22.17%
idle, share of full, SS     4.60%           4.60%
partial load, share, SS     24.67%          24.67%
==========================  ==============  ==============  ==========

Sign-off's own power figure at TT is 194.51 mW for both tops.

Function
--------

The patched bench runs the freeze tests inside its ``control`` run
(``eco/tb.patch``; the patched ``tb/README.rst`` lists them).
In the release 1.3 top's sign-off, ``bench`` passed 16 of 16 items,
``coverage`` gave 99.38% of lines and 99.47% of branches, and
``mutants`` caught 27 of 30 (90%) and 18 of 20 control mutants (90%).
No mutant survived in the freeze logic; the five survivors lie in the
lane's multiplier and leading-zero tree and in the column's SRAM select
and stall reset, as in release 1.2.
``faults`` passed 2 of 2: the bench failed on the patched copy with the
freeze taking effect one cycle late, and on the control registers of
release 1.2.
``make checks-eco`` found no unknown control output in the 50 core and
50 control cycles after reset, and shifted 64 bits through each of the
five chains of the ECO netlist, chain 0 with 6,723 flops.
The depth-2 build's bench, coverage and mutants passed in the same run.

Not done and open
-----------------

* The result group's setup at TT against sign-off's own register, as
  above (``tb/pending``).
* The top's 1,800 hold cells, over the aim of 600, stand as in release
  1.2 (``tb/pending``).
* ``control0`` keeps 6 cells and no spare flop.
* Paths out of the lanes keep 25.5 ps less setup flat at SS, for the
  same reason as the result group; no target names that figure.
