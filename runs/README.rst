Layout runs
===========

Each row is one run of the layout flow on the netlist that synthesis made
from the RTL of that time, at the last stage it reached.
Setup and hold are the flow's own reports at SS (hold at FF once the
tree is built) with the functional constraints; placed rows use ideal
clocks.
Overflow is the global router's, and DRC the detailed router's count.
None of these is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `lane_first_placement`_
     - vfma_lane
     - placed
     - -471.8
     - -86,156
     - -12.4
     - 0, trial
     - not routed
     - 3,674 um2, 59.3%
   * - `cluster_first_placement`_
     - vfma_cluster
     - placed
     - -217.4
     - -26,857
     - -4.1
     - 0, trial
     - not routed
     - 3,818 um2 of spine cells
   * - `first_route`_ (lane)
     - vfma_lane
     - final
     - -396.8
     - -81,435
     - +10.25
     - 0
     - 0
     - 3,888 um2, 63%, 29,857 cells
   * - `first_route`_ (top)
     - vfma_cluster
     - final
     - -241.9
     - -46,928
     - +9.84
     - 0
     - 0
     - 58,929 um2, 79%, 32,962 cells
   * - `loop_closure`_ A
     - vfma_lane
     - final
     - +7.5
     - 0
     - +10.2
     - 0
     - 0
     - 4,282 um2, 62%
   * - `loop_closure`_ A
     - vfma_cluster
     - routing stopped
     - +58.0 (tree)
     - 0
     - +9.9
     - 0
     - 966
     - --
   * - `loop_closure`_ B
     - vfma_lane
     - final
     - -16.7
     - -130
     - +10.5
     - 0
     - 0
     - 4,266 um2, 61%
   * - `loop_closure`_ B
     - vfma_cluster
     - placed
     - +131.0
     - 0
     - +7.5
     - --
     - not routed
     - --
   * - `loop_closure`_ C
     - vfma_cluster
     - final
     - +113.7
     - 0
     - +10.0
     - 0
     - 0
     - --
   * - `loop_closure`_ D
     - vfma_lane
     - final
     - +7.5
     - 0
     - +10.2
     - 0
     - 0
     - 4,258 um2, 62%
   * - `loop_closure`_ D
     - vfma_cluster
     - final
     - +117.1
     - 0
     - +10.0
     - 0
     - 0
     - 64,459 um2 with the blocks, 79%
   * - `loop_closure`_ E
     - vfma_cluster
     - final
     - +117.1
     - 0
     - +3.1
     - 0
     - 0
     - --
   * - `lane_eco`_
     - vfma_lane
     - ECO on run B
     - -8.8
     - -13
     - +10.5
     - 0
     - 0
     - 250 cells changed, none added
   * - `lane_signoff_2`_
     - vfma_lane
     - final, after the ECO stage
     - +5.09
     - 0
     - +10.53
     - 0
     - 0
     - 4,494 um2, 61%, 107.1 x 72.4 um die
   * - `top_signoff_1`_
     - vfma_cluster
     - final
     - +46.20
     - 0
     - +10.06
     - 4 gcells
     - 0
     - 68,206 um2 with the blocks, 79%, 457.0 x 191.2 um die
   * - `top_hold`_
     - vfma_cluster
     - final
     - +51.23
     - 0
     - +5.06
     - 10 gcells
     - 0
     - 67,922 um2 with the blocks, 79%, 2,288 hold buffers
   * - `lane_budgets`_
     - vfma_lane
     - final, after the ECO stage
     - +3.14
     - 0
     - +10.22
     - 0
     - 0
     - 4,577 um2, 107.1 x 72.4 um die, 30.0% SLVT
   * - `flat_hold`_
     - vfma_cluster
     - final
     - +83.63
     - 0
     - +5.09
     - --
     - 0
     - two BUFx2 at most at each lane clock pin
   * - `signoff_of_record`_
     - both
     - final, sign-off
     - lane +9.9, top +85.3 ps (sign-off)
     - 0
     - lane +9.9, top +3.9 ps (sign-off)
     - --
     - 0
     - lane 7,748.5 um2, top 87,360.5 um2 die
   * - `eco_1_1`_
     - vfma_cluster, release 1.1
     - ECO, final, sign-off
     - +69.4 ps (sign-off)
     - 0
     - +3.9 ps (sign-off)
     - 3 gcells in the incremental route
     - 0
     - 87,360.5 um2 die, 191 cells added, 6 removed
   * - `loadless`_ (lane)
     - vfma_lane
     - final, after the ECO stage, from the grid of release 1.1
     - -10.03
     - -176
     - +10.46
     - 0
     - 0
     - 4,517 um2, 61%, no cell without a load
   * - `loadless`_ (top)
     - vfma_cluster
     - final, from the grid of release 1.1
     - +84.75
     - 0
     - +5.04
     - 5 gcells
     - 0
     - 68,038 um2 with the blocks, 79%, no cell without a load
   * - `release_1_2`_ (lane)
     - vfma_lane
     - final, after the ECO stage, release 1.2
     - +12.74
     - 0
     - +10.07
     - 1 gcell
     - 0
     - 4,485 um2, 61%, 33,545 cells and 160 spares, 16.4% SLVT
   * - `release_1_2`_ (top)
     - vfma_cluster
     - final, release 1.2
     - +51.39
     - 0
     - +6.05
     - 16 gcells
     - 0
     - 67,930 um2 with the blocks, 79%, 25,390 cells and 160 spares
   * - `release_1_3`_ (top)
     - vfma_cluster
     - final, after the metal-only ECO of release 1.3
     - +51.36
     - 0
     - +6.05
     - none: the ECO routes 30 nets in a scratch session
     - 0
     - as release 1.2, with 14 of the 160 spares taken
   * - `loop_2_0`_
     - vfma_lane
     - placed, at 1.000 ns
     - -28.2
     - -2,721
     - +1.4
     - not routed
     - not routed
     - 4,413 um2, 60%; 3,989.1 um2 synthesized
   * - `lane_flow_2_0`_
     - vfma_lane
     - final, the release 1.3 loop at 1.000 ns
     - -73.36
     - -3,762
     - +9.02
     - 0
     - 0
     - 27.3% SLVT of 33,192 cells
   * - `release_2_0`_ (lane)
     - vfma_lane
     - final, at 1.000 ns
     - +3.71
     - 0
     - +10.22
     - 2 gcells, resolved
     - 0
     - 4,462 um2, 61%, 33,712 cells
   * - `release_2_0`_ (top)
     - vfma_cluster
     - final, at 1.000 ns
     - +21.18
     - 0
     - +6.24
     - 9 gcells, resolved
     - 0
     - 25,228 top cells
   * - `design_faults_2_0`_ (lane, default price)
     - vfma_lane
     - final, at 1.000 ns
     - -14.07
     - -418
     - +10.11
     - 1 gcell edge, resolved
     - 0
     - 4,536 um2, 62%, 33,941 cells
   * - `design_faults_2_0`_ (lane, price 8)
     - vfma_lane
     - final, at 1.000 ns
     - -23.17
     - -1,614
     - +10.26
     - 4 gcell edges, resolved
     - 0
     - 4,614 um2, 63%, 34,841 cells
   * - `design_faults_2_0`_ (lane, and the clean run of ``0a285fb``)
     - vfma_lane
     - final, at 1.000 ns
     - +7.05
     - 0
     - +10.24
     - 1 gcell edge, resolved
     - 0
     - 4,840 um2, 66%, 36,901 cells
   * - `design_faults_2_0`_ (top, before the lane budgets' repair)
     - vfma_cluster
     - final, at 1.000 ns
     - +42.17
     - 0
     - +6.01
     - 5 gcell edges, resolved
     - 0
     - 25,205 top cells
   * - `release_2_0`_ (top, clean run of ``0a285fb``)
     - vfma_cluster
     - final, at 1.000 ns
     - +49.37
     - 0
     - +6.08
     - 5 gcell edges, resolved
     - 0
     - 25,104 top cells
   * - `reset_write_2_0`_ (top, clean run of ``2460589``)
     - vfma_cluster
     - final, at 1.000 ns
     - +56.76
     - 0
     - +6.35
     - 0, and 8 after repair, resolved
     - 0
     - 25,089 top cells
   * - `reset_write_2_0`_ (top, clean run of ``746c008``)
     - vfma_cluster
     - final, at 1.000 ns
     - +57.27
     - 0
     - +6.03
     - 0, and 3 after repair, resolved
     - 0
     - 25,076 top cells

The whole sign-off runs are recorded in `lane_signoff_1`_,
`lane_signoff_2`_ and `top_signoff_1`_, the top's first partial run in
`top_first_signoff`_, and the grids of both levels in
`lane_and_top_drop`_.
The rows of ``lane_signoff_2`` and ``top_signoff_1`` are the layouts of
RTL commit ``51ccd12``, on which both whole runs were made.
`top_hold`_ builds the same top again with fewer hold buffers, and
records where the top's added cells come from.
`lane_budgets`_ sets four lane budgets from the cluster timed flat,
`flat_hold`_ brings the lanes' registers level with the spine's, and
`signoff_of_record`_ is the one clean run that signs off both levels.
`loadless`_ removes the cells that the scan stitching and the top's tree
stage left without a load, and stops the stages on any that remain.
`cell_recovery`_ counts the cells of release 1.1 by stage and kind, with
the slack of the paths that they sit on, and tries the first changes
toward fewer cells and less leakage.
`operand_hold`_ records the top's clock plan and three attempts at fewer
hold cells on the operand inputs, `handoff_sdc`_ the hand-off
constraints for each corner, `release_1_2`_ the run of record of
release 1.2 with the trials that decided its layout, and `release_1_3`_
the run of record of release 1.3, the metal-only ECO of ``COUNT_FREEZE``.
`loop_2_0`_ restructures the accumulate loop for the 1000 MHz grade and
places the lane once with it, `lane_flow_2_0`_ closes the paths outside
the loop with threshold-voltage steps in the flow, `lane_budgets_2_0`_
measures the lane's port budgets on a 1000 MHz top, and `release_2_0`_
holds the whole runs of release 2.0.
`design_faults_2_0`_ records the mends of two design faults of release
2.0 with their tests, and the lane's layout again with them, and
`reset_write_2_0`_ the mend of a result written though never shown, the
loop synthesized alone, the feeders' clocks, and the clean run of
``746c008``, the run of record of release 2.0.

The cell counts of the first synthesis against the estimates, and the
choice of the queue depth, are in `first_synthesis`_.

The floorplan check (``make check-floorplan``) passed every item on both
placed levels in every run.
On a copy of the placed lane's DEF with ``in_a[5]`` moved to the south
edge it failed as it should, with
``FAIL pins  354 signal pins, 1 off the north edge or off M5 {in_a[5]}``
and exit status 1.

``vfma_cluster_1_3.png`` shows the release 1.3 top and
``vfma_cluster_1_3_window.png`` the window of its ECO, both from the run
of record of release 1.3; ``vfma_cluster_eco.png`` and
``vfma_cluster_eco_window.png`` are those of the ECO of release 1.1.
The pictures ``vfma_lane_1_2.png`` and ``vfma_cluster_1_2.png`` show
the final levels of the first clean run of release 1.2, of commit
``83833d1`` (``release_1_2.rst``), and ``vfma_lane_path_1_2.png`` and
``vfma_cluster_path_1_2.png`` the cells of each level's worst path at SS
in the flow's report, alone on the die with the blocks.
``make pictures`` writes the same four pictures of HEAD's layouts
without the suffix: ``vfma_lane.png``, ``vfma_cluster.png``,
``vfma_lane_path.png`` and ``vfma_cluster_path.png`` show the final
levels of release 2.0 from its clean run of ``746c008`` in
`reset_write_2_0`_.

.. _lane_first_placement: lane_first_placement.rst
.. _first_synthesis: first_synthesis.rst
.. _cluster_first_placement: cluster_first_placement.rst
.. _first_route: first_route.rst
.. _loop_closure: loop_closure.rst
.. _lane_eco: lane_eco.rst
.. _lane_signoff_1: lane_signoff_1.rst
.. _lane_signoff_2: lane_signoff_2.rst
.. _top_signoff_1: top_signoff_1.rst
.. _top_first_signoff: top_first_signoff.rst
.. _lane_and_top_drop: lane_and_top_drop.rst
.. _top_hold: top_hold.rst
.. _lane_budgets: lane_budgets.rst
.. _flat_hold: flat_hold.rst
.. _signoff_of_record: signoff_of_record.rst
.. _eco_1_1: eco_1_1.rst
.. _loadless: loadless.rst
.. _cell_recovery: cell_recovery.rst
.. _operand_hold: operand_hold.rst
.. _handoff_sdc: handoff_sdc.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _loop_2_0: loop_2_0.rst
.. _lane_flow_2_0: lane_flow_2_0.rst
.. _lane_budgets_2_0: lane_budgets_2_0.rst
.. _release_2_0: release_2_0.rst
.. _design_faults_2_0: design_faults_2_0.rst
.. _reset_write_2_0: reset_write_2_0.rst
