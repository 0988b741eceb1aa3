Release notes
=============

Each release of the cluster is named by its commit on the main branch,
and the repository carries no tag.
A figure belongs to the release that its row names, and comes from the
run that its last column names.
The run of record is that of release 1.0, a ``make signoff`` of commit
``eb70ab8`` (``runs/signoff_of_record.rst``), and the clean run of a
later release is the clean ``make handoff`` that named it.

Release 2.0
-----------

Release 2.0 is a faster grade of the same block, at 1000 MHz, for a core
whose fabric locks to DDR5-6000.
It is a new layout of both levels from the function of release 1.3, with
``COUNT_FREEZE`` folded into the RTL and the bench, and with the
outlines, pin sides, pin order and routing layers of release 1.3.
The L6 accumulate loop chooses its addend at the end of the cycle before,
so that its shifters start from registers (DR-36), the core's
acknowledge is cleared as the core reset is asserted (DR-35), and the
layout flow moves the late paths outside the loop to faster threshold
voltages.
Its targets stand against its figures in ``README.rst`` while it is the
current release.

Release 1.3
-----------

Release 1.3 adds ``COUNT_FREEZE``, bit 8 of ``LANE_DISABLE``, which
holds the three counters while it is set.
It is a metal-only ECO on the spare cells of the routed release 1.2 top,
with the lane of release 1.2: no cell is added, removed, moved or
resized, and only M1 to M4 and V1 to V3 change.
Release 1.3 is commit ``1acedf6``, and its targets stand against its
figures in the table below, with its open points.
Its run of record is a clean ``make handoff SIGNOFF_FLAGS=--record`` of
that commit into an empty build folder (``runs/release_1_3.rst``).

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The table gives the targets of release 1.3, commit ``1acedf6``,
against its figures, as the README gave them while it was the current
release.
Every figure comes from its clean run, the clean ``make handoff`` of that
commit (``runs/release_1_3.rst``), unless its last column names another
run.
The lane of release 1.3 is that of release 1.2, rebuilt in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run or check
   * - sign-off verdict
     - SIGNOFF PASS on the lane and top of release 1.2 and the top of
       release 1.3 in one clean run
     - SIGNOFF PASS on the lane (27 checks), the release 1.2 top (29) and
       the release 1.3 top (31), with ``--record`` renewing
       ``runs/signoff.csv``
     - sign-off command
   * - ECO netlist against the patched RTL
     - proved equal
     - proved (``equiv`` passes)
     - sign-off ``equiv`` of the release 1.3 top
   * - metal only
     - no cell added, removed, moved or resized; at most 60 nets
       rerouted
     - 0, 0, 0 and 0 cells; 31 nets rerouted
     - sign-off ``frozen`` and ``goals``
   * - base layers and layers above M4
     - as release 1.2
     - unchanged: ports, pins, pin order, outline, base layers, clock
       tree and the layers V4 to M9 (17 of 17 items)
     - sign-off ``frozen``
   * - changed layers, by GDS
     - listed; no base layer and no lane changed
     - M1, V1, M2, V2, M3, V3 and M4 differ; every cell definition and
       placement is unchanged
     - ``make check-gds-compare``
   * - release 1.2 layouts rebuilt
     - final DEFs equal to the record of release 1.2
     - lane ``b962d220...``, top ``d3bed8b3...``, both equal
     - ``make check-release-1-2``
   * - port groups, every corner, against sign-off's register there
     - release 1.2's slack, less 1 ps at most
     - missed: 23 of 24 figures within 1 ps or better (the closest,
       operand setup at SS, 0.99 ps less), but the result group's setup
       at TT reads +317.5 ps against +333.3 ps (``tb/pending``); against
       release 1.2's registers every figure is within 0.5 ps
     - ``make port-groups-eco``
   * - flat timing across both levels
     - release 1.2's +10.4 ps setup at SS, +6.0 ps hold at FF and
       +277.3 ps into the lanes, less 1 ps at most
     - setup +10.4 ps at SS, hold +6.0 ps at FF, into the lanes +277.3 ps: all as release 1.2
     - ``make checks-eco`` (flat timing)
   * - full-load standard-cell power
     - within 1% of release 1.2's
     - 157.97 mW at TT and 134.68 mW at SS, against 157.96 and 134.68 mW
     - ``make checks-eco`` (power)
   * - spare cells used
     - spare cells and existing nets only
     - 14 of the top's 160 spare cells, ties included: 12 of
       ``control0``, which keeps 6 besides its ties, and one each of
       ``control1`` and ``result1``, which keep 17; the other five
       groups keep 18 each
     - ``build/vfma_cluster_eco/edit/changes.rpt``
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz
     - 0 ps
     - lane +21.8 ps, top +56.1 ps
     - sign-off ``slack``
   * - hold at SS and FF
     - 0 ps
     - lane +8.5 ps, top +5.2 ps (both at FF)
     - sign-off ``slack``
   * - scan shift and reset
     - every chain shifts with the new flop in; no unknown control output
       after reset
     - 5 chains of 26,984 scan flops shift 64 bits clean, chain 0 with the freeze register (6,723); no unknown output
     - ``make checks-eco``
   * - idle and partial-load power
     - at most 15% and 35% of full load
     - idle 1.44% at TT and 4.60% at SS; two lanes of DOT8 22.17% and
       24.67%
     - ``make checks-eco``
   * - flops behind clock gates
     - at least 90%
     - 99.55% of 27,059 flops
     - ``make checks-eco``
   * - SLVT cells
     - at most 32%
     - 15.08% of 295,190 standard cells, spares included
     - ``make checks-eco``
   * - view budgets
     - every port group through the views at every corner
     - every group within 2 ps of the layout at SS, TT and FF; operand hold with an ideal edge +6.6 ps at FF and +10.5 ps at TT
     - ``make check-view-budgets-eco``
   * - cells without a load, unused spares aside
     - none
     - none: 25,404 cells judged, the 14 taken spares among them, and 146 unused spares set aside
     - ``make checks-eco``
   * - static IR drop, top share
     - 2.0% of each rail
     - VDD 0.85%, VSS 0.71%
     - sign-off ``ir``
   * - mutants caught, all / control, patched copy
     - 85% / 70%, and none surviving in the new logic
     - 90% / 90%; no survivor in the freeze logic
     - sign-off ``mutants`` of the release 1.3 top
   * - coverage, lines / branches, patched copy
     - 90% / 90%
     - 99.38% / 99.47%
     - sign-off ``coverage`` of the release 1.3 top
   * - CI time
     - under 20 minutes, the patched bench included
     - 9 passed, 0 failed in 951 s, beside an earlier try of the run
     - ``.ci/run``
   * - top's hold buffers and delay cells
     - at most 600 (release 1.2)
     - missed, as in release 1.2: 1,800 (``tb/pending``)
     - ``make checks-eco`` (cell budget)

