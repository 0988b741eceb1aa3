Two design faults of release 2.0
================================

Two faults were found in the RTL of release 2.0's first layout (commit
``50e3247``), both needing a new layout of both levels: an FMA64 sum near
the bottom of the normal range (DR-37) and the core reset's assertion into
the accumulator write path (DR-38).
The mends are commits ``fdaf27c`` and ``20b84cb``.

FMA64 sum of a tiny product and a subnormal addend
--------------------------------------------------

The far path fixed the result's place at the frame whenever the product's
exponent lay below -1022 and the addend was subnormal, because the order
of the two terms is then known only from the sign of their difference.
That difference lies below twice the smallest normal number, but a sum
of the same terms reaches [2^-1021, 2^-1020), and the fixed place dropped
its top bit.
The order-unknown case is now taken for an effective subtraction alone,
so that a sum takes the far path's one-place normalization.
The addend's subnormal flag already chose between operand C, an
accumulator and the forwarded result, so the one change covers every
source.

The lane's unit bench (``make unit-lane``) gained a directed set of 7,682
operations: the two failing cases below, 24 operand sets (17 of them with
the product below -1022 and the sum in [2^-1021, 2^-1020)), each with its
addend from operand C, the accumulator and the previous result at
distances 1 to 4, both signs and all eight rounding codes, and the
effective subtraction of the same operands.
The reference model gives every expected result.

.. code-block:: text

   slot 3042 (control 008 ... a 3ff8000000000000 b 000fffffffffffff c 000fffffffffffff ...):
       got 0007fffffffffffd flags 3, expected 0023fffffffffffe flags 1
   slot 3043 (control 002 ... a 202f643265933480 b 9fd722de8aa378fe c 0009f9d00f256455 ...):
       got 8000ac090cd1358e flags 3, expected 8020560486689ac7 flags 1

.. list-table::
   :header-rows: 1

   * - RTL
     - Operations
     - Passed
     - Failed
     - Lost to resets
   * - ``50e3247``
     - 13,560
     - 11,920
     - 1,634
     - 6
   * - ``fdaf27c``
     - 13,560
     - 13,554
     - 0
     - 6

Every failure on the earlier RTL lies in the new set: the two cases and
the 96 additions of each of the 17 operand sets in the window.
None of the 2,304 subtractions and none of the earlier random vectors
failed.
The bench runs one lane; the two cases were not run through the
cluster's own unit bench.

Core reset into the accumulator write path
------------------------------------------

The reset synchronizer clears its second stage as soon as ``core_rst_n``
falls, so the synchronized core reset falls at any point of a core
cycle.
The lanes register it at their pins, but the columns took it directly as
a synchronous reset on the result register, the write enables and the
half enables, and the write address came from a hazard register whose
gate the same reset opens.
The reset could therefore reach some result bits before an edge and the
write enable after it, so that the SRAM wrote a zeroed or partly zeroed
word at the next edge, or catch an enable in its aperture and leave it
metastable into the SRAM's gate.
A zero-delay simulation can't show this.

The columns now take the reset through one register of their own, as the
lanes do, so that the columns and the lanes enter the reset together, one
core edge after the queue, the hazard logic and the control registers.
The write address is registered in each column under that reset, and each
SRAM's gate closes from the columns' first reset edge, so that a word
entering the write path at that edge is never written.
``op_ready`` and ``res_valid`` fall at the same edge as before, and the
locked bench's ``core_reset`` run passes.

``make check-write-path-reset`` elaborates the top from its RTL and traces
every register and clock gate whose output reaches an SRAM's write pins or
its gate's enable through logic alone.
It fails when the reset synchronizer's output reaches the data input of
such a register, or such an enable, other than through one register whose
only input is the reset.

.. list-table::
   :header-rows: 1

   * - Input
     - Registers traced
     - Other clock gates
     - Taking the reset directly
     - Verdict
   * - RTL of ``50e3247``
     - 45
     - 13
     - 57
     - FAIL
   * - RTL of ``20b84cb``
     - 49
     - 12
     - 0
     - PASS
   * - fail case (the column register removed)
     - 48
     - 12
     - 64
     - FAIL, as it must

On the earlier RTL it names each column's ``write_enable``,
``write_halves``, ``result_data``, ``select_l2`` and stall copy, the
select and result gates, and the hazard logic's history gate.

Layout of the lane
------------------

