Gaff-VFMA specification
=======================

Gaff-VFMA is the floating-point multiply-add cluster of one vector unit.
It takes one vector operation a cycle, three 512-bit operands wide, and
returns one 512-bit result a cycle.
Each of eight 64-bit lanes computes an FP64 fused multiply-add (FMA64), a
four-term FP16 dot product (DOT16) or an eight-term FP8 dot product
(DOT8), with an FP64 or FP32 addend.
The cluster is hardened in ASAP7 at 1000 MHz as two levels: the lane tile
``vfma_lane``, placed eight times, and the top ``vfma_cluster``, which
holds the tiles, a spine of shared logic and eight accumulator SRAMs.
Ports, registers and the outcome of colliding requests are given in the
interface document.

Release 1.0 is the design as first signed off.
Release 1.1 adds one read-only control register, ``RESULT_COUNT`` at
address 0x05, which counts the results taken by writeback modulo 2^32.
It is made as an ECO on the signed-off top, and the lane is that of
release 1.0.
Every accepted operation returns exactly one result, and the interface
document (Control port) states when ``RESULT_COUNT`` equals ``OP_COUNT``.
Release 1.3 adds ``COUNT_FREEZE``, bit 8 of ``LANE_DISABLE``, which holds
the three counters so that software can read them as one set during
traffic.
It is made in metal alone on the spare cells of the release 1.2 top, and
the lane is that of release 1.2.
Releases 1.0 to 1.3 run at 933 MHz.
Release 2.0 is the 1000 MHz grade, a new layout of both levels from the
function of release 1.3, whose accumulate loop chooses its addend at the
end of the cycle before (DR-36).

Numerics
--------

FMA64
~~~~~

The lane computes ``x = (-1)^np * a * b + (-1)^na * c`` exactly, where
``np`` and ``na`` are ``neg_prod`` and ``neg_add``, and rounds ``x`` once
to FP64 in the mode ``rm``, as IEEE 754 defines fused multiply-add.
Subnormal inputs and outputs are supported in full.

* A NaN result is the canonical quiet NaN ``0x7FF8000000000000``.
  The result is NaN when any input is NaN, when the product is an
  infinity times a zero, and when an infinite product meets an infinite
  addend of the other sign.
* ``invalid`` is raised for a signaling NaN input, for an infinity
  times a zero (whatever the addend, a quiet NaN included), and for an
  infinite product and an infinite addend of opposite signs.
* An exact zero sum of terms that are not both zero is +0, or -0 in RDN.
  A zero product plus a zero addend is -0 when both are -0, and in RDN
  when either is -0; otherwise +0.
* ``overflow`` and ``inexact`` are raised when the result, rounded as if
  the exponent range were unbounded, has a magnitude of 2^1024 or more.
  The result is then infinity in RNE and RMM, the largest finite number
  in RTZ, and infinity or the largest finite number by sign in RUP and
  RDN.
* Tininess is detected after rounding: ``underflow`` is raised when the
  result, rounded as if the exponent range were unbounded, is below
  2^-1022 in magnitude and the delivered result is inexact.
* ``inexact`` is raised when the delivered result differs from ``x``.

Dot products
~~~~~~~~~~~~

Element formats:

=======  ====  =========  ====  ===========================================================
Format   Bias  Exponent   Frac  Special codes
=======  ====  =========  ====  ===========================================================
FP16     15    5 bits     10    IEEE: exponent 31 is infinity or NaN, signaling when frac
                                bit 9 is 0
E4M3     7     4 bits     3     only ``S.1111.111`` is NaN (quiet); no infinity; max 448
E5M2     15    5 bits     2     IEEE: exponent 31 is infinity or NaN, signaling when frac
                                bit 1 is 0
FP32     127   8 bits     23    IEEE (the addend)
=======  ====  =========  ====  ===========================================================

A finite nonzero element is ``(-1)^s * m * 2^e``, with ``m = 1.f`` and
``e = exp - bias`` when it is normal, and ``m = 0.f`` and
``e = 1 - bias`` when it is subnormal.
Product ``k`` of two finite nonzero elements has the exponent
``ep_k = ea_k + eb_k`` and the significand ``ma_k * mb_k``, which lies in
[1, 4) for normal elements.
A product with a zero element is a zero of sign ``sa ^ sb ^ np``.