Open points of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Open rows are kept in ``tb/pending``, the one list that the sign-off
command reads.
None of the points below is a sign-off item.

* The result group's setup at TT reads +317.5 ps against the reference
  register that sign-off takes in the release 1.3 top, 15.8 ps less than
  release 1.2's +333.3 ps against its own, where the target allows 1 ps
  (``tb/pending``).
  The freeze register and its branch add load to the access clock's
  leaf, which moves the mean clock arrival by 0.1 ps at every corner,
  and sign-off takes another register at each corner.
  The new register at TT shares less of the tree with the result
  registers, and the timer's credit for the shared clock path falls.
  Timed against release 1.2's registers, the group reads +333.3 ps, the
  same as release 1.2, and no group moves by more than 0.5 ps at any
  corner.
  No attempt was made: every cell, its place and the tree above M4 are
  frozen, and no metal-only change can keep one register nearest the
  mean.
* The paths out of the lanes keep +282.6 ps of setup flat at SS,
  against +308.1 ps in release 1.2, for the same reason: the worst of
  them ends at ``scan_out[0]``, whose budget counts from the reference
  register.
  No target names this figure.
* The top carries 1,800 hold cells against the aim of at most 600, as
  in release 1.2 (``tb/pending``, ``runs/operand_hold.rst``).
* ``control0``, the spare group beside the control registers, keeps 6
  of its 20 cells, and no second spare flop: a later ECO there needs the
  group of ``control1`` or ``result1`` (``doc/integration.rst``).
* The open points of release 1.2 stand for the lane and the base layers
  (``doc/release_notes.rst``).

Release 1.2
-----------

Release 1.2 is a new layout of both levels from the RTL of release 1.1,
with the same function, ports, outlines and floorplans.
It recovers cells and power that the closure of release 1.0 spent,
removes cells without a load, pads the operand inputs with one delay
cell a port, and places spare cells for metal-only ECOs.
Release 1.2 is commit ``d015066``.
The layout changed against release 1.1 as follows:

* The lane's tree stage repairs setup at high effort with 10 ps in hand
  and spends the slack beyond that on area and power, and every SLVT
  cell that keeps 20 ps goes back to LVT.
* Hold repair at both levels pads only the ends under the margin and
  takes the kit's hold cells as well as buffers.
  The top's margin is 6 ps, since its own ends set the cluster's flat
  hold.
* Each operand port of the top that misses hold takes one delay cell
  beside its two registers, aimed so that the operand group meets hold
  through the views with an ideal edge (``runs/operand_hold.rst``).
  Hold repair keeps 50 ps of setup, because the kit's hold cells are
  slow at SS.
* The scan stitch removes the tie cell and buffers that it leaves
  without a load, the tree stages remove the leaf buffers that the tree
  leaves without sinks, and every stage stops on a cell without a load
  (``runs/loadless.rst``).
* Eight groups of 20 spare cells at each level (``doc/spec.rst``,
  ``doc/integration.rst``).
* The hand-off writes an SDC for each level, mode and corner with the
  register that sign-off chooses there (``runs/handoff_sdc.rst``).