The lane with the mended loop synthesized at 4,001.9 um2 (release 2.0's
first run: 3,989.1) and placed 47.5 ps short at SS, against 13.2 ps
before, with every failing end but 34 in the L6 loop.
The new gate takes registers and the forwarded addend's subnormal flag,
so it lies off the loop's latest paths, which run from the alignment
amounts through the adder, the one-place normalization and the round-up
bit's test for an all-ones significand.
The netlist as a whole came out differently, and the tree stage's setup
repair stopped 12.7 ps short with the report that room was not short but
further steps cost more than they gained at its price of 3% of area for
1% of the period (RSZ-9933).
The final stage ended 14.1 ps short, with 93 loop ends and 2 others
failing (``make end-groups-lane``):

.. code-block:: text

   other worst    -7.85 ps, total     -13.26 ps,     2 failing ends
   loop  worst    -9.50 ps, total    -403.39 ps,    93 failing ends

The tree stage's repair now prices 1% of the period at 20% of cell area
(``tools/README.rst``).
From the same placement, in the flow's reports at SS:

=============================  ================  ================  ================
Figure                         default price     price 8           price 20
=============================  ================  ================  ================
tree stage, setup              -12.7 ps          -24.6 ps          +10.5 ps
final stage, setup             -14.07 ps         -23.17 ps         +7.05 ps
final stage, hold              +10.11 ps         +10.26 ps         +10.24 ps
cell area                      4,536 um2, 62%    4,614 um2, 63%    4,840 um2, 66%
standard cells                 33,941            34,841            36,901
=============================  ================  ================  ================

The repair does not follow the price smoothly, since a price of 8 ended
further from the clock than the default, so only the price of 20 is
kept.
Most of the added cells are the repair's rebuilt logic (13,666 cells
against 6,872 at the default price).
At the price of 20 the lane costs 2,960 cells more than at the default price, and the
cluster's 320,312 standard cells in the clean run of ``0a285fb``
(``release_2_0.rst``) miss the budget of 300,000, which stays open in
``tb/pending`` (row ``cluster_cells``).
A run at the price of 20 that rebuilt each cone from its own leaves
alone (``-keep_cones 1``), to add fewer cells, left the tree stage
40.9 ps short and stopped at the ECO stage, whose threshold swaps took
SLVT to 32.18% of the lane's cells against the cap of 32%, so it was
not kept.

Lane budgets at the top
-----------------------

A clean run of commit ``56b10ff`` laid out and signed off both levels
(lane SIGNOFF OPEN with 23 passed, top SIGNOFF OPEN with 24 passed, every
open item the bench's ``control`` run), but ``make lane-budgets`` failed
on three groups:

.. code-block:: text

   group            delay       budget  delivered  arrival  worst pin            rule  result
   in_valid to in_c input max      270      260.5    272.0  u_lane6/in_valid SS   300  short
   stall            input max      380      416.2    433.2  u_lane1/stall SS      450  short
   scan_en scan_in  input max      500      516.9    525.1  u_lane1/scan_in[3] SS 550  short

The lanes' views time each input against the lane's own path alone, so
the top saw 165 ps of slack on the stall path at SS and its repair had
spent it on three small RVT buffers in a row (slews of 85 ps) between
the column's stall register and the lanes.
Flat timing still passed, with 165.2 ps of setup into the lanes.
The top's tree stage now gives every lane input a path delay that ends at
its budget less the check's 30 ps and 15 ps more, counted from its copy's
mean clock arrival, for one more setup repair, and takes the path delays
back after it (``flow/cluster/lane_budgets.tcl``).
On the same placement 28 of the 2,240 lane inputs were past their targets
before that repair and none after, and the check passed with stall at
242.2 ps, the operation inputs at 173.5 ps and ``scan_in`` at 408.7 ps.
The top's final stage gave +49.4 ps setup and +6.1 ps hold, against
+42.2 and +6.0 ps before.

Weaknesses
----------

* The column register samples a signal that falls asynchronously, so it
  can go metastable, with about one core cycle to resolve before the
  columns' flops and the SRAM gates use it. The lane's pin register has
  the same exposure.
* The read address still comes from a hazard register that takes the
  reset directly. A read changes no stored word, so the check leaves the
  read pins out.
* The check reads the elaborated RTL, not the final netlist. If the
  router copied the column register to share out its load, the check's
  rule of one register would need to accept the copies.