The window of an exponent ``E`` holds the weights ``2^(E+4)`` down to
``2^(E-27)``: 4 carry bits above the exponent's weight and 27 bits below
it, 32 bits in all.
``Ep`` is the largest ``ep_k`` of the nonzero products, and ``Ec`` the
exponent of the FP32 addend ``c`` when it is finite and nonzero, with the
sign ``sc ^ na``.
``E`` is the larger of ``Ep`` and ``Ec``, of those that exist.
Every nonzero product and the addend are aligned to ``E``, each term
loses the magnitude bits below the window of ``E`` (truncation toward
zero), and the signed truncated terms are added exactly to ``T``.
``T`` is rounded once to FP32 with round-to-nearest-even, subnormals
included, and overflows to infinity at 2^128.
The exponent of an addend that is a forwarded or accumulated result is
that of its rounded FP32 value.

Special cases, in this order:

* Any NaN element or a NaN addend gives the canonical quiet NaN
  ``0x7FC00000``.
  An infinity times a zero, two infinite products of opposite signs, or
  an infinite product and an infinite addend of opposite signs also
  give it.
* Otherwise an infinite product or addend gives the infinity of its
  sign.
* When no product is nonzero and the addend is zero, the result is -0
  if every product and the addend are -0, and +0 otherwise.
* When ``T`` is zero the result is +0.

``invalid`` is raised for a signaling NaN among the FP16 and E5M2
elements and the addend, and for each NaN case of the second line above.
``overflow``, ``underflow`` (tiny after rounding, and inexact) and
``inexact`` refer to the rounding of ``T`` alone: bits that the windows
drop raise no flag.
Note that a dot product can neither overflow nor underflow.
The products sum to less than 2^35, so an addend large enough to
overflow drops them below its window and the result is the addend
itself, and a nonzero ``T`` with any nonzero product is at least 2^-55.
The two flags are therefore always zero in dot mode.

Worked case (DOT8, E4M3 on both sides, addend ``0x47800000``, which is
2^16): with all sixteen elements ``0x0E`` (1.75 x 2^-6), each product is
3.0625 x 2^-12.
``E = Ec = 16``, whose window ends at 2^-11, so each product keeps
2^-11 and ``T = 2^16 + 2^-8``.
That is half an ulp of 2^16, which rounds to even, so the result is
``0x47800000`` with ``inexact``.
Truncating the products' sum as one term would have kept 12 x 2^-11 and
rounded up to ``0x47800001``.

Pipeline
--------

An operation passes these ranks, one a cycle when the cluster is not
stalled.
The operation's issue cycle ``t`` is the cycle in which it is in the
feeder register ``F``.

=====  =====================  ===========================================================
Rank   Cycle                  Work before the rank loads
=====  =====================  ===========================================================
IR     t - 1                  the spine's input register at the pins, or the queue's head,
                              where an operation may wait under the distance rule
F      t                      lane enables, the distance rule's selects, per column feeder
L1     t + 1                  the lane's input register at its pins
L2     t + 2                  unpack and classify, normalization of subnormal FP64
                              significands, Booth recoding, product exponents
L3     t + 3                  partial-product selection, the first three compressor
                              levels, the exponent max tree (``Ep``)
L4     t + 4                  the last FP64 compressor levels; in dot mode each
                              sub-product's own add, its alignment to ``Ep``, the
                              first level of the dot sum and that level's carries into
                              columns 1 to 28; ``acc_word`` at the pins
L5     t + 5                  the 106-bit product add, or in dot mode the products' sum
                              ``X`` with its correction table; addend select from
                              stage 4 sources, classification and alignment set-up
L6     t + 6                  the loop: the far, near and dot paths side by side, each
                              with its add, normalization and round decision, chosen at
                              the end, then the next operation's addend and alignment
L7     t + 7                  round increment, special values, pack, flags, result mux
RR     t + 8                  the spine's result register at the result pins
=====  =====================  ===========================================================