Its run of record is a clean ``make handoff SIGNOFF_FLAGS=--record`` of
commit ``ccdb23e`` into an empty build folder, which renewed
``runs/signoff.csv``, followed by ``make handoff-views`` on that build
folder with the views' check of ``d015066``, the one file in which the
two commits differ (``runs/release_1_2.rst``).
The hand-off gave SIGNOFF PASS on the lane (27 checks) and the top
(29), and passed every own check but the top's hold cells, which stay
over their aim and are listed in ``tb/pending``.
It wrote all twelve constraint files and passed their check, but the
views' check of ``ccdb23e`` stopped ``make handoff`` on the register
difference that ``d015066`` then took out of the comparison.
``make handoff-views`` with that check, on the same build folder, then
passed and wrote ``build/handoff/`` (``runs/release_1_2.rst``).
Later commits move the router's own repair options into
``tools/pnr_options.tcl``, and their layout stages write the same DEF
files from the same inputs.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The table gives the targets of release 1.2, commit ``d015066``, against
its figures, as the README gave them while it was the current release.
A figure below belongs to the release that its row names, and comes from
the run that its last column names.
The clean run of release 1.2 is the clean ``make handoff`` of commit
``ccdb23e`` above.
A row that release 1.2 shares with earlier releases may name the run of
record, the ``make signoff`` of commit ``eb70ab8`` that signed off
release 1.0, or CI of that commit.

.. list-table::
   :header-rows: 1

   * - Target
     - Release
     - Limit
     - Measured
     - Run
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz
     - 1.2
     - 0 ps
     - lane +21.8 ps, top +56.4 ps; +10.4 ps flat across both levels
     - clean run of release 1.2 (sign-off ``slack``, ``make check-flat-timing``)
   * - hold at SS and FF
     - 1.2
     - 0 ps
     - lane +8.5 ps, top +4.6 ps (both at FF); +6.0 ps flat at FF
     - clean run of release 1.2
   * - uncertainty
     - 1.0 to 1.2
     - setup 32 ps, hold 10 ps
     - as constrained in both modes of both levels
     - run of record (sign-off ``sdc``)
   * - operand bus input delay
     - 1.2
     - 480 ps
     - setup +51.4 ps at SS; hold +37.4 ps at SS and +13.8 ps at FF with
       the driving cell, +6.6 ps at FF and +10.1 ps at TT with an ideal
       edge
     - clean run of release 1.2 (``scripts/port_groups.tcl`` on its final
       top; ``make check-view-budgets``)
   * - result bus output delay
     - 1.2
     - 430 ps
     - setup +187.7 ps and hold +68.9 ps at SS; hold +33.0 ps at FF
     - clean run of release 1.2 (``scripts/port_groups.tcl`` on its final
       top)
   * - control port
     - 1.2
     - 5 ns each way
     - setup +4,738 ps in and +4,750 ps out at SS; hold +2.5 ps in with an
       ideal edge and +56.0 ps out at FF
     - clean run of release 1.2 (``scripts/port_groups.tcl`` on its final
       top)
   * - lane latency, pins to pins
     - 1.0 to 1.2
     - at most 7 cycles
     - 7 cycles
     - bench, every result's cycle
   * - dependent operation takes the rounded result on the next cycle
     - 1.0 to 1.2
     - distance 1
     - at distance 1 to 4 in every lane
     - bench ``chains``, ``window``
   * - operations per cycle, sustained FMA64
     - 1.0 to 1.2
     - 1.0
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``workload``
   * - FP8 products per cycle, sustained DOT8
     - 1.0 to 1.2
     - 64
     - 64
     - bench ``dot8``
   * - sender slots lost per stalled cycle
     - 1.0 to 1.2
     - 1 (interface document)
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``stalls``
   * - stall register to every lane's clock-gate enables
     - 1.2
     - within one cycle
     - met: every path into the lanes has at least +277.3 ps flat at SS
     - clean run of release 1.2 (``make check-flat-timing``)
   * - idle standard-cell power
     - 1.2
     - at most 15% of full load
     - 1.44% at TT, 4.60% at SS
     - clean run of release 1.2 (``make check-power-ratios``, ``-ss``)
   * - partial load, two lanes of DOT8
     - 1.2
     - at most 35% of full load
     - 22.17% at TT, 24.67% at SS
     - clean run of release 1.2 (``make check-power-ratios``, ``-ss``)
   * - flops behind clock gates
     - 1.2
     - at least 90%
     - 99.55% of 27,059 flops, the eight spare flops of each level among the ungated
     - clean run of release 1.2 (``make check-gating-share``)
   * - SLVT cells
     - 1.2
     - at most 32%
     - 15.08% of 295,190 standard cells, spares included
     - clean run of release 1.2 (``make check-vt-mix``)
   * - lane starting utilization
     - 1.0 to 1.2
     - 54%
     - 53.5% in the outline frozen at 54%
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - lane outline and pins
     - 1.0 to 1.2
     - about 3:2, pins on the long edge facing the spine
     - 107.082 x 72.36 um (1.48:1), every signal pin on M5 on the north
       edge
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - free M6 over each lane
     - 1.0 to 1.2
     - one third of the tracks
     - the middle third of M6 is free and open in the abstract
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - channels between tiles
     - 1.0 to 1.2
     - at most 10 um
     - 6.10 um
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - top layers
     - 1.0 to 1.2
     - signals up to M7, power on M8 and M9
     - no signal net above M7, no supply above M9
     - run of record (sign-off ``routing``)
   * - static IR drop, lane share
     - 1.2
     - 1.0% of each rail
     - VDD 0.56%, VSS 0.55%
     - clean run of release 1.2 (sign-off ``ir``)
   * - static IR drop, top share
     - 1.2
     - 2.0% of each rail
     - VDD 0.85%, VSS 0.71%
     - clean run of release 1.2 (sign-off ``ir``)
   * - die area at RTL freeze
     - 1.0 to 1.2
     - lane 7,749 um2, top 87,361 um2
     - lane 7,748.5 um2, top 87,360.5 um2
     - run of record (sign-off ``goals``)
   * - lane cells
     - 1.2
     - about 27,000 (estimate)
     - 30,419 synthesized, 33,545 placed, and 160 spare cells
     - clean run of release 1.2
   * - top's own cells
     - 1.2
     - about 15,000 (estimate)
     - 16,745 synthesized, 25,390 placed, and 160 spare cells
     - clean run of release 1.2
   * - whole cluster
     - 1.2
     - about 231,000 placed (estimate)
     - 293,750 standard cells placed, and 1,440 spare cells
     - clean run of release 1.2 (``make check-cell-budget``)
   * - mutants caught, all / control
     - 1.2
     - 85% / 70%
     - lane 93.3% / 100%, top 90% / 90%
     - clean run of release 1.2 (sign-off ``mutants``)
   * - coverage, lines / branches
     - 1.2
     - 90% / 90%
     - lane 99.1% / 99.2%, top 99.4% / 99.5%
     - clean run of release 1.2 (sign-off ``coverage``)
   * - scan shift and reset
     - 1.2
     - every chain shifts, no unknown control output after reset
     - 5 chains of 26,983 scan flops shift 64 bits clean; no unknown output
     - clean run of release 1.2 (``make check-scan-shift``, ``check-reset-xprop``)
   * - sign-off verdict
     - 1.2
     - SIGNOFF PASS at each level
     - SIGNOFF PASS on the lane (27 checks) and the top (29 checks), with ``--record`` renewing ``runs/signoff.csv``
     - clean run of release 1.2
   * - full-load standard-cell power and leakage
     - 1.2
     - at most release 1.1 (167.28 mW TT, 146.32 mW SS), less leakage
     - 157.96 mW at TT and 134.68 mW at SS; leakage 0.619 mW and 4.406 mW (release 1.1: 0.973 and 6.478 mW)
     - clean run of release 1.2 (``make check-power-ratios``, ``-ss``)
   * - top's own cells and the cluster, spares aside
     - 1.2
     - 25,500 and 300,000
     - top 25,390, cluster 293,750; the top's ``placed_cells`` 25,550 with its spares, against a goal of 25,660
     - clean run of release 1.2 (``make check-cell-budget``, sign-off ``goals``)
   * - top's hold buffers and delay cells
     - 1.2
     - at most 600
     - missed: 1,800, of them 1,382 delay cells on operand ports (``tb/pending``, ``runs/operand_hold.rst``)
     - clean run of release 1.2 (``make check-cell-budget``; ``tb/pending``)
   * - operand hold through the views with an ideal edge
     - 1.2
     - met at FF and TT
     - met: +7.1 ps at FF, +11.1 ps at TT and +13.7 ps at SS through the
       views
     - clean run of release 1.2 (``make check-view-budgets``)
   * - cells without a load, spares aside
     - 1.2
     - none
     - none at any stage of either level; release 1.1 has 5 in the lane and 5 in its top (``runs/loadless.rst``)
     - clean run of release 1.2 (every stage stops on one)
   * - spare cells
     - 1.2
     - at most 1% of each level
     - 160 at each level, 0.47% of the lane's cells and 0.63% of the top's
     - clean run of release 1.2

