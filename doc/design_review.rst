Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reviewers who had no part in it.
Each finding below was shown with a failing case, and the plan was
corrected for all of them.
The last column names the bench run (``+test=NAME`` of the top-level
testbench) or the flow run that covers the finding.

The architecture changed during the design (the accumulator word one
cycle earlier, the same-shape exception at distances 1 and 2, the
normalized product and the loop's three paths, the control port's
timing, the queue's count), and the changed specification was reviewed
again in the same way.
Its findings are DR-16 to DR-25; those still open are marked so.
DR-26 to DR-30 are cases found later by reading the plan against the
requirements; each was run on the design as it stood, and the last
column names the test that now covers it.
DR-31 to DR-34 come from reading the design as it was first signed off,
at commit ``384e3a1``; the last column names the run record or check
that covers each.
SG-1 to SG-5 are the findings on the plan of the 1000 MHz grade
(release 2.0), DR-35 was found when the top-level bench first ran at
that grade's period, and DR-36 comes from the loop's synthesis at that
grade.
DR-37 and DR-38 are faults in the RTL of that grade's first layout
(commit ``50e3247``), each shown with a failing case, and DR-39 is a
fault left by the mend of DR-38 (commit ``0dae4af``), shown the same
way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The FMA64 loop held exponent compare, 161-bit alignment, add with
       leading-zero anticipation, normalization, rounding and the result
       mux: about 43 gate levels at SS, 1.3 ns in SLVT against about
       0.9 ns usable.
     - serious
     - The loop is stage 5 alone. Round increment, pack and flags move
       to stage 6, L6 forwards the truncated significand with a round-up
       bit and class bits, every exponent difference is ready before the
       loop, and the loop splits into near and far paths within 28 levels.
     - ``make synth-loop`` (the loop synthesized alone at SS); the runs
       ``loop_closure`` A and B (placed and routed lane timing);
       ``chains`` and ``workload``
   * - DR-2
     - With the window taken against the largest of all nine exponents,
       the loop needed eight shifters and a 9:2 compressor. Summing the
       products first was not equal to that rule (DOT8 E4M3, a = 0x60
       0x60 0x02 0x01, b = 0x60 0x60 0x01 0x02, addend 0xC5000000).
     - serious
     - A product's exponent is the sum of its operands' exponents. The rule
       was first restated in two steps, which eased the requirement
       (DR-27). Each term is now truncated against ``E`` by a correction
       table that stage 4 computes for every shift, so the loop still holds
       no product shifters.
     - the model's rational check (this case now gives +0, and ``Ec`` above,
       equal to and below ``Ep``); ``window``; ``random``
   * - DR-3
     - P (all lanes) writes {T0,5}, Q (lanes 0 to 3) writes {T0,3}, R (all
       lanes) reads {T0,3}: lanes 4 to 7 forwarded P's result.
     - serious
     - Each in-flight write keeps its enable per lane and per half, and
       the spine computes every lane's select.
     - ``chains``
   * - DR-4
     - ``ctl_wdata`` may settle 4 ns after ``ctl_req``, after the core has
       acted on the request, and ``ctl_rdata`` came from core registers.
     - serious
     - The port is registered on ``ctrl_clk`` at the pins, only the
       request crosses, the held fields are qualified crossings with a
       ``set_max_delay``, and read data returns through a ``ctrl_clk``
       register.
     - ``control``; sign-off crossings and constrained checks
   * - DR-5
     - A core reset just after the core raised its acknowledge left a
       2 ns pulse, and a request reached the core while the control side
       was in reset.
     - serious
     - Request and acknowledge registers on the control side, a
       synchronized core-in-reset level that holds ``ctl_ack`` low, one
       access per request edge, and a stated outcome for an access that a
       control reset cuts short.
     - ``core_reset``, ``control``
   * - DR-6
     - T0, T1, T0 back to back with the third taking the previous result
       received T1's value.
     - minor
     - The previous result is defined as the lane's last result, whatever
       its thread.
     - ``chains``
   * - DR-7
     - A DOT8 half write followed by an FMA64 whole-word read received a
       stale half or lost the SRAM's valid half.
     - minor
     - Matching and bypass per 32-bit half, merged with the SRAM word. A
       read of a write of another shape at distance 1 or 2 waits in IR
       until the packed value exists (DR-16).
     - ``chains`` (distances 1 to 8)
   * - DR-8
     - With valid bits behind stage gates, one operation followed by an
       idle cycle ran twice.
     - minor
     - Valid bits sit behind the lane gate alone.
     - ``stalls`` (single operations between idle cycles)
   * - DR-9
     - ``op_ready`` taken from a stall register fell a cycle late, so two
       operations arrived for one queue entry.
     - minor
     - ``op_ready`` is loaded from the ``res_stall`` pin at the stall
       registers' edge, and writeback takes a result when ``res_valid`` is
       high and ``res_stall`` was low in the cycle before.
     - ``stalls`` (with ``op_ready`` checked every cycle)
   * - DR-10
     - A control read of a running counter could be torn.
     - minor
     - The value is captured in a holding register when the request is
       taken.
     - ``control`` (counter reads during sustained traffic)
   * - DR-11
     - A forwarded or stored addend that was infinite, NaN, zero,
       subnormal or overflowed was treated as finite.
     - minor
     - Class bits travel with L6 and L7, and stage 4 classifies operand C
       and the accumulator word.
     - ``specials``
   * - DR-12
     - A synchronous reset did not pass a closed clock gate, and an idle
       lane's gate enable was unknown at power-up.
     - minor
     - The synchronized reset is ORed into every gate enable and takes
       priority over the stall.
     - the four-state simulation after reset; ``idle``; ``core_reset``
   * - DR-13
     - The lane gate's enable budget assumed 150 ps of insertion delay,
       and the arriving term came from the pins.
     - minor
     - 300 ps planned, and the arriving term comes from the spine's feeder
       register.
     - the gating checks of the stall and arriving paths at SS after the
       clock tree, in the run ``first_route`` (stall pin +326 ps,
       ``in_valid`` +410 ps, top's stall register +168 ps)
   * - DR-14
     - The SRAM's pins are on its long edge, and its only timing view is
       typical.
     - minor
     - The pin edge faces the logic it serves, and its SS figures are
       estimates under sign-off's 10% derate.
     - the top floorplan picture ``runs/vfma_cluster_1_2.png``; sign-off
       timing of the SRAM paths
   * - DR-15
     - A count of clocked flops put two-lane FP8 load at about 33% of full
       load, against 35%.
     - minor
     - The spine's slices are gated by their lane's enable.
     - the power-ratio run on ``partial``
   * - DR-16
     - The same-shape exception depends on issue distance, and a stall
       can change the distance: W (DOT16, half 0) writes {0,3}, M follows,
       R (FMA64) reads {0,3}; without a stall R is at distance 2 and
       receives the old word, with a one-cycle stall after W's send it is
       at distance 3 and receives W's half.
     - serious
     - R waits in IR while the value it reads would come from an
       operation of the other shape at distance 1 or 2, and ``op_ready``
       covers the wait, so a result never depends on issue timing. The
       same-shape exception is gone.
     - ``interlock`` (distances 1 and 2, stalls in each cycle of a wait,
       full rate), ``chains``, and the spine's unit bench
   * - DR-17
     - ``op_ready`` counts a queue entry that leaves in the same cycle, so
       a one-cycle stall costs two issue slots at depth 1 and three at
       depth 2.
     - minor
     - Fixed after RTL freeze. ``op_ready`` no longer counts the queue's
       entries, since every cycle in which IR holds lowers it and so
       leaves an empty cycle in which the queue drains. A stall or a wait
       of ``n`` cycles now costs a sender at full rate exactly ``n``
       cycles at either depth, and the ``op_ready`` register lost an input
       term.
     - ``stalls`` measures ``stall_slots_per_cycle`` (1.0 at depth 1 and at
       depth 2); the model's queue overflow check in every case
   * - DR-18
     - The stall section did not name H7 and WR, and H7 loading during a
       stall would give R at distance 4 a newer result.
     - serious as written
     - The specification now names both as held; the lane's H7 gate is
       closed by the stall.
     - ``stalls`` (SRAM and forwarded reads around stalls)
   * - DR-19
     - ``acc_word`` was said to load L4 two cycles after the inputs; it is
       three.
     - minor
     - Corrected in the interface.
     - the lane's unit bench and every bench run
   * - DR-20
     - "Every input is registered at the pins" was false for ``stall`` and
       ``in_valid``, which reach the lane gate's enable in their own cycle.
     - minor
     - The interface names those pins and gives ``in_valid`` 440 ps inside
       the lane.
     - gating checks in the run ``first_route``
   * - DR-21
     - The ``rst_n`` budget of 500 ps did not cover its derivation over
       400 um of wire.
     - minor
     - The synchronizer sits in the spine at x = 128 um, so the farthest
       lane pin is under 300 um away, which the budget covers; the
       derivation is corrected.
     - placed and routed top timing, run ``loop_closure`` D
   * - DR-22
     - An operation sent in the first cycle of a core reset, allowed by an
       earlier ``op_ready``, was both accepted and lost.
     - minor
     - The interface states that it is not accepted and not counted.
     - ``core_reset`` (a send in the first cycle of a 1-cycle and an
       8-cycle reset)
   * - DR-23
     - A core reset after the core performed an access but before
       ``ctl_ack`` rose had no outcome, and a high ``ctl_ack`` under a core
       reset was described two ways.
     - minor
     - The interface states both outcomes.
     - ``core_reset`` (a core reset at each of 37 core cycles between a
       request and its acknowledge, and after the acknowledge)
   * - DR-24
     - The far path was described as aligning the addend alone, which
       cannot serve a dominant addend.
     - minor as written
     - The specification now says that the smaller term is shifted, as
       the RTL does.
     - ``random``, ``specials``
   * - DR-25
     - ``LANE_DISABLE`` was sampled at the entry to F in one sentence and
       on leaving IR in another.
     - minor
     - The interface names the last cycle in IR.
     - ``control`` checks the mask's effect, not the exact cycle
   * - DR-26
     - A DOT16 sum of 2^-20 with 20 leading zeros (products +1, -1 and
       2^-20, addend 2^-22), and an FMA64 product 2^-1074 x 2^1000 with 52
       leading zeros, were said to reach a far path that normalizes by one
       place.
     - serious as written for the plan
     - Already handled: a dot product takes the loop's dot path, which
       normalizes fully, and stage 1 normalizes subnormal FP64 operands,
       so the FMA64 product reaches the loop normalized. Both cases pass.
     - ``window``; the lane's unit bench (every rounding mode, both signs)
   * - DR-27
     - DOT8 E4M3 with all sixteen elements 1.75 x 2^-6 and addend 2^16: the
       requirement truncates each product to 2^-11 and the tie rounds to
       2^16, while the two-step rule truncated the sum 24.5 x 2^-12 as one
       term and rounded up to 2^16 + 2^-7.
     - serious
     - Fixed. The specification and the model truncate every term against
       ``E``, and the lane gives the same by the correction table of
       DR-2. The worked case of the specification is this one.
     - the model's rational check (a planted sum-first fault is caught);
       ``window`` (addends 1, 2, 27 to 31 and 40 places above ``Ep`` at every
       source); the lane's unit bench
   * - DR-28
     - A dot result 2 - 2^-24 rounds up to 2.0, and a dependent DOT16 at
       distance 1 with cancelling products needs the window of exponent 1;
       a loop that took L6's exponent 0 would keep a 2^-27 bit.
     - serious as written for the plan
     - Already handled: the loop and stage 6 form the next operation's
       set-up for both exponents and choose by the carry. Passes at
       distances 1 to 4, and the FMA64 analogue too.
     - ``window``; the lane's unit bench
   * - DR-29
     - DOT16 writes the upper half of accumulator 5 and FMA64 reads it at
       distance 1: the merged FP64 word exists only once W is packed.
     - serious
     - Fixed as DR-16: the reader waits in IR until distance 3, and
       ``op_ready`` covers the wait.
     - ``interlock``; the spine's unit bench
   * - DR-30
     - A core reset after ``ctl_ack`` rose, with ``ctl_req`` still high and
       new address and data set up: the plan's rule drops ``ctl_ack``
       before ``ctl_req`` falls and takes the held request as new after the
       reset. The design as built also dropped ``ctl_ack`` there.
     - serious
     - Fixed. ``ctl_ack`` is its own completed flag in ``ctrl_clk``, cleared
       only when ``ctl_req`` falls, so it holds through a core reset and the
       request does not reach the core again.
     - ``core_reset``; the spine's unit bench
   * - DR-31
     - The top synthesized to 16,623 cells but placed 31,326 (taps
       included, fill left out), 5,514 of them hold buffers, mostly on
       scan links across clock gates and on the SRAM write pins.
     - minor
     - Fixed at the causes. Hold repair pads only the ends under its
       margin, each SRAM clock gate taps the register tree through a
       buffer of its own, so that the registers' spread at SS stays at
       24 ps, and the margin is 5 ps. The scan links needed 35 buffers
       once the tree was balanced, so no lockup latch was added.
       2,288 hold buffers remain, 2,168 of them on the operand inputs,
       whose zero minimum input delay at the registers' mean arrival
       meets 5% derate on about 250 ps of clock at FF.
     - ``runs/top_hold.rst``; the run of record
   * - DR-32
     - The lane met setup by 12.1 ps alone and the cluster by 1.9 ps when
       timed flat.
     - minor
     - Every flat path under 15 ps lies inside a lane, so no budget
       caused the gap, which comes from the final stage's extraction and
       gates timed as switching together. The comparison of every lane
       pin showed four budgets kinder than the top: the addend selects
       (250 to 370 ps), ``acc_word`` (400 to 610 ps), ``stall`` (200 to
       340 ps) and the hold of ``out_*`` (0 to -80 ps). They are now set
       from the top's arrivals plus 30 ps, and the lane closes against
       them.
     - ``runs/lane_budgets.rst``; ``make check-flat-timing`` in the run of
       record
   * - DR-33
     - ``QUEUE_DEPTH`` 2 was never run by the top-level bench, and an issue
       wait under ``LANE_DISABLE`` was not checked against the model.
     - minor
     - Fixed. The RTL and the bench take their default depth from
       ``VFMA_QUEUE_DEPTH``, so the design file
       ``designs/vfma_cluster_depth2.json`` builds the cluster at depth 2
       without a parameter override, and the cluster's sign-off
       configuration runs it as ``-D queue=_depth2``. Every bench run
       has a depth-2 set of vectors. ``interlock`` plays its dependences
       with lanes disabled and pairs a writer and its reader across
       ``LANE_DISABLE`` writes.
     - all twelve runs with coverage at depth 2 in CI, and mutants at
       depth 2 in ``make signoff`` (``runs/depth2_bench.rst``);
       ``interlock``
   * - DR-34
     - Two kinds of surviving mutant, the far path's place pick when the
       frame's exponent overflows and a node of the dot path's
       leading-zero count, were argued invisible from a reading of the
       RTL alone.
     - minor
     - Proved for one step of the accumulate loop, from any state, with
       the open formal tools: the far mutant under a frame below 4094,
       the dot mutant without a marker at bit 0 and but for the exponent
       of a zero or special result. The conditions stay argued in
       ``tb/README.rst``. The equivalence checker left both undecided in
       the whole lane within its budget of 1800 s.
     - ``make prove-mutants``, with a changed patch beside each that must
       fail
   * - DR-35
     - At 1000 MHz the control clock is exactly ten core cycles, and
       ``core_reset`` failed: an access acknowledged by the core 6 ns
       before a core reset showed ``ctl_ack`` 25.3 ns after the reset
       pin fell, against the 2.5 control cycles that the interface
       allows. The core's acknowledge register clears only at the first
       core edge of the reset, and a control edge between the pin and
       that edge took it as crossing. The run failed the same way at a
       core period of 0.9969 ns, so the gap was the design's and not the
       clock ratio's.
     - minor
     - The acknowledge leaves the control registers ANDed with the
       synchronized core reset, which the reset pin clears at once. The
       crossing's entry names the reset synchronizer's last stage as the
       clear that gates it.
     - ``core_reset`` at 1.000 ns in sign-off's bench, and at core
       periods from 0.95 to 1.2 ns
   * - SG-1
     - With 300 ps of insertion delay allowed below the lane gate, the
       gate's enable window at 1000 MHz is 1000 - 300 - 32 - 50 = 618 ps,
       while the 340 ps ``stall`` budget and about 284 ps inside the lane
       need about 624 ps.
     - serious
     - The allowance is taken from the lane's tree as built, measured
       again on the release 1.2 lane, and the specification gives the
       lane's remainder of the stall path from it.
     - the gating check at SS on the 1000 MHz lane; the stall paths of
       ``make check-flat-timing``
   * - SG-2
     - Scaled by the period, the lane budgets of ``acc_word`` (610 to
       569 ps), ``rst_n`` (500 to 467 ps) and ``scan_out`` (500 to
       467 ps) fall below what the top delivers (575, 494 and 468 ps),
       so closing the lane alone would no longer cover the top.
     - serious
     - The lane's budgets are flop, wire and fan-out delays and stay as
       they are. Only the lane's remainders shrink, and the arrivals are
       measured again on the 1000 MHz top by the same rule, the top's
       arrival plus 30 ps rounded up to 10 ps.
     - the lane budget run on the 1000 MHz top; ``make
       check-flat-timing``
   * - SG-3
     - ``op_ready`` and ``res_stall`` had budgets only in the project's
       own sign-off configuration, since the locked ``op_*`` and
       ``res_*`` entries give only input and only output delays. A
       ``res_stall`` budget of 300 ps would have timed the stall
       registers' paths with 668 ps where 520 ps exist.
     - minor
     - Both pins have locked entries at the grade's shares, 401 ps out
       for ``op_ready`` and 448 ps in for ``res_stall``, and the
       constraints write every share from the period.
     - sign-off's ``sdc`` check against the locked limits
   * - SG-4
     - The lane starts at 53.5% of its 7,365.5 um2 core, so the floorplan
       check's 55% leaves about 110 um2, or about 860 cells, while the
       last restructure of the loop added 2,856 cells.
     - serious
     - The outline stays, and an RTL change of the grade recovers area
       elsewhere in the lane before it spends any.
     - the floorplan check's starting utilization (``make
       check-floorplan``); the die-area goals
   * - SG-5
     - 194 of the 226 flat endpoints within 15 ps of the worst are paths
       that start and end in the L6 rank, which moving work into L5 or L7
       cannot shorten, and their cells are already SLVT.
     - serious
     - The loop gets fewer logic levels first, synthesized alone against
       about 930 ps at SS, before the lane is laid out again.
     - ``make synth-loop`` (``runs/loop_2_0.rst``); the lane's placed
       timing at SS
   * - DR-36
     - At 1.000 ns the loop synthesized alone missed the clock by 92 ps.
       Its latest path spent about 115 ps choosing the addend among
       stage 4 and the L6 and L7 forwards, with a fan-out of 37 into the
       alignment shifters, before the first shift level, and every path
       that starts and ends in L6 began with that choice.
     - serious
     - The choice moves to the end of the cycle before, when the
       operation is in L4 and its select is known. The loop loads the
       alignment, the frame and the effective subtraction of the
       operation entering L5 from the stage-4 set-up, from its own next
       set-up or from a set-up of its L6 result, which moves out of
       stage 6, so the shifters' controls come straight from registers.
       The forwarded significand and class bits are loaded from the L6
       or L7 result in the same way, leaving one 2:1 choice against
       stage 4. The stage-4 set-up gains that choice at the end of its
       cycle.
     - ``runs/loop_2_0.rst`` (the loop and the lane synthesized, the lane
       placed); ``chains``, ``interlock`` and ``random``; the equivalence
       of the placed lane
   * - DR-37
     - An FMA64 whose product lies below the minimum exponent and whose
       addend is subnormal took the far path's fixed place at the frame
       for an effective addition too, which holds only for a difference.
       A sum in [2^-1021, 2^-1020) lost its top bit and came back
       subnormal with a false underflow, from every addend source: 1.5
       times ``0x000FFFFFFFFFFFFF`` plus ``0x000FFFFFFFFFFFFF`` in RTZ
       gave ``0x0007FFFFFFFFFFFD`` with flags ``0x3`` for
       ``0x0023FFFFFFFFFFFE`` with inexact alone.
     - serious
     - The fixed place is taken for an effective subtraction alone, so
       that a sum takes the far path's one-place normalization, for
       operand C, an accumulator and the forwarded result alike.
     - the lane's unit bench (``make unit-lane``), which fails on the
       earlier RTL; every bench run
   * - DR-38
     - The columns took the synchronized core reset, which falls
       asynchronously, as a synchronous reset on the result register,
       the write enables and the half enables. Its arrival spread
       between these flops could load a zeroed or partly zeroed result
       at the same edge as a live write enable, which the SRAM then
       wrote into the accumulator, and an enable caught in its aperture
       could go metastable into the SRAM's gate.
     - serious
     - The columns take the reset through one more register, as each
       lane does at its pin, the write address moves into each column
       under that reset, and each SRAM's clock stops from the columns'
       first reset edge. Only a result that is in the result register
       when the reset is asserted can still be written.
     - ``make check-write-path-reset``, with its fail case on the
       earlier RTL; ``core_reset``
   * - DR-39
     - Each SRAM's write followed the columns' own register of the core
       reset, and ``res_valid`` the hazard logic's valid bits, which
       take the falling reset directly. Nothing ordered the two
       samples, so a result that entered the result register at the
       edge that cleared the valid bits could still be written one edge
       later. An operation that was lost and never shown then changed
       its accumulator word, and a sender that sends the lost
       operations again adds it twice.
     - serious
     - Each SRAM's write waits for the valid bit that drives
       ``res_valid``, so that a result is written only in a cycle in
       which it is shown, whichever register takes the reset first.
       No other state that survives a core reset is decided by a
       sample of its own: the counters, flags and previous results are
       cleared, and the control port keeps the behaviour that the
       interface gives for an access cut short by a reset.
     - ``make reset-order``, which fails on the earlier RTL with the
       columns' register one edge late; ``make
       check-write-path-reset`` and ``make
       check-write-path-reset-netlist``, each seen to fail on the
       earlier design
