Gaff-VFMA interface
===================

The cluster ``vfma_cluster`` takes at most one vector operation a cycle on
its operand port and returns one result a cycle on its result port, in
issue order.
All ``op_``, ``res_``, ``scan_`` and ``test_mode`` signals are on
``core_clk``, and the ``ctl_`` port is on ``ctrl_clk``.
Lane ``i`` owns bits ``64i+63:64i`` of every data bus and bits
``4i+3:4i`` of ``res_flags``.

Top ports
---------

=================  =====  ========  ==========  ==================================================
Port               Dir    Width     Clock       Function
=================  =====  ========  ==========  ==================================================
``core_clk``       in     1         --          core clock, 1000 MHz in ``func``
``core_rst_n``     in     1         async       core reset, active low
``ctrl_clk``       in     1         --          control port clock, 100 MHz
``ctrl_rst_n``     in     1         async       control reset, active low
``op_valid``       in     1         core_clk    an operation is sent in this cycle
``op_lane_en``     in     8         core_clk    lane enable, one bit a lane
``op_opcode``      in     19        core_clk    operation, see below
``op_a``           in     512       core_clk    operand A
``op_b``           in     512       core_clk    operand B
``op_c``           in     512       core_clk    operand C
``op_ready``       out    1         core_clk    the sender may send, see `Operand port`_
``res_valid``      out    1         core_clk    a result is shown
``res_data``       out    512       core_clk    result word, 64 bits a lane
``res_flags``      out    32        core_clk    exception flags, 4 bits a lane
``res_stall``      in     1         core_clk    writeback can't take results
``ctl_req``        in     1         ctrl_clk    request
``ctl_write``      in     1         ctrl_clk    1 for a write
``ctl_addr``       in     8         ctrl_clk    register address
``ctl_wdata``      in     32        ctrl_clk    write data
``ctl_ack``        out    1         ctrl_clk    acknowledge
``ctl_rdata``      out    32        ctrl_clk    read data, valid while ``ctl_ack`` is high
``scan_en``        in     1         core_clk    scan shift enable
``test_mode``      in     1         --          held high in every test mode
``scan_in``        in     5         both        chains 0 to 3 on ``core_clk``, chain 4 on ``ctrl_clk``
``scan_out``       out    5         both        chain outputs, as ``scan_in``
=================  =====  ========  ==========  ==================================================

``scan_out`` is tied low in the RTL and connected when the chains are
stitched after placement.
``test_mode`` selects the raw reset pins in place of the synchronized
resets, so that a tester controls them.

Operation code
--------------

===========  ==============  ====================================================================
Bits         Field           Meaning
===========  ==============  ====================================================================
0            ``dot``         0 FMA64, 1 dot product
1            ``fp8``         dot product only: 0 DOT16 (four FP16 terms), 1 DOT8 (eight FP8 terms)
2            ``fmt_a``       DOT8 only: format of operand A, 0 E4M3, 1 E5M2
3            ``fmt_b``       DOT8 only: format of operand B, 0 E4M3, 1 E5M2
6:4          ``rm``          FMA64 rounding: 0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM; 5 to 7 act as RNE
7            ``neg_prod``    negate the product (or every product in a dot product)
8            ``neg_add``     negate the addend
10:9         ``src``         addend source: 0 operand C, 1 accumulator, 2 previous result; 3 acts as 0
11           ``half``        dot product only: the 32-bit half that holds the addend and the result
12           ``acc_wb``      write the result to the accumulator
13           ``thread``      hardware thread
18:14        ``index``       accumulator index within the thread
===========  ==============  ====================================================================

An FMA64 lane computes ``(-1)^neg_prod * a * b + (-1)^neg_add * c``
on FP64 words and rounds once in mode ``rm``.
A DOT16 lane computes the four products of the FP16 values in bits
``16k+15:16k`` of A and B, and a DOT8 lane the eight products of the FP8
values in bits ``8k+7:8k``.
Their sum with the FP32 addend is formed by the window rule of the
specification and rounded once to FP32 with round-to-nearest-even,
whatever ``rm`` says.
The FP32 addend is the half ``half`` of the addend source (bits 31:0 for
0, bits 63:32 for 1), and the FP32 result is placed in that half of the
lane's result word, with the other half zero.
FMA64 ignores ``half``.