Open points of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Open rows are kept in ``tb/pending``, the one list that the sign-off
command reads.
None of the points below is a sign-off item.

* The top carries 1,800 hold cells against the aim of at most 600
  (``tb/pending``): 1,382 delay cells on operand ports and 418 buffers,
  194 of them on IR's path to the column's feeders.
  The operand capture registers and the feeders behind them are three
  quarters of the registers that the mean clock arrival is taken over,
  so an earlier branch of the tree moves the reference register with
  them (``runs/operand_hold.rst``).
* The lane's repair at normal effort was chaotic: removing four dead
  buffers at the stitch moved its closure after the tree from -0.4 to
  -16.8 ps.
  High effort closes it with margin, but rebuilds 13,659 cones of logic,
  and sign-off's equivalence checks of the lane take about 500 s.
* The top's own cells are 25,390 against the aim of 25,500, and small
  changes of its flow moved the count by up to 140 cells in the trials.
* The lane keeps 8.5 ps of hold at FF at sign-off (9.9 ps in release
  1.0), with the flow's margin of 10 ps.
* The hand-off constraints are written after sign-off, from its
  extraction, by the open timer that sign-off runs, because the router
  chose other reference registers (``tools/README.rst``).

Release 1.1
-----------

Release 1.1 is commit ``732934d``.
It adds the read-only register ``RESULT_COUNT`` at address 0x05, the
number of results that writeback has taken, modulo 2^32, which equals
``OP_COUNT`` whenever the cluster is empty.
Release 1.0's RTL, bench, constraints and layout scripts are unchanged.
The RTL and bench changes were patches in ``eco/`` of its commit, which
make applied to a copy, and HEAD holds them folded into ``rtl/`` and
``tb/``.
The top of release 1.1 is made by an ECO stage on the routed top of
release 1.0 (``flow/cluster/eco.tcl``), with the lane of release 1.0
(``runs/eco_1_1.rst``).
The stage adds 191 cells and removes six (a tie cell and its five
buffers, which drove nothing), moves and resizes no start cell, and
reroutes 263 nets.
Its own sign-off configuration, ``signoff/vfma_cluster_eco.toml``,
includes the same locked limits, freezes ports, pins, pin order,
outline, placement and clock tree against the top of release 1.0, and
sets the ECO's targets as goals.
The record of the stage, its trials and every port group's slack in
both releases is ``runs/eco_1_1.rst``, with the layout picture of the
release 1.1 top (``runs/vfma_cluster_eco.png``) and a picture of the
changed window.