The FMA64 product reaches L5 normalized: its leading one is at bit 105
or 104 of the 106-bit significand product, with an exponent that may lie
below -2044 when an operand was subnormal, so the loop never shifts the
product.
The far path shifts the smaller of the two terms fully against the
larger, the product included where the addend dominates, and normalizes
by one place.
The near path serves an effective subtraction whose exponents lie within
two places, aligns by 0 to 2 places and normalizes fully from
leading zeros anticipated beside the add.
A subnormal addend never takes the near path.
The loop chooses the addend of the operation entering L5 at the end of
the cycle before, among the stage-4 addend, the result that it is
forming (the forward from L6) and the result in L6 (the forward from
L7), so that L5 holds that operation's alignment and effective
subtraction and no select lies ahead of the shifters.
The alignment against the result being formed is worked out for every
exponent that each path can give and chosen last, and that against the
result in L6 from its registers.
Both are valid only for an operation of the same shape, which is all
that the distance rule lets use them.

In dot mode each product enters the sum as a 33-bit term at the window
of ``Ep``, a negative product as the ones' complement of its magnitude,
so that ``X`` is their sum and ``n`` the count of negative products.
Truncating every product by ``s = E - Ep`` places on its own then gives
``floor(X / 2^s) - c[s] + n``, where ``c[s]`` is the number of carries
that the whole reduction sends into column ``s`` (at most 7).
Stage 4 registers ``c[s] - n`` in L5 for every ``s`` from 0 to 28.
The loop's dot path shifts ``X`` by ``s`` and adds the addend, with the
table's entry for ``s`` and the addend's round-up bit as a third term,
so the loop holds no product shifters; from ``s = 29`` no product term
is left.
A result whose round increment carries out of its significand stays in
L6 as an all-ones significand with its round-up bit and the exponent
before the carry.
An FMA64 operation adds both exactly, and a dot operation takes the
exponent after the carry for its window, since the loop forms the next
operation's set-up for both exponents and chooses by the carry.

An operation sent at the pins in cycle ``t - 2`` is in IR in ``t - 1``
and shows its result in ``t + 8``, ten cycles after it was sent.
The lane's latency from its input pins (L1 loads at the end of ``t``)
to its output pins (L7) is seven cycles.

Rank L6 holds a result in the loop's form: sign, exponent, significand
truncated to the result's precision, a round-up bit and class bits
(zero, subnormal, infinity, NaN, overflowed), with its flags.
Rank L5 holds, beside the stage-4 addend, the forwarded addend in the
same form and the alignment of its operation against the addend that
it takes.
Rank L7 holds the packed, rounded result word and its flags.
The held result H7 is loaded from L7 whenever L7 holds a result, and
keeps the lane's newest packed result.

Addend sources
--------------

An operation R at distance ``d`` after an operation W that it depends on
(see the interface document) takes W's result from these places, by
distance.
The spine computes the selects at IR, per lane and per half, and they
travel with R.

=========  ========================  ===================================================
Distance   Where W is when R needs   R's source
=========  ========================  ===================================================
1          L6 while R is in L5       loop forward from L6 (``in_loop_sel = 1``), same shape only
2          L7 while R is in L5       loop forward from L7 (``in_loop_sel = 2``), same shape only
3          L7 while R is in L4       packed L7 in stage 4 (``in_add_sel = 2``)
4          H7 while R is in L4       held result H7 in stage 4 (``in_add_sel = 3``)
5          RR while R is in L3       ``acc_word`` from the spine's result register
6          WR while R is in L3       ``acc_word`` from the spine's held write register
7 or more  SRAM                      ``acc_word`` from the SRAM, read while R is in L2
=========  ========================  ===================================================