The accumulator address is ``{thread, index}``, one of 64 words.
Accumulator word ``w`` is 512 bits wide, and lane ``i`` reads and writes
its bits ``64i+63:64i``.
An FMA64 result with ``acc_wb`` writes the lane's whole 64-bit slice,
and a dot-product result writes only the half ``half``.

Lane enables
------------

The effective enable of lane ``i`` for an operation is
``op_lane_en[i]`` and not bit ``i`` of the lane disable register, as it
stands in the last cycle in which the operation is in IR.
A lane that is not enabled returns zero data and zero flags for that
operation, writes no accumulator and keeps its previous result.
An operation with no lane enabled still returns exactly one result
(``res_valid`` high, all data and flags zero).

Previous result
---------------

The addend source 2 (previous result) names the 64-bit result word of
the newest operation, issued before this one, in which the lane was
enabled, whatever its thread.
After a reset of the core, and until a lane has returned a result, it is
zero.
A dot-product operation takes the half ``half`` of that word, so that a
DOT result in the other half gives a zero addend.
The distance rule below applies to it as to accumulators.

Operand port
------------

An operation is sent by holding ``op_valid`` high for one cycle with its
lane enables, code and operands.
The sender may send in cycle ``t`` only if ``op_ready`` was high in cycle
``t - QUEUE_DEPTH``.
``QUEUE_DEPTH`` is a parameter of ``vfma_cluster``, 1 or 2, and the
delivered design uses 1.
Every operation that is sent under this rule is accepted, also while the
cluster is stalled, and operations are never dropped or reordered.
``op_ready`` is a register.
It is high in cycle ``t + 1`` exactly when ``res_stall`` was low in
cycle ``t`` and the operation that will be in IR in cycle ``t + 1``, if
any, will not wait there in that cycle under the distance rule.
The queue's entries do not count, because every cycle in which IR holds
also lowers ``op_ready`` and so leaves a cycle ``QUEUE_DEPTH`` later in
which nothing can be sent.
The queue takes the operations sent while IR holds, at most
``QUEUE_DEPTH`` of them, and drains one entry in each such empty cycle.
While the queue is empty and the cluster is not stalled, operations pass
it by, so a sender that sends in every cycle in which the rule allows it
gets one operation a cycle.
A stall of ``n`` cycles, or a wait of ``n`` cycles in IR, therefore costs
such a sender exactly ``n`` cycles in which it may not send, at either
queue depth.
``op_ready`` is low from the first ``core_clk`` edge after ``core_rst_n``
falls through the first cycle after the synchronized reset ends.
An operation sent in a cycle in which the core is in reset is not
accepted, whatever ``op_ready`` showed before, and is not counted in
``OP_COUNT``.

Result port
-----------

The result of an operation is shown ten cycles after the operation is
sent, if no stall intervenes: an operation sent in cycle ``t`` shows its
result with ``res_valid`` in cycle ``t + 10``.
Writeback takes the result in every cycle in which ``res_valid`` is high
and ``res_stall`` was low in the cycle before.
A high ``res_stall`` in cycle ``t`` freezes every pipeline stage of the
cluster in cycle ``t + 1``: the result bus, the lanes, the feeders and
the accumulator reads and writes all hold their state.
Each stalled cycle adds one cycle to the latency of every operation in
flight.

``res_flags`` holds four bits a lane, ``{invalid, overflow, underflow,
inexact}`` in bits ``4i+3`` down to ``4i``.

Accumulators and the distance rule
----------------------------------

Operations issue to the lanes in the order sent, at most one a cycle.
The distance ``d`` from an operation W to a later operation R is the
number of cycles between their entries to the feeder stage, stalled
cycles not counted, so that an operation issued in the next unstalled
cycle is at distance 1 and an empty issue slot counts as a cycle.