The clean ``make handoff`` of ``732934d`` (22:37 to 00:05 UTC), with
the release bars and into an empty build folder, rebuilt the final DEF
of release 1.0's lane and top with the checksums of
``runs/release_1_0.rst``, gave the ECO top the DEF of the development
build, and wrote the views of release 1.1 into ``build/handoff_1_1/``,
with the lane's files equal to those of release 1.0.
It passed the sign-off command's release bars at all three levels, with
SIGNOFF PASS on the lane (28 checks), the top of release 1.0 (30) and
the top of release 1.1 (31), and every own check on both tops, in 87
minutes (``runs/eco_1_1.rst``).
A clean clone of ``732934d`` passed CI (``.ci/run``) with 9 passed, the
patched bench of release 1.1 among them, in 1,085 s.

Release 1.1 listed two misses against the aim that no port's slack get
worse, with their figures and causes, as open rows of its commit, and
they stand among the open points below.

.. list-table::
   :header-rows: 1

   * - Target
     - Release
     - Limit
     - Measured
     - Run
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz
     - 1.1
     - 0 ps
     - lane +9.9 ps, top +69.4 ps (the new counter's carry chain, the path of
       release 1.0 keeps +85.3 ps), +2.6 ps flat across both levels
     - clean run of release 1.1 (sign-off ``slack``, ``make checks-eco``)
   * - hold at SS and FF
     - 1.1
     - 0 ps
     - lane +9.9 ps, top +3.9 ps (both at FF), +5.1 ps flat at FF
     - clean run of release 1.1
   * - uncertainty
     - 1.0 to 1.2
     - setup 32 ps, hold 10 ps
     - as constrained in both modes of both levels
     - run of record (sign-off ``sdc``)
   * - operand bus input delay
     - 1.1
     - 480 ps
     - ``make eco-port-groups``: setup +81.9 ps at SS, hold -4.6 ps at FF
       and -1.8 ps at TT with an ideal edge (release 1.0 there: +82.1,
       -4.1 and -1.3 ps), the same as release 1.0 with its reference
       register held
     - ``runs/eco_1_1.rst``
   * - result bus output delay
     - 1.1
     - 430 ps
     - ``make eco-port-groups``: setup +184.7 ps at SS, hold +35.2 ps at FF
       (release 1.0 there: +184.6 and +36.0 ps)
     - ``runs/eco_1_1.rst``
   * - control port
     - 1.1
     - 5 ns each way
     - ``make eco-port-groups``: setup +4,740.4 ps in and +4,746.3 ps out
       at SS (release 1.0 there: +4,740.4 and +4,751.2 ps), hold +2.3 ps
       in with an ideal edge at FF
     - ``runs/eco_1_1.rst``
   * - lane latency, pins to pins
     - 1.0 to 1.2
     - at most 7 cycles
     - 7 cycles
     - bench, every result's cycle
   * - dependent operation takes the rounded result on the next cycle
     - 1.0 to 1.2
     - distance 1
     - at distance 1 to 4 in every lane
     - bench ``chains``, ``window``
   * - operations per cycle, sustained FMA64
     - 1.0 to 1.2
     - 1.0
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``workload``
   * - FP8 products per cycle, sustained DOT8
     - 1.0 to 1.2
     - 64
     - 64
     - bench ``dot8``
   * - sender slots lost per stalled cycle
     - 1.0 to 1.2
     - 1 (interface document)
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``stalls``
   * - stall register to every lane's clock-gate enables
     - 1.1
     - within one cycle
     - met: every path into the lanes has at least +222 ps flat at SS
     - clean run of release 1.1 (``make checks-eco``)
   * - idle standard-cell power
     - 1.1
     - at most 15% of full load
     - 1.55% at TT, 5.77% at SS
     - clean run of release 1.1 (``make checks-eco``)
   * - partial load, two lanes of DOT8
     - 1.1
     - at most 35% of full load
     - 22.81% at TT, 26.07% at SS
     - clean run of release 1.1 (``make checks-eco``)
   * - flops behind clock gates
     - 1.1
     - at least 90%
     - 99.81% of 26,987 flops
     - clean run of release 1.1 (``make checks-eco``)
   * - SLVT cells
     - 1.1
     - at most 32%
     - 27.43% of 306,754 standard cells
     - clean run of release 1.1 (``make checks-eco``)
   * - lane starting utilization
     - 1.0 to 1.2
     - 54%
     - 53.5% in the outline frozen at 54%
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - lane outline and pins
     - 1.0 to 1.2
     - about 3:2, pins on the long edge facing the spine
     - 107.082 x 72.36 um (1.48:1), every signal pin on M5 on the north
       edge
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - free M6 over each lane
     - 1.0 to 1.2
     - one third of the tracks
     - the middle third of M6 is free and open in the abstract
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - channels between tiles
     - 1.0 to 1.2
     - at most 10 um
     - 6.10 um
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - top layers
     - 1.0 to 1.2
     - signals up to M7, power on M8 and M9
     - no signal net above M7, no supply above M9
     - run of record (sign-off ``routing``)
   * - static IR drop, lane share
     - 1.0 and 1.1
     - 1.0% of each rail
     - VDD 0.57%, VSS 0.55%
     - run of record (sign-off ``ir``)
   * - static IR drop, top share
     - 1.1
     - 2.0% of each rail
     - VDD 0.90%, VSS 0.77%
     - clean run of release 1.1 (sign-off ``ir``)
   * - die area at RTL freeze
     - 1.0 to 1.2
     - lane 7,749 um2, top 87,361 um2
     - lane 7,748.5 um2, top 87,360.5 um2
     - run of record (sign-off ``goals``)
   * - lane cells
     - 1.0 and 1.1
     - about 27,000 (estimate)
     - 30,419 synthesized, 34,921 placed
     - run of record
   * - top's own cells
     - 1.1
     - about 15,000 (estimate)
     - 16,742 synthesized from the patched RTL, 27,386 placed
     - clean run of release 1.1
   * - whole cluster
     - 1.1
     - about 231,000 placed (estimate)
     - 306,754 standard cells placed
     - clean run of release 1.1 (``make checks-eco``)
   * - mutants caught, all / control
     - 1.1
     - 85% / 70%
     - top 90% / 90% with the patched bench
     - clean run of release 1.1 (sign-off ``mutants``)
   * - coverage, lines / branches
     - 1.1
     - 90% / 90%
     - top 99.4% / 99.5% with the patched bench
     - clean run of release 1.1 (sign-off ``coverage``)
   * - scan shift and reset
     - 1.1
     - every chain shifts, no unknown control output after reset
     - 5 chains of 26,983 scan flops shift 64 bits clean, no unknown
       output
     - clean run of release 1.1 (``make checks-eco``)
   * - sign-off verdict
     - 1.1
     - SIGNOFF PASS at each level
     - SIGNOFF PASS on the lane (28 checks) and the top of release 1.1
       (31 checks)
     - clean run of release 1.1
   * - ECO: start cells moved or resized
     - 1.1
     - none
     - 0 moved, 0 resized, and ports, pins, pin order, outline, placement
       and clock tree as in release 1.0 but for the listed changes
     - clean run of release 1.1 (sign-off ``frozen``, ``goals``)
   * - ECO: cells added
     - 1.1
     - at most 240, twice the 120 cells that the patch adds in synthesis
     - 191 added, 6 removed
     - clean run of release 1.1 (sign-off ``goals``)
   * - ECO: nets rerouted
     - 1.1
     - at most 360, three for each cell that the patch adds in synthesis
     - 263
     - clean run of release 1.1 (sign-off ``goals``)
   * - ECO: no port slack worse than in release 1.0
     - 1.1
     - none worse
     - missed: control response setup -4.9 ps at SS, result setup -0.2 ps,
       control request setup -0.1 ps, with release 1.0's reference
       register held (open rows of ``732934d``)
     - ``runs/eco_1_1.rst``

