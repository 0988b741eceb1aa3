Layout runs
===========

Each row is one run of the layout flow on the netlist that synthesis made
from the RTL of that time.
Timing is the placement stage's report at SS with the functional
constraints and ideal clocks, so hold is read before the clock tree and
says little yet.
Neither level has been routed, so overflow comes from a trial global
route of the placed database, run outside the flow, and there is no DRC
count.

==========================  ============  =============  ========  ========  =========  ========  ==========  =============================================
Run                         Level         Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area
==========================  ============  =============  ========  ========  =========  ========  ==========  =============================================
`lane_first_placement`_     vfma_lane     placed         -471.8    -86,156   -12.4      0, trial  not routed  3,674 um2, 59.3% of the core
`cluster_first_placement`_  vfma_cluster  placed         -217.4    -26,857   -4.1       0, trial  not routed  3,818 um2 of cells, 40.2% of the spine's rows
==========================  ============  =============  ========  ========  =========  ========  ==========  =============================================

The floorplan check (``make check-floorplan``) passed every item on both
placed levels.
On a copy of the placed lane's DEF with ``in_a[5]`` moved to the south
edge it failed as it should, with
``FAIL pins  354 signal pins, 1 off the north edge or off M5 {in_a[5]}``
and exit status 1.

The pictures ``vfma_lane.png`` and ``vfma_cluster.png`` show the placed
levels of these runs.

.. _lane_first_placement: lane_first_placement.rst
.. _cluster_first_placement: cluster_first_placement.rst
