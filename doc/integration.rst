Integration notes
=================

The cluster is delivered as one hardened block, ``vfma_cluster``, which
holds eight placed copies of the hardened lane ``vfma_lane`` and eight
``fakeregfile_64x64`` SRAM macros.
The chip sees only the top's ports, which the interface document lists.

Hand-off views
--------------

``make handoff`` signs off both levels of release 2.0, and then writes
the views below into ``build/handoff/``.
The commit of release 1.3 writes those of releases 1.2 and 1.3 (see
`Release 1.3`_).
``make handoff-views`` writes the same files from the final databases
that are already built (``build/vfma_lane/final`` and
``build/vfma_cluster/final``), without a sign-off run, and runs the
checks of the views and of the power ratios below on the way.
Every view is taken from those databases, and no layout step is run
again.
SS is 0.63 V and 100 C, TT 0.7 V and 25 C, and FF 0.77 V and 0 C.

=======================================  ============  ====================================================
File                                     Corner        Contents
=======================================  ============  ====================================================
``vfma_lane.gds``                        none          the routed lane, merged with the kit's cell layouts
``vfma_cluster.gds``                     none          the routed top, merged with the kit's cell layouts
                                                       and the lane's GDS
``vfma_lane.lef``                        none          lane abstract
``vfma_cluster.lef``                     none          top abstract
``vfma_lane_SS.lib``, ``_TT``, ``_FF``   SS, TT, FF    lane timing view
``vfma_cluster_SS.lib``, ``_TT``,        SS, TT, FF    top timing view
``_FF``
``vfma_cluster_SS.ports.txt``, ``_TT``,  SS, TT, FF    mean clock arrival and port slack behind the top's
``_FF``                                                timing view
``vfma_lane.v``, ``vfma_cluster.v``      none          final netlists; the top's instantiates
                                                       ``vfma_lane`` and ``fakeregfile_64x64``
``vfma_lane_SS.spef``, ``_TT``, ``_FF``  SS, TT, FF    lane parasitics
``vfma_cluster_SS.spef``, ``_TT``,       SS, TT, FF    parasitics of the top's own nets
``_FF``
``vfma_lane_SS.sdc``, ``_TT``, ``_FF``   SS, TT, FF    self-contained constraints of both levels in
``vfma_lane_shift_SS.sdc``, ``_TT``,                   ``func`` and ``shift``, written from the final
``_FF``                                                databases, one file for each corner
``vfma_cluster_SS.sdc``, ``_TT``,
``_FF``
``vfma_cluster_shift_SS.sdc``,
``_TT``, ``_FF``
``power_TT.txt``, ``power_SS.txt``       TT, SS        power of the idle, partial-load and full-load runs
``SHA256SUMS``                           none          checksums of the files above
=======================================  ============  ====================================================

The SRAM has no layout in the kit and stays an empty cell in the top's
GDS.

Abstracts
~~~~~~~~~

The lane's abstract has its signal pins on M5 and its supply pins on M6.
It blocks M1 to M6 over the whole lane except the band over the middle
third of M6, which the top uses for its operand broadcast.
The top's abstract has its signal pins on M4 (west edge) and M7 (south
edge), and blocks M1 to M7 over the whole die.
M8 and M9 carry only the supply mesh, and the abstract gives every strap
of that mesh on both layers as a shape of ``VDD`` or ``VSS``, so the chip
can reach the supply anywhere along the straps and route between them.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session of its own, with only its own
corner loaded, from the extracted final layout with the clocks
propagated.
The constraints are those of ``func`` without the boundary's
``set_driving_cell``, which would otherwise be counted into every arc,
and with ``scan_en`` left free, so that the chains' arcs stay in the
view.
The top's view reads the lane's view of the same corner and the SRAM's
typical view.
Each view gives the clock insertion delay to the registers as the
minimum and maximum clock tree path of each of its clocks, and times
every port from the clock pin.
The port budgets count from the mean clock arrival at the top's
registers, which ``vfma_cluster_CORNER.ports.txt`` gives for each
clock, together with the register nearest that mean, its early and late
arrival, and the worst setup and hold slack of each port group against
its budget, as the session that wrote the view times them.
The committed constraints find that register with procedures that the
sign-off command installs, so the hand-off carries constraints written
again from each level's extracted final database (see `Constraints`_).
The top's views leave out exceptions that name ``-through`` or ``-to``
points, which in its constraints are the bounds on the control port's
clock-domain crossings.