Open points of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane meets setup by 9.9 ps alone and the cluster by 2.6 ps flat.
  The gap lies inside the lanes (the final stage's extraction and gates
  timed as switching together), not at a port budget.
* Hold at the top is +3.9 ps at sign-off with a 5 ps repair margin, and
  3,248 of the top's 3,844 hold buffers sit on operand inputs, whose zero
  minimum input delay at the mean arrival meets the 5% derate on about
  250 ps of clock at FF (``runs/cell_recovery.rst``).
  The README of release 1.0 gave 2,168 of 2,288, the counts of the
  earlier layout of ``runs/top_hold.rst``.
* The operand inputs meet hold only with the constraints' driving cell,
  and miss by 1.3 ps at TT and 4.1 ps at FF with an ideal edge, as the
  top's timing views give it (``runs/handoff_views.rst``).
* The first global route of the top overflows 10 gcells by one track;
  detailed routing clears them.
* Four kinds of mutant survive in some draws and are argued invisible in
  ``tb/README.rst``; two more are proved unchanged for one step of the
  loop under conditions that stay argued, and the equivalence checker
  left both undecided in the whole lane.
* The top's grid puts an M7 pair on each lane's centre line partly
  because the drop analysis feeds a lane at the middle of each supply
  pin.
* The committed constraints use procedures that the sign-off command
  installs.
  The hand-off writes self-contained constraints that name one reference
  register, chosen with all three corners loaded, where sign-off chooses
  one in each corner's session, so output slack read with them differs
  by the shared clock path's credit, up to 15.7 ps at the top at FF.
  Release 1.2 writes a file for each corner with sign-off's register
  (``runs/handoff_sdc.rst``).