``acc_word`` is driven while R is in L3 and is registered at the lane's
pins into rank L4 with R, so that the SRAM's clock-to-output and the
spine's bypass multiplexer stay outside the lane's stage 4.
W's write reaches the SRAM at the end of cycle ``tW + 8``, from RR.
R's read address is at the SRAM in cycle ``tR + 2``, and its data is
driven in ``tR + 3``, so a read at distance 6 meets the write in the
same cycle and must not use the SRAM's word.
H7 holds the lane's newest result that has left L7, which at distance 4
is W whenever W was enabled in the lane.
The previous result comes from L6, L7 and packed L7 at distances 1 to 3
as above, and from H7 at distance 4 or more.
Operand C takes ``in_add_sel = 0`` for both halves.

Stall
-----

The global stall register is set from ``res_stall`` at every edge, and
one copy stands beside each tile column.
While it is set, every rank from IR to RR holds, and so do the lanes'
held results H7 and the spine's held write register WR, the SRAMs'
clocks stop, and an operation that the sender may still send goes into
the queue.
Reset takes priority over the stall.

Clock gating
------------

Each lane has two gating levels, both built from the project's clock
gate wrapper around the kit's integrated clock gate, with its test
enable on ``scan_en``.
The lane gate at the lane's clock root is enabled while ``in_valid`` or
any rank's valid bit is set and the stall is clear.
Stage gates drive the flops of one rank, enabled by the valid bit of the
rank before it and the clear stall; after placement each stage gate is
split into copies that each drive a group of up to 64 flops.
Each gate then sits at the last clock-driver level above its group of
flops, as in the gated D-driver of "Development of an embedded processor
core SH-X2" (Okada and others), section 4.3 and its figure 4.
The valid bits are behind the lane gate alone, so that an empty stage
clears its successor's valid bit.
The synchronized reset is ORed into every gate enable but those of the
SRAMs, which it closes.
The spine's feeder and result slices are gated by the operation's valid
bit and their lane's enable.

The lane gate sees the clock earliest, by the insertion delay of the
lane's tree below it, before the flops.
The allowance comes from the tree as built: the release 1.2 lane, timed
again at SS on its own extraction with the 1000 MHz constraints, has
157 ps between the gate's clock pin and the mean clock arrival of its
2,566 flops (``make lane-gate-lane``, run ``lane_flow_2_0``).
With 160 ps allowed, the enable path has 1000 - 160 - 32 - 50 = 758 ps
from the stall register's clock pin, where 50 ps is the gate's setup.
The ``stall`` budget of 380 ps leaves 378 ps of that inside the lane,
where the release 1.2 lane spends 187 ps.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own domains, whose flops have asynchronous
resets and take no part in scan.
Every other flop has a synchronous reset or none.
The lane takes the synchronized core reset on ``rst_n`` and registers it
at the pin.
The spine registers it once more for the columns, so that its
assertion reaches every flop of the accumulator write path at the same
edge.
The columns and the lanes enter and leave the reset together, one core
edge after the queue, the hazard logic, the global stall register and
the control registers.
Each column's reset also closes the clock gates of its SRAMs.
Each SRAM's write also waits for the hazard logic's valid bit that
drives ``res_valid``, so that a result is written only while it is
shown, whichever of the two registers takes the falling reset first.
In ``test_mode`` the synchronizers are bypassed.

Scan
----

Every flop but the reset synchronizers' is a scan flop.
Each lane has four chains on ``core_clk``.
Top chains 0 to 3 run through the spine's core flops and then through
chain ``k`` of each lane in turn, and chain 4 holds the ``ctrl_clk``
flops.
No chain ends on a synchronizer's first stage.
The flops are swapped for scan flops after the floorplan, and the
chains are stitched by location after a first global placement.
Each chain takes the flops behind one clock gate consecutively, in
groups of at most 64 cut by location, so that shift paths seldom cross
between gated branches, and the chains of a level hold equal numbers of
flops.
A synchronizer's second stage always follows its first stage, and a
chain that ends in the spine never ends on a flop that also drives an
output port.

Clocks and modes
----------------

==========  ==========  =======================================  ==========================
Clock       Port        Period                                   Domain
==========  ==========  =======================================  ==========================
core_clk    core_clk    1000 ps (1000 MHz) in ``func``,          lanes, spine, SRAMs
                        10 ns in ``shift``