R reads an accumulator half (FMA64 reads both halves of the lane's
slice, a dot product the half ``half``) and receives, in each lane and
for each half, the value written by the newest earlier operation W that
wrote that half in that lane, or the SRAM's word where there is none.
Lanes and halves are matched apart: a write that was not enabled in a
lane, or that wrote the other half, does not count there.

The lane forwards a result at distances 1 and 2 before it is rounded
and packed, in a form that only an operation of the same shape can use
(both FMA64, or both dot products with the same ``half``), and the
packed word exists from
distance 3 on.
An operation R therefore waits in IR, with empty issue slots going to
the lanes, while in some lane that R's ``op_lane_en`` enables, a half
that R reads (or the previous result, for source 2) would come from an
operation of the other shape at distance 1 or 2, counting the distance
as if R left IR in that cycle.
The lane disable mask is not applied to R for this test, so that the
wait does not depend on the cycle of a ``LANE_DISABLE`` write.
R leaves IR at distance 3 from such an operation, at most two cycles
late, and receives the same value as at any larger distance.
Later operations wait behind R, since issue keeps the order, and
stalled cycles do not count toward the wait.

An accumulator read and write of the same word in the same cycle is
resolved by this rule, and never by the SRAM's own behaviour.

Control port
------------

The control port is a four-phase handshake on ``ctrl_clk``.
The requester raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and
``ctl_wdata`` set up, holds them until ``ctl_ack`` is high, then lowers
``ctl_req`` and waits for ``ctl_ack`` to fall before the next request.
It may change ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` from the
cycle in which it lowers ``ctl_req``, and the next request may use new
values from its first cycle.
All four inputs are sampled by ``ctrl_clk`` registers at the pins, and
``ctl_ack`` and ``ctl_rdata`` come from ``ctrl_clk`` registers.
The core performs each access exactly once, in the core cycle that
begins at the third ``core_clk`` edge after the ``ctrl_clk`` edge that
registers the request (the fourth when the synchronizer's first stage
resolves late), well before ``ctl_ack`` rises.
At rest (at least 8 ``ctrl_clk`` cycles after the last access ended and
after each reset was released) ``ctl_ack`` rises exactly 4 ``ctrl_clk``
cycles after the first cycle in which ``ctl_req`` is high: the pin
register, two synchronizer stages and the ``ctl_ack`` register.
A request raised in the first cycle in which ``ctl_ack`` is low sees 5
cycles when the previous ``ctl_req`` fell in the first cycle of its
``ctl_ack``, because the core's acknowledge is then still crossing.
Every other request that no reset delays sees 4.
These figures hold with ``core_clk`` at its ``func`` rate.
A requester may hold ``ctl_req`` high after ``ctl_ack`` for any time;
``ctl_ack`` then stays high, ``ctl_rdata`` holds, and the access is not
repeated.
A read returns the register's value at the cycle in which the core
performs the access.
Every access loads the holding register, so ``ctl_rdata`` after a write
shows the register's value before the write.
A new request is taken only once the core's acknowledge of the previous
one has fallen.

=======  ================  ======  ========================================================
Address  Register          Access  Function
=======  ================  ======  ========================================================
0x00     ``ID``            RO      0x56464D41
0x01     ``LANE_DISABLE``  RW      bits 7:0: a set bit disables that lane; bit 8:
                                   ``COUNT_FREEZE`` (release 1.3); bits 31:9 read 0
0x02     ``FLAGS``         W1C     sticky ``res_flags``: each taken result ORs its flags in
0x03     ``OP_COUNT``      RO      operations accepted in cycles in which ``COUNT_FREEZE``
                                   is clear, modulo 2^32
0x04     ``STALL_COUNT``   RO      cycles in which the stall register is set and
                                   ``COUNT_FREEZE`` is clear, modulo 2^32
0x05     ``RESULT_COUNT``  RO      results taken by writeback in cycles in which
                                   ``COUNT_FREEZE`` is clear, modulo 2^32 (release 1.1)
other    --                --      read as 0, writes ignored
=======  ================  ======  ========================================================

Release 1.0 has no ``RESULT_COUNT`` and reads 0 at address 0x05.
Releases 1.0 to 1.2 have no ``COUNT_FREEZE``: bit 8 of ``LANE_DISABLE``
reads 0 there, and writing it has no effect.

``FLAGS`` collects the flags of each result in the cycle in which
writeback takes it, so a result that a stall holds on the bus enters
``FLAGS`` only when the stall ends.
Where a write that clears a bit and a result that sets it fall in the
same cycle, the bit is set.
``LANE_DISABLE`` applies to every operation that leaves IR from the
cycle after the core performs the write.
``OP_COUNT`` counts an operation in the cycle in which it is accepted at
the pins, and ``STALL_COUNT`` counts a cycle in which the stall register
is set.
``RESULT_COUNT`` counts a result in the cycle in which writeback takes it
(``res_valid`` high and ``res_stall`` low in the cycle before), as
``FLAGS`` does, so a result that a stall holds on the bus is counted once.
The core reset clears all three counters, and writes to them are ignored.
A read of a counter during traffic returns a value that the counter held
at one cycle of the access, never a mix of two.
The cluster is empty when no operation is in the queue, in IR or in a
pipeline rank up to the result register, and no result is held on the bus.
Every accepted operation returns exactly one result, also when
``op_lane_en`` or ``LANE_DISABLE`` leaves it no lane, so ``RESULT_COUNT``
equals ``OP_COUNT`` whenever the cluster is empty, unless a
``COUNT_FREEZE`` window began or ended while it was not.

``COUNT_FREEZE`` (bit 8 of ``LANE_DISABLE``, from release 1.3) stops the
three counters, so that software reads them as one consistent set during
traffic: it sets the bit, reads ``OP_COUNT``, ``STALL_COUNT`` and
``RESULT_COUNT``, and clears the bit.

* The bit is read and written with bits 7:0 of ``LANE_DISABLE``, so a
  write sets the lane disables and the bit together; a write that only
  changes the bit writes the lane disables back as they were.
* It takes effect from the cycle after the core performs the write, as
  the lane disables do.
  In every cycle in which it is set, the three counters hold their values,
  and an event of that cycle (an operation accepted, a cycle with the stall
  register set, a result taken by writeback) is never counted, neither then
  nor later.
  Events of the cycle in which the core performs the write that sets the
  bit are counted, and those of the cycle of the write that clears it are
  not.
* The core reset clears the bit, and it clears the three counters also
  while the bit is set.
* The bit changes nothing else: ``FLAGS``, the lane disables, every other
  register and every port behave as with the bit clear.
* Where a window begins or ends during traffic, an operation and its
  result can fall on either side of its edge, and only one of them is
  counted.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are asserted asynchronously and
released through two-flop synchronizers in their own domains.
A synchronized reset ends at the second edge of its own clock after its
pin rises, and the first cycle after the reset begins at that edge.
The core reset clears every pipeline valid bit, the queue, the stall
register, the control registers and the previous results.
It does not clear the accumulator SRAMs, which hold their words.
Operations in flight are lost, and no result is shown for them.

The queue, the hazard logic, the stall register and the control registers
take the core reset at the first ``core_clk`` edge after ``core_rst_n``
falls.
The columns, which hold the accumulator write path, take it through one
more register, as each lane does at its ``rst_n`` pin, so that its
asynchronous assertion reaches every flop of the write path at the same
edge.
The columns and the lanes therefore enter and leave the reset one core
edge after the rest of the core, and each SRAM's clock stops from the
columns' first reset edge.
A result that is in the result register when the reset is asserted may
still write its accumulator at the first core edge of the reset, because
the columns take the reset one edge later.
A result that enters the result register at that edge is neither shown
nor written.
Each SRAM writes only at the end of a cycle in which ``res_valid`` shows
the result, because its write waits for the register that drives
``res_valid``.
A result that is never shown is therefore never written, whichever of
that register and the columns' register takes the falling reset first.

====================================  ============================================================
Case                                  Outcome
====================================  ============================================================
core reset alone                      ``op_ready`` and ``res_valid`` keep their values in the core
                                      cycle in which ``core_rst_n`` falls, and a result shown then
                                      is complete and may be taken. They are low from the next
                                      ``core_clk`` edge through the first cycle after the
                                      synchronized reset ends.
                                      An access not yet acknowledged waits, with ``ctl_ack`` low,
                                      unless its acknowledge was already crossing when the
                                      reset began (up to 2.5 ``ctrl_clk`` cycles before): it was
                                      then performed before the reset, ``ctl_ack`` rises,
                                      ``ctl_rdata`` holds the value read before the reset, and
                                      the access is not performed again.
                                      The core holds its busy level for 32 core cycles after the
                                      reset ends, so that the control side sees a reset shorter
                                      than its own clock, and the access is then performed on the
                                      registers' reset values. An access that the core had
                                      already performed before the reset is performed once more
                                      after it, so its effect is that of one access on the reset
                                      values. An access whose acknowledge was already high keeps
                                      ``ctl_ack`` high until ``ctl_req`` falls, and is not
                                      performed again.
control reset alone                   the request and acknowledge registers clear at the next
                                      ``ctrl_clk`` edge, and ``ctl_ack`` is low from that edge.
                                      No request is taken during the reset. An access cut short
                                      by the reset has been performed once or not at all,
                                      depending on whether the core had taken the request, which
                                      it can still do until one ``ctrl_clk`` cycle and four core
                                      cycles after the reset is asserted. Core traffic goes on.
first cycle after the core reset      an operation may be sent in any cycle in which ``op_ready``
                                      was high ``QUEUE_DEPTH`` cycles before
first cycle after the control reset   a request raised in that cycle, or high when the reset ends,
                                      is taken. A ``ctl_req`` held through the reset from an
                                      access acknowledged before it is therefore performed again.
====================================  ============================================================

Lane ports
----------

``vfma_lane`` is hardened once and placed eight times.
Every signal pin lies on the long edge that faces the spine.
Every data input is registered at the pins and every output comes from
rank L7.
The operation's inputs load rank L1, and ``acc_word`` loads rank L4 with
the operation three cycles later, in the cycle in which the operation
is in L3.
``stall`` and ``in_valid`` also reach the lane gate's enable directly,
in their own cycle, and ``scan_en`` reaches every gate's test enable.
``in_valid`` leaves 440 ps inside the lane for that path after its
250 ps budget and the gate's setup.

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
``core_clk``        in     1      lane clock, the root of the lane gate
``rst_n``           in     1      synchronized core reset, active low, sampled on ``core_clk``
``stall``           in     1      the column's stall register
``scan_en``         in     1      scan shift enable, also the test enable of every clock gate
``scan_in``         in     4      lane scan chains
``scan_out``        out    4      lane scan chains
``in_valid``        in     1      an operation enabled in this lane is in the feeder register
``in_dot``          in     1      opcode field ``dot``
``in_fp8``          in     1      opcode field ``fp8``
``in_fmt_a``        in     1      opcode field ``fmt_a``
``in_fmt_b``        in     1      opcode field ``fmt_b``
``in_rm``           in     3      opcode field ``rm``
``in_neg_prod``     in     1      opcode field ``neg_prod``
``in_neg_add``      in     1      opcode field ``neg_add``
``in_half``         in     1      opcode field ``half``
``in_loop_sel``     in     2      addend of the loop: 0 from stage 4, 1 forward from L6, 2 forward from L7
``in_add_sel_lo``   in     2      stage 4 source of addend bits 31:0: 0 operand C, 1 ``acc_word``,
                                  2 packed L7, 3 held result H7
``in_add_sel_hi``   in     2      the same for bits 63:32
``in_a``            in     64     operand A
``in_b``            in     64     operand B
``in_c``            in     64     operand C
``acc_word``        in     64     accumulator word, valid in the cycle in which the operation is in
                                  rank L3
``out_valid``       out    1      rank L7 holds a result of an enabled operation
``out_result``      out    64     result word (zero while ``out_valid`` is low)
``out_flags``       out    4      ``{invalid, overflow, underflow, inexact}`` (zero while
                                  ``out_valid`` is low)
==================  =====  =====  ==============================================================

``in_loop_sel`` value 3 acts as 0.
The selects are computed by the spine, per lane and per half, from the
distance rule, and travel with the operation.