* The scan outputs are tied low in the RTL and were buffered before the
  chains were stitched, which left a tie cell with five dead buffers at
  the top and four dead buffers in every lane, and the clock tree builder
  left three leaf buffers without sinks at the top.
  Release 1.1 removes the top's tie cell and its buffers.
  The lanes' buffers stay with the lane of release 1.0, and the top's
  clock buffers stay because removing them reroutes two branches of the
  tree.
  Release 1.2 has no cell without a load at either level
  (``runs/loadless.rst``).
* In release 1.1 the ECO's new wires cost the control response 4.9 ps of
  setup at SS, and the result and control request groups 0.1 to 0.2 ps,
  with release 1.0's reference register held.
  Through the views, release 1.1 counts from another reference register,
  so the operand hold with an ideal edge reads -4.6 ps at FF and -1.8 ps
  at TT, while the paths are those of release 1.0 (open rows of
  ``732934d``).
* The bench can't see in which cycle ``RESULT_COUNT`` counts a result,
  only bound a read between request and acknowledge, and its ``random``
  run has no stalls.

Release 1.0
-----------

Release 1.0 is commit ``c84a215``.
It contains the RTL of both levels and its testbench, the reference
model, the constraints of ``func`` and ``shift``, the synthesis and layout
scripts with the lane's ECO stage, the sign-off configurations and the
documents in ``doc/``.
``make handoff`` builds from it the GDS, abstract, netlist, Liberty and
SPEF at SS, TT and FF of each level, the constraints, and the power
reports of the idle, partial-load and full-load runs at TT and SS, as
``doc/integration.rst`` lists them.

Both levels are signed off in one run of record: ``make signoff`` from
a fresh clone of commit ``eb70ab8`` into an empty build folder gave
SIGNOFF PASS on the lane and on the top, with the ``record`` check
comparing both levels' figures against ``runs/signoff.csv``, and every
one of the project's own checks passed (``runs/signoff_of_record.rst``,
90 minutes).
Both levels pass the sign-off command's release bars.
The release was named after a clean ``make handoff`` of ``c84a215``
with those bars rebuilt the same layouts and gave every figure of
release 1.0 in the table below (``runs/release_1_0.rst``,
``runs/handoff_views.rst``).
Later commits keep its RTL, constraints, layout scripts and make
targets, so ``make signoff`` still rebuilds its databases, and the clean
run of release 1.1 rebuilt both levels with the same final DEF files
(``8e11d78e1bbd`` and ``16229fdf94d8``).