ctrl_clk    ctrl_clk    10 ns in both modes                      control port
==========  ==========  =======================================  ==========================

1000 MHz is one third of the 3.0 GHz clock of DDR5-6000, to which the
fabric locks.
Releases 1.0 to 1.3 were signed off at 933 MHz, one third of DDR5-5600's
2.8 GHz.
Every budget of the 1000 MHz grade is tighter than its 933 MHz value, so a
part of this grade also serves every 933 MHz socket.
``ctrl_clk`` is asynchronous to ``core_clk``.
In ``shift`` the flops shift their chains at 100 MHz with ``scan_en``
high.
Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF
for hold, with 5% on-chip variation, 32 ps of setup uncertainty and
10 ps of hold uncertainty.

Port budgets
------------

Budgets count from the mean clock arrival at the registers.
The register file and writeback partitions close at the same grade as
the cluster, so the operand and result budgets keep their shares of the
period: 44.8% in and 40.1% out (480 and 430 ps of 1071.8 ps at 933 MHz).

==============================  ============  ===============================================
Ports                           Budget        Source
==============================  ============  ===============================================
``op_valid``, ``op_lane_en``,   448 ps in     register file partition
``op_opcode``, ``op_a/b/c``
``res_stall``                   448 ps in     writeback's registered stall, as for the
                                              operand bus
``res_valid``, ``res_data``,    401 ps out    writeback
``res_flags``
``op_ready``                    401 ps out    the register file samples it as it samples
                                              ``res_data``
``ctl_*``                       5 ns each     on ``ctrl_clk``
                                way
``scan_*`` in ``func``          100 ps each   the chains carry data only in ``shift``, where
                                way           every port has 2 ns
==============================  ============  ===============================================

``res_stall`` has the operand bus's budget because writeback drives it
from a flop at the same distance as the register file's.
It leaves 1000 - 448 - 32 = 520 ps, less the 5% derate, to reach the
four column stall registers, the ``op_ready`` register and the queue's
write enable across the spine, which is about 200 um of buffered wire.
``op_valid``, ``op_lane_en`` and ``op_opcode`` also reach the
``op_ready`` register and the wait register of IR, through an address
compare against IR and F and a reduction over the lanes, in the same
520 ps, so those pins lie near the queue control in the middle of the
spine.
``op_ready`` is a register beside the operand pins, so 401 ps of output
budget leaves more than 500 ps for its clock-to-output and the pin's
buffer.

The lane's own port budgets follow from the top.
They are flop, wire and fan-out delays, which do not shrink with the
period, so the 1000 MHz grade keeps them and only the lane's remainders
shrink.
A flop's clock-to-output at SS is about 89 ps, and 50 um of buffered
wire costs 45 to 55 ps.
The first budgets were planned from these figures.
Where the cluster timed flat delivers a pin later than its budget, or
needs a result held longer, the budget is set from that measurement: the
latest arrival over the eight lanes at SS, counted from the lane's mean
clock arrival as the budget is, plus 30 ps, rounded up to 10 ps.
``make lane-budgets`` measures every group on the final netlists and
fails where a budget does not cover the top's figure and the 30 ps.
The top's layout is timed against the lane's views, which carry the
lane's own slack at each pin, so the top has no reason to deliver a pin
earlier than the lane can take it, and two layouts of the 1000 MHz top
delivered ``rst_n`` 74 ps apart.
The budgets of ``in_*``, ``stall``, ``rst_n`` and ``scan_out`` are
therefore set above the rule's figure from the first routed 1000 MHz top,
where the lane has the room (run ``lane_budgets_2_0``).

======================================  =======  ===========================================================
Lane ports                              Budget   Derivation
======================================  =======  ===========================================================
``in_*`` but the addend selects         270 ps   feeder flop beside the column and about 100 um of wire,
                                                 rule 260 ps at 1000 MHz
``in_loop_sel``, ``in_add_sel_*``       370 ps   decoded from the feeder's code register, measured at 340 ps
                                                 in release 1.0, rule 310 ps at 1000 MHz