``make check-view-budgets`` times each of the top's views as one cell
behind ports of the same names, with the hand-off constraints, the 5%
derate and propagated clocks.
It counts each budget from the arrival of the reference register that
those constraints name, measured on the final layout as the view was
written, and compares the slack of every port group with the layout's
figures in ``ports.txt``.
They must agree within 2 ps once the layout's credit for the clock path
that a register shares with the reference register is left out, because
a view can't carry that credit.
The figures count from the register that the session writing the view
chose, so the check first moves them to the register that the hand-off
constraints name, by the difference of the two registers' arrivals.
The operand group must also meet hold through each view with an ideal
edge, which the check fails otherwise.
Through the view, the output ports therefore lose that credit, which
``ports.txt`` gives as the difference between its two pairs of slack.
The views must be timed with propagated clocks.
With an ideal clock, the timer also applies a view's clock tree path as
a latency of its own, although the arcs already include it.

The SPEF files are extracted from the final layout in the session that
writes the timing view of the same corner.
The kit has one set of extraction rules, so the three files of a level
hold the same extraction, with a few values that differ by less than
0.1% from one session to the next.

Constraints
~~~~~~~~~~~

The hand-off constraints are the committed constraints of each level and
mode, written again for each corner so that any timer can read them.
Every port budget counts from the register nearest the mean clock
arrival at the registers.
The committed constraints find that register with procedures of the
sign-off command, and sign-off evaluates them in a session of each
corner alone, on its own extraction of the final layout.
Each hand-off file names the register that sign-off chooses at its
corner.
It is written by the timer that sign-off runs (OpenSTA in OpenROAD), on
the final DEF with sign-off's SPEF and libraries of that corner alone,
which is why ``make handoff`` runs the hand-off after ``make signoff``.
The rules read ``build/signoff/LEVEL/layout/final.odb`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``, and fail when either is
missing.
Chosen in the router, the register differed from sign-off's for every
clock and corner of release 1.0, because the procedures count the SRAMs'
clock pins as registers there and the router's extraction differs from
sign-off's, and a move of the mean by 0.1 ps is enough to take another register.

A file holds for its own corner only: ``vfma_cluster_FF.sdc`` must not
be used to time the top at SS.
The files name the register in each ``set_input_delay`` and
``set_output_delay`` with ``-reference_pin``, and contain no ``source``
command, no Tcl variable and no procedure of the sign-off command.
A comment above the port budgets gives the corner, the mean arrival and
the register's early and late arrival.
The files set every clock propagated, because they describe the built
tree.

``make check-handoff-sdc`` times each file and the committed constraints
in two sessions of that timer on sign-off's database, SPEF and libraries
of the file's corner.
The file must name the register that the committed constraints choose
there, and give every port group's slack within 0.1 ps of theirs.
``make check-view-budgets`` times each of the top's views with the file
of the view's corner, and ``make port-groups`` times each corner with
its own file.

The registers are the same in ``func`` and ``shift``.

================  =========  ======  ============  ===========================================================
Level             Release    Corner  Clock         Reference register
================  =========  ======  ============  ===========================================================
``vfma_lane``     1.0, 1.1   SS      ``core_clk``  ``u_product.l5_dot_correction[57]$_DFF_P_/CLK``
``vfma_lane``     1.0, 1.1   TT      ``core_clk``  ``u_round.l7_sig[11]$_DFF_P_/CLK``
``vfma_lane``     1.0, 1.1   FF      ``core_clk``  ``u_product.l5_dot_correction[23]$_DFF_P_/CLK``
``vfma_cluster``  1.0        SS      ``core_clk``  ``g_column[0].u_column.g_lane[0].feeder_a[56]$_DFF_P_/CLK``
``vfma_cluster``  1.0        TT      ``core_clk``  ``g_column[3].u_column.g_lane[1].feeder_a[60]$_DFF_P_/CLK``
``vfma_cluster``  1.0        FF      ``core_clk``  ``u_queue.g_lane[3].lane_c[16]$_DFF_P_/CLK``
``vfma_cluster``  1.1        SS      ``core_clk``  ``g_column[0].u_column.g_lane[1].result_data[26]$_DFF_P_/CLK``
``vfma_cluster``  1.1        TT      ``core_clk``  ``u_queue.g_lane[6].g_entry[0].entry_a[43]$_DFF_P_/CLK``
``vfma_cluster``  1.1        FF      ``core_clk``  ``u_queue.g_lane[2].lane_b[35]$_DFF_P_/CLK``
``vfma_cluster``  1.0        SS      ``ctrl_clk``  ``u_control_port.request_write$_DFF_P_/CLK``
``vfma_cluster``  1.1        SS      ``ctrl_clk``  ``u_control_port.ctl_rdata[25]$_DFF_P_/CLK``
``vfma_cluster``  1.0, 1.1   TT      ``ctrl_clk``  ``u_control_port.ctl_rdata[25]$_DFF_P_/CLK``
``vfma_cluster``  1.0, 1.1   FF      ``ctrl_clk``  ``u_control_port.ctl_rdata[23]$_DFF_P_/CLK``
``vfma_lane``     1.2        SS      ``core_clk``  ``u_product.l3_pair_carry[137]$_DFF_P_/CLK``
``vfma_lane``     1.2        TT      ``core_clk``  ``u_product.l3_pair_sum[149]$_DFF_P_/CLK``
``vfma_lane``     1.2        FF      ``core_clk``  ``u_product.l3_tail_carry[26]$_DFF_P_/CLK``
``vfma_cluster``  1.2        SS      ``core_clk``  ``u_queue.g_lane[2].g_entry[0].entry_c[12]$_DFF_P_/CLK``
``vfma_cluster``  1.2        TT      ``core_clk``  ``u_queue.g_lane[1].g_entry[0].entry_b[29]$_DFF_P_/CLK``
``vfma_cluster``  1.2        FF      ``core_clk``  ``g_column[1].u_column.g_lane[0].select_l1[0]$_DFF_P_/CLK``
``vfma_cluster``  1.2        SS      ``ctrl_clk``  ``u_control_port.request_data[13]$_DFF_P_/CLK``
``vfma_cluster``  1.2        TT      ``ctrl_clk``  ``u_control_port.u_busy_sync.stage1$_DFF_P_/CLK``
``vfma_cluster``  1.2        FF      ``ctrl_clk``  ``u_control_port.request_data[22]$_DFF_P_/CLK``
``vfma_cluster``  1.3        SS      ``core_clk``  ``u_queue.g_lane[0].lane_b[25]$_DFF_P_/CLK``
``vfma_cluster``  1.3        TT      ``core_clk``  ``g_column[2].u_column.g_lane[1].held_data[35]$_DFF_P_/CLK``
``vfma_cluster``  1.3        FF      ``core_clk``  ``u_queue.g_lane[3].g_entry[0].entry_a[55]$_DFF_P_/CLK``
``vfma_cluster``  1.3        SS      ``ctrl_clk``  ``u_control_port.request_data[10]$_DFF_P_/CLK``
``vfma_cluster``  1.3        TT      ``ctrl_clk``  ``u_control_port.u_busy_sync.stage1$_DFF_P_/CLK``
``vfma_cluster``  1.3        FF      ``ctrl_clk``  ``u_control_port.u_busy_sync.stage1$_DFF_P_/CLK``
================  =========  ======  ============  ===========================================================

The registers of release 1.1's top are those of its sign-off report.
Its files have not yet been written again in this way, because its ECO
flow is kept in its own commit (``runs/handoff_sdc.rst``).

A timer that reads the top through its timing view can't see the
reference register, which lies inside the view.
There each budget counts from the clock pin, with the register's arrival
at that corner added: the late arrival to an input's setup budget and an
output's hold budget, and the early arrival to the other two.
The arrival is that of the register in the file of the view's corner.

Power reports
~~~~~~~~~~~~~

The power reports take the activity of three bench runs on the final
netlists of both levels, simulated without back-annotated delays at the
``func`` period, and the extracted parasitics of the final stage.

=========  ===================  =====================================================
Load       Bench run            Activity window
=========  ===================  =====================================================
idle       ``+test=idle``       the 1,000 idle cycles after the reset
partial    ``+test=partial``    two lanes of DOT8 every cycle, from the first result
                                taken to the last operation sent
full       ``+test=workload``   FMA64 on all lanes every cycle, from the first result
                                taken to the last operation sent
=========  ===================  =====================================================

Each window is the load window that the run prints, and each report
names the window it read in nanoseconds.
For each run and corner the report gives the power of the eight lanes,
of the spine (the top's own cells and the SRAMs) and of the cluster,
split into the clock network, registers, combinational logic, SRAMs
and the standard cells' leakage, and each lane copy on its own.
The first three columns hold dynamic power, and the SRAM column holds
the macros' whole power.
The idle and partial-load ratios of standard-cell power to full load
are checked against 15% and 35% at both corners
(``make check-power-ratios`` at TT, ``make check-power-ratios-ss`` at
SS).
The SRAM has a typical view only, so at SS its column, and every total
that includes it, is an estimate.

Clocks and resets
-----------------

``core_clk`` runs at 1000 MHz in ``func`` and 100 MHz in ``shift``, and
``ctrl_clk`` at 100 MHz in both modes, asynchronous to ``core_clk``
(releases 1.0 to 1.3: 933 MHz in ``func``).
Both clocks enter on the west edge.
The port budgets count from the mean clock arrival at the top's
registers, 334 ps after the ``core_clk`` pin at SS and 213 ps at FF in
release 1.2 (401 and 247 ps in release 1.1), so the chip's tree should
deliver ``core_clk`` to the pin early by the insertion delay that the
top's Liberty view gives.
Inside the block, the lanes' registers are brought near the spine's mean
at SS by delay buffers at each lane's clock pin where they fall more
than half a buffer early: in release 1.2 they lie 4.5 to 12.7 ps before
it with none (release 1.1: within 8.5 ps, with one or two each).
``core_rst_n`` and ``ctrl_rst_n`` may be asserted at any time and are
released through the top's own two-flop synchronizers.
Each reset may be applied alone; the interface document states the
outcome, and the bench gives each alone in mid-traffic.

Placement and routing
---------------------

The operand and result buses are on the south edge, each column's slice
of every bus below that column, and the control port, clocks and resets
on the west edge.
The block uses signal layers up to M7, and M8 and M9 for power.
The die is 457.002 x 191.16 um, and each lane 107.082 x 72.36 um.
Supplies are fed from bumps (16 um pads on a 25 um checkerboard) on M9,
at the points that the top's grid script writes beside the database and
that the sign-off configuration copies.
Of the 3% static drop allowed per rail, the lane takes 1.0% and the
top's grid 2.0%.
In release 1.2 the lane drops 0.56% on VDD and 0.55% on VSS, and the
top 0.85% and 0.71% with every lane at its own power and each SRAM at
3 mW (release 1.1: 0.57% and 0.55%, 0.90% and 0.77%).

Test
----

Every flop but the reset synchronizers' is a scan flop, and
``test_mode`` high selects the raw reset pins for every reset.
Shift holds ``scan_en`` and ``test_mode`` high, at 100 MHz on both
clocks.

=========  ==============  ============  ============  ============  ============  ============  ============
Chain      Ports           Clock         Release 1.0   Release 1.1   Release 1.2   Release 1.3   Release 2.0
=========  ==============  ============  ============  ============  ============  ============  ============
0          ``scan_in[0]``  ``core_clk``  6,714         6,746         6,722         6,723         6,730
1          ``scan_in[1]``  ``core_clk``  6,722         6,722         6,730         6,730         6,738
2          ``scan_in[2]``  ``core_clk``  6,714         6,714         6,722         6,722         6,730
3          ``scan_in[3]``  ``core_clk``  6,722         6,722         6,730         6,730         6,739
4          ``scan_in[4]``  ``ctrl_clk``  79            79            79            79            79
=========  ==============  ============  ============  ============  ============  ============  ============

Each lane has four chains of its own, and each of chains 0 to 3 passes
through one of them in every lane, so the five chains reach every scan
flop of the block.
The kit's scan flop has only an inverted output, so the data is
inverted along a chain wherever such a flop stands.

Spare cells
-----------

Both levels hold spare cells for metal-only ECOs, placed by the clock
tree stage once the tree and its repair stand.
Each level has eight groups of 20 LVT cells, and every group has a
``TIELOx1`` and a ``TIEHIx1`` of its own.
Every input of a spare cell is tied to one of its group's ties and every
output is left open.
The flop's clock is tied low, and the flop is in no scan chain until an
ECO takes it.
The gates, the ties and the tie nets are dont_touch and the flop is not.
A script finds the spares by the instance prefix ``spare_``.
An ECO must clear the dont_touch of the cell and of its tie net before
it rewires a spare, because the database refuses to change the pins of a
dont_touch net (ODB-0372, ODB-0373).

==============================  =================================  =====  =================================================
Level                           Groups                             Cells  Places
==============================  =================================  =====  =================================================
``vfma_lane`` (each copy)       ``g0`` to ``g7``                   160    x = 14, 40, 67 and 93 um, y = 18 and 54 um
``vfma_cluster``                ``control0``, ``control1``,        160    centres of the control registers, the control
                                ``queue0``, ``queue1``,                   port, the queue's issue registers, the whole
                                ``result0`` to ``result3``                queue and each column's result registers
==============================  =================================  =====  =================================================

Each group holds four ``INVx2``, a ``BUFx2``, a ``BUFx4``, three
``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an ``OR2x2``, an
``AOI21x1``, an ``OAI21x1``, an ``AO22x1``, an ``XOR2x2`` and an
``SDFHx1``.
The specification's floorplan section gives the reasons for the places.

Release 2.0
-----------

Release 2.0 is the 1000 MHz grade: a new layout of both levels from the
function of release 1.3.
``make handoff`` writes its files into ``build/handoff/``, with the names
above.
Against release 1.3 the chip sees these changes:

* ``core_clk`` runs at 1000 MHz in ``func`` (a period of 1.000 ns), and
  the crossings between the clocks are bounded to that period.
  ``ctrl_clk``, ``shift`` and the uncertainties are unchanged.
* The operand and result budgets keep their shares of the period: 448 ps
  in on ``op_*`` and ``res_stall``, and 401 ps out on ``res_*`` and
  ``op_ready`` (480 and 430 ps at 933 MHz).
  Every budget is tighter than at 933 MHz, so the block also serves a
  933 MHz socket.
* The ports, pins, pin order, layers and outline of both levels are
  those of release 1.3: the final DEF files of both releases give the
  same die and the same place, layer and orientation for every one of the
  top's 2,204 pins and the lane's 356.
* The mean clock arrival at the top's registers is 356.1 ps after the
  ``core_clk`` pin at SS, 270.1 ps at TT and 221.4 ps at FF (release 1.3:
  364.7, 275.9 and 226.3 ps).
* Full-load standard-cell power is 166.81 mW at TT and 143.39 mW at SS,
  which at one operation a cycle is 166.8 pJ and 143.4 pJ an operation
  (release 1.3: 169.3 and 144.4 pJ at 933 MHz), with leakage of 0.814 and
  5.558 mW (0.619 and 4.406 mW), since more of the cells are SLVT.
  The idle and partial-load ratios are 1.50% and 22.34% at TT and
  5.03% and 25.17% at SS.
* ``ctl_ack`` no longer rises for an access whose acknowledge had not
  begun to cross when the core reset was asserted: the core's
  acknowledge is cleared as the reset pin falls, as the interface
  document states (DR-35).
* An FMA64 whose product lies below the minimum exponent and whose
  subnormal addend sums with it into [2^-1021, 2^-1020) returns the
  correctly rounded normal result, where release 1.3 returned a
  subnormal with a false underflow (DR-37).
* The columns and the lanes take the core reset one core edge after the
  queue, the hazard logic and the control registers, and each SRAM's
  clock stops from the columns' first reset edge (DR-38).
  Each SRAM writes only while ``res_valid`` shows the result, from the
  one register that drives it (DR-39), so a core reset asserted at any
  moment leaves each accumulator word as it was, or holding the result
  that was in the result register at the assertion.
  ``op_ready`` and ``res_valid`` fall at the same edge as in release
  1.3.
* The scan chains keep their ports and clocks, with 6,735, 6,743, 6,735
  and 6,743 flops in chains 0 to 3 and 79 in chain 4.
* The spare cells keep their groups and places at both levels.
* The top's views of release 2.0 pass the views' check at SS, TT and FF,
  and the operand group meets hold through them with an ideal edge by
  only 3.6 ps at FF and 9.0 ps at TT (release 1.3: 6.6 and 10.5 ps).
  ``make port-groups`` gives each port group's worst slack at each
  corner against sign-off's reference register with the constraints'
  driving cells, and with an ideal edge (``runs/reset_write_2_0.rst``):

  ================  ======  ========  ========  ========  ========
  Group             Corner  Setup     Setup,    Hold      Hold,
                                      ideal               ideal
  ================  ======  ========  ========  ========  ========
  operand           SS      55.9      85.2      38.4      20.4
  operand           TT      188.6     206.4     20.6      9.0
  operand           FF      255.5     266.7     11.5      3.6
  result            SS      240.7     240.7     81.2      81.2
  result            TT      344.4     344.4     55.6      55.6
  result            FF      399.3     399.3     41.5      41.5
  control request   SS      4,732.8   4,745.3   33.5      28.0
  control request   TT      4,808.4   4,816.4   17.5      13.7
  control request   FF      4,849.0   4,854.5   5.8       2.8
  control response  SS      4,742.8   4,742.9   118.1     118.2
  control response  TT      4,818.3   4,818.3   77.7      77.7
  control response  FF      4,860.1   4,860.2   54.2      54.2
  ================  ======  ========  ========  ========  ========

  Slack is in ps, and an ideal edge takes the constraints' driving cell
  off the inputs, which gives the operand group 29.3 ps more setup at SS
  and 7.9 ps less hold at FF.

Release 1.3
-----------

Release 1.3 adds ``COUNT_FREEZE``, bit 8 of ``LANE_DISABLE``, which the
interface document describes.
The top is that of release 1.2 changed in metal alone, on its spare
cells, and the lane is that of release 1.2 with its GDS, netlist and
views.
``make handoff`` writes the files of release 1.3 into
``build/handoff_1_3/``, with the same names as above, beside those of
release 1.2 in ``build/handoff/``.
Against release 1.2 the chip sees these changes:

* Every cell keeps its master, place, orientation and Vt, and the fill
  is unchanged, so the base layers of release 1.2 serve.
  The masks of the revision are those of the layers that differ between
  the two tops' GDS files: M1, V1, M2, V2, M3, V3 and M4
  (``make check-gds-compare``).
  V4 and every layer above it are unchanged.
* The ports, pins, pin order, outline and abstract shapes are those of
  release 1.2, and the clock tree gains one sink, the freeze register, on
  the leaf of the access clock.
* The freeze register is the spare flop of the control registers' group.
  It joins scan chain 0 between ``read_data[19]`` and ``read_data[15]``,
  which makes that chain one flop longer (6,723).
* 14 spare cells are taken: 12 of ``control0``, the ``OR2`` of
  ``control1`` and the ``AND2`` of ``result1``.
  ``control0`` keeps 6 cells (two ``INVx2``, the ``BUFx2``, ``AOI21x1``,
  ``AO22x1`` and ``XOR2x2``), ``control1`` and ``result1`` 17 each, and
  the other five groups all 18.
  The specification's floorplan section lists the cells by function.
* 30 nets are routed again, every one on M2 to M4, and the access
  clock's leaf gains a branch on M2 to M4 to the freeze register; the
  sign-off count of rerouted nets, 31, includes that leaf.
* The port budgets of ``core_clk`` count from other reference registers
  at every corner, and that of ``ctrl_clk`` at SS and FF, because the
  ECO moves the mean clock arrival by about 0.1 ps (see `Constraints`_).
  Timed against release 1.2's registers, no port group moves by more
  than 0.5 ps; against each release's own, the result group's setup at
  TT reads 15.8 ps less and its hold 5.6 ps more, with the layout's
  paths unchanged.
* Full-load standard-cell power is 157.97 mW at TT and 134.68 mW at SS,
  within 0.01% of release 1.2.

Release 1.2
-----------

Release 1.2 is a new layout of both levels from the RTL of release 1.1.
The function, ports, pins, outlines and abstracts' shapes are those of
release 1.1, and the files of ``build/handoff/`` keep their names.
Against release 1.1 the chip sees these changes:

* The hand-off carries an SDC for each level, mode and corner, twelve
  files in place of four, each naming the reference register that
  sign-off chooses at its corner (see `Constraints`_).
* The operand inputs meet hold through the top's views with an ideal
  edge at every corner, so the chip's drivers on ``op_*`` need not be
  slow (+7.1 ps at FF and +11.1 ps at TT through the views).
  Each operand port that needed it has one delay cell beside its
  registers (``operand_delay*``), where release 1.1 had up to five
  buffers on each end.
* Both levels hold spare cells (see `Spare cells`_).
* The mean clock arrival at the top's registers is 334 ps
  after the ``core_clk`` pin at SS and 213 ps at FF
  (401 and 247 ps in release 1.1).
* Full-load standard-cell power is 157.96 mW at TT and 134.68 mW at SS
  (167.28 and 146.32 mW), with leakage of 0.619 and 4.406 mW (0.973 and
  6.478 mW), and the idle and partial-load ratios are 1.44% and 22.17%
  at TT and 4.60% and 24.67% at SS.
* The scan chains keep their ports and clocks, and the 32 counter flops
  of release 1.1 are stitched by place, eight into each of chains 0 to 3
  (see `Test`_).

Release 1.1
-----------

Release 1.1 adds the read-only register ``RESULT_COUNT`` at address
0x05, which the interface document describes.
The top is that of release 1.0 changed by an ECO, and the lane is that
of release 1.0 with its GDS, netlist and views.
``make handoff`` writes the files of release 1.1 into
``build/handoff_1_1/``, with the same names as above.
Against release 1.0 the chip sees these changes:

* The ports, pins, pin order, outline, abstract shapes and clock tree
  are those of release 1.0, with one clock gate, one clock buffer and 32
  registers added to the tree.
* No start cell is moved or resized. 191 cells are added, and 6 are
  removed (a tie cell and five buffers that drove nothing).
* The 32 new registers join scan chain 0 after ``op_count[31]``.
* The port budgets of ``core_clk`` count from another reference
  register, because the new registers move the mean clock arrival by a
  few tenths of a ps.
  Port slack through the views therefore moves by up to 10 ps, while the
  paths themselves change by at most 0.2 ps in the operand, result and
  control request groups.
* The control response loses 4.9 ps of setup at SS (4.7 ns are left) to
  the coupling of new wires to the outputs of the ``ctl_rdata``
  registers.
* Full-load power is 167.28 mW at TT (167.21 mW in release 1.0), and the
  idle and partial-load ratios agree to within 0.04 points.

``runs/eco_1_1.rst`` gives every port group's slack in both releases.

Limits of this release
----------------------

Release 2.0 is not signed off: both levels give SIGNOFF OPEN, because
the bench's ``control`` run can't pass at exactly ten core cycles a
control cycle, and ``README.rst`` lists its figures with their runs
(``doc/release_notes.rst`` those of releases 1.0 to 1.3).
Setup is +13.4 ps at the lane's sign-off and +59.6 ps at the top's, and
+7.0 ps when the cluster is timed flat across both levels, inside a
lane, so the block has little room at SS at 1000 MHz.
Hold is +5.5 ps at the top's sign-off and +5.9 ps flat at FF, so the
chip's tree has little room to skew ``core_clk`` against the port
budgets.
The mean clock arrival at the top's registers is 8.6 ps earlier at SS
than in release 1.3.
The operand group meets hold with an ideal edge by only 3.6 ps at FF,
so with drivers of ``op_*`` and ``res_stall`` as fast as an ideal edge,
the chip's tree may deliver ``core_clk`` no more than that late against
them (release 1.3: 6.6 ps).
Through the top's timing view, outputs lose the credit for the clock
path that they share with the reference register.
The SRAM has only a typical timing view, so every figure of its paths at
SS or FF is an estimate under a 10% derate.
Releases 1.0 and 1.1 met the operand inputs' hold only with the
constraints' driving cell (``BUFx4_ASAP7_75t_L``), and missed it with an
ideal edge by 1.3 ps at TT and 4.1 ps at FF (4.6 ps counted from the
reference register of release 1.1), so their drivers on ``op_*`` had to
be at least that slow.