.. list-table::
   :header-rows: 1

   * - Target
     - Release
     - Limit
     - Measured
     - Run
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 933 MHz
     - 1.0
     - 0 ps
     - lane +9.9 ps, top +85.3 ps; +2.6 ps flat across both levels
     - run of record (sign-off ``slack``, ``make check-flat-timing``)
   * - hold at SS and FF
     - 1.0
     - 0 ps
     - lane +9.9 ps, top +3.9 ps (both at FF); +5.1 ps flat at FF
     - run of record
   * - uncertainty
     - 1.0 to 1.2
     - setup 32 ps, hold 10 ps
     - as constrained in both modes of both levels
     - run of record (sign-off ``sdc``)
   * - operand bus input delay
     - 1.0
     - 480 ps
     - setup +85.3 ps at SS (``op_opcode[17]`` to the issue wait, the
       top's worst path); hold +4.1 ps at SS and -4.1 ps at FF with an
       ideal edge
     - run of record (sign-off ``slack``; ``runs/handoff_views.rst``)
   * - result bus output delay
     - 1.0
     - 430 ps
     - setup +232.9 ps and hold +116.6 ps at SS; at FF no output holds
       less than +56.1 ps
     - run of record (sign-off ``slack``)
   * - control port
     - 1.0
     - 5 ns each way
     - setup +4,753 ps in and +4,740 ps out at SS; hold +2.3 ps in with
       an ideal edge and +56.1 ps out at FF
     - run of record (sign-off ``slack``; ``runs/handoff_views.rst``)
   * - lane latency, pins to pins
     - 1.0 to 1.2
     - at most 7 cycles
     - 7 cycles
     - bench, every result's cycle
   * - dependent operation takes the rounded result on the next cycle
     - 1.0 to 1.2
     - distance 1
     - at distance 1 to 4 in every lane
     - bench ``chains``, ``window``
   * - operations per cycle, sustained FMA64
     - 1.0 to 1.2
     - 1.0
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``workload``
   * - FP8 products per cycle, sustained DOT8
     - 1.0 to 1.2
     - 64
     - 64
     - bench ``dot8``
   * - sender slots lost per stalled cycle
     - 1.0 to 1.2
     - 1 (interface document)
     - 1.0 at ``QUEUE_DEPTH`` 1 and 2
     - bench ``stalls``
   * - stall register to every lane's clock-gate enables
     - 1.0
     - within one cycle
     - met: every path into the lanes has at least +222 ps flat at SS
     - run of record (``make check-flat-timing``)
   * - idle standard-cell power
     - 1.0
     - at most 15% of full load
     - 1.55% at TT, 5.77% at SS
     - run of record (``make check-power-ratios``, ``-ss``)
   * - partial load, two lanes of DOT8
     - 1.0
     - at most 35% of full load
     - 22.77% at TT, 26.04% at SS
     - run of record (``make check-power-ratios``, ``-ss``)
   * - flops behind clock gates
     - 1.0
     - at least 90%
     - 99.81% of 26,955 flops
     - run of record (``make check-gating-share``)
   * - SLVT cells
     - 1.0
     - at most 32%
     - 27.44% of 306,569 standard cells
     - run of record (``make check-vt-mix``)
   * - lane starting utilization
     - 1.0 to 1.2
     - 54%
     - 53.5% in the outline frozen at 54%
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - lane outline and pins
     - 1.0 to 1.2
     - about 3:2, pins on the long edge facing the spine
     - 107.082 x 72.36 um (1.48:1), every signal pin on M5 on the north
       edge
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - free M6 over each lane
     - 1.0 to 1.2
     - one third of the tracks
     - the middle third of M6 is free and open in the abstract
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - channels between tiles
     - 1.0 to 1.2
     - at most 10 um
     - 6.10 um
     - CI of ``eb70ab8`` (``make check-floorplan``)
   * - top layers
     - 1.0 to 1.2
     - signals up to M7, power on M8 and M9
     - no signal net above M7, no supply above M9
     - run of record (sign-off ``routing``)
   * - static IR drop, lane share
     - 1.0 and 1.1
     - 1.0% of each rail
     - VDD 0.57%, VSS 0.55%
     - run of record (sign-off ``ir``)
   * - static IR drop, top share
     - 1.0
     - 2.0% of each rail
     - VDD 0.90%, VSS 0.77%, SRAMs at 3 mW and lanes at their own power
     - run of record (sign-off ``ir``)
   * - die area at RTL freeze
     - 1.0 to 1.2
     - lane 7,749 um2, top 87,361 um2
     - lane 7,748.5 um2, top 87,360.5 um2
     - run of record (sign-off ``goals``)
   * - lane cells
     - 1.0 and 1.1
     - about 27,000 (estimate)
     - 30,419 synthesized, 34,921 placed
     - run of record
   * - top's own cells
     - 1.0
     - about 15,000 (estimate)
     - 16,622 synthesized, 27,201 placed
     - run of record
   * - whole cluster
     - 1.0
     - about 231,000 placed (estimate)
     - 306,569 standard cells placed
     - run of record (``make check-vt-mix``)
   * - mutants caught, all / control
     - 1.0
     - 85% / 70%
     - lane 93.3% / 100%, top 90% / 90%; top at ``QUEUE_DEPTH`` 2 90% /
       90%
     - run of record (sign-off ``mutants``); ``runs/depth2_bench.rst``
   * - coverage, lines / branches
     - 1.0
     - 90% / 90%
     - lane 99.1% / 99.2%, top 99.4% / 99.5%; top at ``QUEUE_DEPTH`` 2
       99.4% / 99.5%
     - run of record (sign-off ``coverage``); ``runs/depth2_bench.rst``
   * - scan shift and reset
     - 1.0
     - every chain shifts, no unknown control output after reset
     - 5 chains of 26,951 scan flops shift 64 bits clean; no unknown
       output
     - run of record (``make check-scan-shift``, ``check-reset-xprop``)
   * - sign-off verdict
     - 1.0
     - SIGNOFF PASS at each level
     - SIGNOFF PASS on the lane (28 checks) and the top (30 checks)
     - run of record

The review findings DR-31 to DR-34 of ``doc/design_review.rst`` cover
the top's hold buffers (``runs/top_hold.rst``), the lane budgets against
flat timing (``runs/lane_budgets.rst``), the untested settings and the
two argued mutants, and ``runs/flat_hold.rst`` records the clock-pin
delays that brought the lanes level with the spine.
The open points of release 1.0 are listed with those of release 1.1.

Building releases 1.2 and 1.3
-----------------------------

HEAD holds the RTL and bench of release 1.3, with ``COUNT_FREEZE`` in
``rtl/`` and ``tb/``, and builds release 2.0.
Releases 1.2 and 1.3 are both built from commit ``1acedf6``: its
``make handoff`` lays out and signs off the lane and the release 1.2 top,
makes the release 1.3 top from it by the metal-only ECO, and writes the
views of both tops (``runs/release_1_3.rst``).

That commit was signed off again against the locked limits of the
1000 MHz grade, in a clone of ``1acedf6`` with those limits and the
patched bench copied in, on the build folder of its run of record, with
``--only lock,design,bench,sdc,slack``.
Every level failed the ``sdc`` check, since its constraints give
``core_clk`` a period of 1.0718 ns where the grade allows at most
1.000 ns.
The lane and the release 1.2 top also failed the bench's ``control``
run, whose read of ``LANE_DISABLE`` expects the ``COUNT_FREEZE`` bit
that their RTL lacks (``expected 0000015a, got 0000005a``).
The release 1.3 top passed all 16 bench items, and every level passed
``slack``, which times each level against its own constraints at
933 MHz.
Neither release is signed off at 1000 MHz.

Building releases 1.0 and 1.1
-----------------------------

Each of releases 1.0 and 1.1 is built from its own commit, in a worktree
of its own, and the clean run of ``732934d`` rebuilt both from that one
commit:

.. code-block:: sh

   git worktree add ../vfma-1.1 732934d      # or c84a215 for release 1.0
   cd ../vfma-1.1
   make signoff                               # make handoff for the views