``acc_word``                            610 ps   the bypass multiplexer's select register, which fans out to
                                                 all 64 bits, measured at 575 ps in release 1.0, rule 560 ps
                                                 at 1000 MHz (the SRAM's own path, planned at 400 ps from its
                                                 240 ps clock-to-output with the 10% derate, was measured at
                                                 365 ps)
``stall``                               380 ps   column stall register, measured at 302 ps in release 1.0,
                                                 rule 370 ps at 1000 MHz, which leaves 378 ps of the lane
                                                 gate's 758 ps inside the lane
``rst_n``                               700 ps   synchronized reset from the spine across up to 300 um of
                                                 buffered wire, registered at the pin, measured at 494 ps
                                                 in release 1.0, rule 630 ps at 1000 MHz
``out_*``                               300 ps   out, leaving the wire, the enable gate and the setup of the
                                                 spine's result register, rule 250 ps at 1000 MHz
``out_*``, minimum                      -110 ps  the result registers are clocked after the lane's own, so
                                                 the result must be held past the lane's mean clock arrival,
                                                 rule -110 ps at SS on the trial top and -100 ps on the first
                                                 routed top (48 ps of hold at SS in release 1.0)
``scan_out``                            600 ps   the top's chain continues in the spine, rule 560 ps at
                                                 1000 MHz
``scan_en``, ``scan_in``                500 ps   scan paths, timed in ``func`` only for hold, rule 500 ps at
                                                 1000 MHz
======================================  =======  ===========================================================

In ``shift`` every port of both levels has 2 ns each way.
Every other minimum delay is zero.

Size
----

The estimates are those of the requirements, and the measured counts
come from the run of record of release 1.0
(``runs/signoff_of_record.rst``) and from that of release 1.2
(``runs/release_1_2.rst``).
Placed counts hold every standard cell of the final layout but fill,
decap, taps and spare cells.

============  ==================  ===========  =============  =============
Level         Estimate            Synthesized  Placed, 1.0    Placed, 1.2
============  ==================  ===========  =============  =============
lane          27,000              30,419       34,921 each    33,545 each
top's own     15,000              16,622 [1]   27,201         25,390
cluster       231,000 placed      --           306,569        293,750
============  ==================  ===========  =============  =============

[1] 16,745 in release 1.2, with the register of release 1.1.
Each level of release 1.2 also holds 160 spare cells, 1,440 in the
cluster.

The layout adds clock tree, hold and repair buffers and taps to the
synthesized cells, and ``runs/release_1_2.rst`` counts them by kind at
both levels.

Floorplan
---------

The cluster is two mirrored rows of four lanes facing a central spine
that runs east to west.
The south row is placed in R0 with its pin edge on the north side, and
the north row in MX with its pin edge on the south side.
Tile column ``j`` holds lanes ``2j`` (south) and ``2j+1`` (north), so
each column's slice of every bus, bits ``128j+127:128j``, enters and
leaves the die below that column.
The channels between tiles of a row are at most 10 um.

==================  =============================================================================
Item                Plan
==================  =============================================================================
lane outline        107.082 x 72.36 um (about 3:2), long edge facing the spine, frozen at RTL freeze
                    where it gave 54% starting utilization; later netlists start within a point of it
lane pins           all signal pins on the long edge facing the spine, on M5, in bit order
lane layers         M1 to M6, with a horizontal band over the middle third of the lane kept free
                    on M6 and unobstructed in its abstract, for the top's routing
lane power          M1 and M2 rails, M5 and M6 straps, M6 straps kept out of the free band,
                    supply pins on M6
lane data flow      input and output pins, unpack and the loop along the pin edge, the Booth
                    array and compressor tree in the far part of the outline
spine               about 36 um high, sized by the SRAMs (8.36 x 28 um, standing upright with
                    the pin edge turned toward the logic they serve) and its own logic
spine contents      per column: queue slice, feeders, two SRAMs and the result slice; in the
                    middle: queue control, stall and accumulator hazard logic; at the west end:
                    the control port
die                 about 395 x 170 um; operand and result buses on the south edge, control
                    port, clocks and resets on the west edge
top layers          signals on M1 to M7, M7 crossing the south row for the buses, one third of
                    the M6 tracks over every tile left to the top; M8 and M9 carry power, with
                    bumps on M9 as the supply sources
==================  =============================================================================

The clock enters on the west edge, runs along the spine to its middle
and spreads as a balanced tree to the eight lane clock pins and the
spine's leaf groups.
The top's tree delays its own leaves by about the lanes' insertion
delay, so that both sides of every lane boundary see nearly the same
clock.
The tree builder balances a lane's clock pin against the latest register
that the lane's view shows, which put the lanes' registers 34 to 49 ps
ahead of the spine's at SS.
One or two buffers at each lane's clock pin then bring the mean arrival
of the lane's registers, which its views give, to within half a buffer
of the spine's, because the port budgets of both levels count from those
means.
Each SRAM's clock gate is hung on the register tree where the SRAM's
clock pins arrive 50 ps (the macro's hold time) ahead of the registers'
mean arrival at SS, rather than on a tree of its own.
It takes that net through a clock buffer of its own beside the net's
driver, so that the gate's long wire loads no net of the register tree.

The static IR-drop budget of 3% per rail is shared as 1.0% inside the
lane and 2.0% in the top's grid, since the drops of the two levels add.
The top's analysis counts 3 mW for each SRAM and each lane at the power
of the lane's own sign-off run.

================  ============================================================================
Grid              Straps
================  ============================================================================
lane M5           0.12 um, every 2.7 um per net
lane M6           pairs of 0.288 um, the pitch fitted so that one pair ends 0.096 um below the
                  free band and another starts 0.096 um above it; the lane's supply pins
top M7            pairs of 0.544 um every 10.8 um, an odd number over each lane so that one
                  pair lies on the lane's centre line
top M8 and M9     1.6 um, every 5.4 um per net
bumps             16 um pads on a 25 um checkerboard, each fed at three points of its M9 strap
================  ============================================================================

Inside the band the cells reach M6 only through the M5 straps, whose
drop grows with the square of the span between the M6 pairs on either
side, hence the fitted pitch and the denser M5.
The drop analysis feeds a lane's current at the middle of each of its
supply pins, which the centred M7 pair meets.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells, so that a later logic change can
be made by rewiring metal alone.
Each group holds 20 LVT cells of the functions that the design already
uses most, and each level has eight groups, 160 cells in all.
That is under 0.5% of the lane's cells and under 0.7% of the top's own.

==============  ===============  =====  ==============
Function        Cell             Count  Inputs tied to
==============  ===============  =====  ==============
inverter        ``INVx2``        4      low
buffer          ``BUFx2``        1      low
buffer          ``BUFx4``        1      low
NAND            ``NAND2x1``      3      high
NOR             ``NOR2x1``       2      low
AND             ``AND2x2``       1      high
OR              ``OR2x2``        1      low
AND-OR-invert   ``AOI21x1``      1      high
OR-AND-invert   ``OAI21x1``      1      high
AND-OR (mux)    ``AO22x1``       1      high
XOR             ``XOR2x2``       1      low
scan flop       ``SDFHx1``       1      low
tie low         ``TIELOx1``      1      --
tie high        ``TIEHIx1``      1      --
==============  ===============  =====  ==============

Every input of a group's cells is tied to one of the group's two tie
cells and every output is left open.
The flop's clock is tied low as well, so the clock tree passes it by,
and it is in no scan chain.
The gates, the ties and the tie nets are marked dont_touch, which keeps
repair and placement from removing, resizing or buffering them.
The flop is not, because the tree builder stops on a dont_touch flop
(ODB-0370).
The groups are added at the end of the clock tree stage
(``flow/common/spares.tcl``), once the tree and its repair stand, so
that they take room beside the placed logic without moving it, and
detailed placement legalizes them.

In the lane the logic is spread evenly over the outline, so its groups
lie on a grid of four columns and two rows, at x = 14, 40, 67 and 93 um
and y = 18 and 54 um.
No cell of the lane is then more than about 31 um from a group.
In the top the groups follow the spine's control logic, which is where
a functional change is most likely, as release 1.1's ``RESULT_COUNT``
was.
Each one is placed at the centre of a set of placed cells, so that it
moves with them when the floorplan changes.

=========  ====================================================================
Group      Centre of the cells of
=========  ====================================================================
control0   the control registers (``u_control_registers``)
control1   the control port (``u_control_port``)
queue0     the queue's issue and control registers (``u_queue.ir_*``,
           ``u_queue.queue_*``)
queue1     the whole queue (``u_queue``), in the middle of the spine
result0-3  the result registers of column ``k``'s two lanes
           (``g_column[k].u_column.g_lane[*].result*``)
=========  ====================================================================

A spare cell is named ``spare_<group>_<function>_<n>`` (for example
``spare_g3_nand2_1``), its group's ties ``spare_<group>_tielow`` and
``spare_<group>_tiehigh``, and their nets ``spare_<group>_low`` and
``spare_<group>_high``.
A script finds every spare cell by the prefix ``spare_``.
An ECO that takes a spare cell clears the dont_touch of the cell and of
its tie net, because the database refuses to change the pins of a
dont_touch net (ODB-0372, ODB-0373), and then moves the cell's inputs to the new
logic.

Counter freeze (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COUNT_FREEZE`` sits in bit 8 of ``LANE_DISABLE`` rather than at a new
address, because there it reuses logic that the top already holds.
The lane disables' write decode and their gated clock load it, their
reset term clears it, and the read multiplexer's term for address 0x01
returns it.
A new address would have needed its own address compare for the write
and for the read, and a read term in each data bit that it returns, on
top of the register and the counters' gating, which is more than one
group of spare cells holds.
Bits 31:9 were free, and software that writes the lane disables already
writes a whole word.

The bit costs 14 spare cells: the scan flop, ten gates and a buffer of
the control registers' group, the OR of the control port's group and the
AND of column 1's result group.

=====================  ==================================  =================================
Function               Spare cells                         Reads
=====================  ==================================  =================================
register               ``SDFHx1`` (control0)               access clock's leaf, scan chain
load, hold and reset   ``NOR2``, ``NAND2``, ``OAI21``      write select, bit 8 of the command
                       (control0)                          held, core reset
read back              ``OR2``, ``NOR2`` (control0),       access strobe, address 0x01 match,
                       ``OR2`` (control1)                  old bit 8 of the read value
counter gating         ``INV``, ``NAND2`` (control0)       the bit and the core reset
``RESULT_COUNT`` gate  ``AND2`` (control0)                 old enable
``STALL_COUNT`` gate   ``NAND2``, ``INV`` (control0)       old enable
``OP_COUNT`` gate      ``BUFx4`` (control0), ``AND2``       old enable, at the queue end
                       (result1)
=====================  ==================================  =================================

The register stores the bit through its data input, ``D = rst_n &
(write ? command[8] : bit)``, since the kit's scan flop has no reset,
and is clocked by the leaf of the access clock that the lane disables
use.
It joins the scan chain between ``read_data[19]`` and ``read_data[15]``,
which sit on the same leaf, so full scan holds.
Each counter's clock gate enable becomes ``old enable & (!bit | !rst_n)``,
so the core reset still clears the counters while the bit is set.
The ``OP_COUNT`` enable is gated near the queue, where its wire still
runs on M4 and below, so that no wire above M4 changes, and the freeze
reaches that gate through the buffer over 130 um.
After release 1.3 the control registers' group holds 6 cells (two
inverters, the ``BUFx2``, the AOI21, AO22 and XOR), the control port's
group and column 1's group 17 each, and the other five groups all 18.

Power targets
-------------

==============================================  ============================
Figure                                          Limit
==============================================  ============================
idle standard-cell power                        at most 15% of full load
partial load (two lanes, DOT8 every cycle)      at most 35% of full load
flops behind clock gates                        at least 90%
SLVT cells                                      at most 32% of all cells
==============================================  ============================

Full load is the bench's sustained FP64 FMA run on all lanes
(``+test=workload``), idle is ``+test=idle`` and partial load is
``+test=partial``, each measured on the final netlists with extracted
parasitics.
