--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,6 +120,14 @@
                 holds a result with flags in the result register, writes with
                 ``ctl_req`` held high for 16 cycles after ``ctl_ack``, and an
                 access at rest.
+                Next comes ``COUNT_FREEZE`` (see `Counter freeze`_). It is set
+                at rest for ``stalls`` and then ``workload`` with lanes 2 to 5
+                off, cleared by a write that changes only the bit, and set and
+                cleared under streams of FMA64 operations, three times at full
+                rate and four times with ``res_stall`` high in every other
+                cycle. Then the core reset alone is given twice in mid-traffic
+                with the bit set, followed by a read of ``LANE_DISABLE`` and then
+                of ``OP_COUNT`` in the first ``ctrl_clk`` cycle.
                 Then the control reset alone, five times in a write of
                 ``LANE_DISABLE`` while ``partial`` and then FMA64 traffic on the
                 same lanes are checked, each followed by a read raised in the
@@ -242,6 +250,63 @@
 before the request reaches the core and for one after the core's part of
 the access.
 
+Counter freeze
+~~~~~~~~~~~~~~
+
+``COUNT_FREEZE`` is judged against the bench's own events, which it totals
+for every core cycle whatever the bit says.
+An operation counts in the cycle in which it is sent, a stall in the
+cycle after ``res_stall`` is high, when the stall register holds it, and
+a result in the cycle in which writeback takes it.
+``LANE_DISABLE`` must read back bit 8 with bits 7:0, and results must
+show the lane disables as they were written, whatever the bit.
+
+While the bit is set at rest, the counters must read as they did before
+the frozen cases, with ``RESULT_COUNT`` equal to ``OP_COUNT``, and once it
+is clear they must count the next traffic exactly.
+Under traffic, each counter is read twice while the bit is set, and the
+two reads must agree.
+The three values must be the bench's totals of one and the same core
+cycle between the request and the acknowledge of the write that set the
+bit.
+The counts at rest after the window must be those values plus every
+event after one cycle of the write that cleared it.
+
+Each of these writes also turns lanes 3 to 0 off or on again.
+At full rate an operation leaves IR in the cycle after it is sent, so
+the first operation that shows the new lanes was sent in the cycle in
+which the core performed the write, and the counters must fit exactly
+that cycle.
+With stalls the results do not show that cycle, so the three counters
+must fit one cycle together.
+``control`` fails unless, for each counter, some window has one of its
+events in the cycle of the write and some in the cycle after it, both
+for the write that sets the bit and for the one that clears it.
+A counter whose hold starts or ends a cycle early or late then shows.
+
+The patched bench fails on the RTL of release 1.2, where ``LANE_DISABLE``
+reads ``0x5A`` after the write of ``0xFFFFFF5A`` in ``control``.
+It was also run on copies of the patched RTL with the freeze changed in
+``vfma_control_registers``, and ``control`` failed on each:
+
+=====================================  =========================================================
+Change                                 First failure
+=====================================  =========================================================
+only ``OP_COUNT`` held                 ``RESULT_COUNT`` after the frozen cases
+``OP_COUNT`` not held                  ``OP_COUNT`` after the frozen cases
+``STALL_COUNT`` not held               ``STALL_COUNT`` after the frozen cases
+``RESULT_COUNT`` not held              ``RESULT_COUNT`` after the frozen cases
+``RESULT_COUNT`` held while clear      ``RESULT_COUNT`` read under ``workload``
+the counters held whatever the bit     ``OP_COUNT`` read under ``workload``
+all three held one cycle late          the held counts against the cycle that the lanes show
+all three held one cycle early         the held counts against the cycle that the lanes show
+``STALL_COUNT`` held one cycle late    no single cycle fits the three held counts
+``RESULT_COUNT`` held one cycle late   no single cycle fits the three held counts
+bit 8 read as 0                        ``LANE_DISABLE`` after the write of ``0xFFFFFF5A``
+the bit loaded by every access         the write after the one of ``0xFFFFFF5A``
+the bit kept through the core reset    ``LANE_DISABLE`` read after the core reset
+=====================================  =========================================================
+
 Faults
 ------
 
@@ -273,6 +338,8 @@
 ``stall_cost``   ``stalls``       the stalled cycles of one measured stall counted one short
 ``split_wait``   ``interlock``    the first reader after a ``LANE_DISABLE`` write whose writer
                                   came before it expected not to wait
+``freeze_late``  ``control``      counters held under traffic expected one cycle after the write
+                                  that set ``COUNT_FREEZE``
 ===============  ===============  ================================================================
 
 Limits
@@ -286,7 +353,8 @@
 The cycle in which ``RESULT_COUNT`` counts a result can't be seen at the
 ports, because the core performs a read several core cycles after the
 request and the bench only bounds it.
-A counter that counts each result taken a few cycles late still passes.
+Only the ``COUNT_FREEZE`` windows at full rate pin it, through the cycle
+that the lanes show.
 The range seen is printed at the end of the run.
 The coverage and mutants of the depth-2 build are counted apart from
 those of the default build, since each is a sign-off run of its own.
--- a/tb/vfma_cluster_bench.sv
+++ b/tb/vfma_cluster_bench.sv
@@ -99,6 +99,19 @@
   int           stall_cycles = 0;
   int           results_taken = 0;
   int           result_count = 0;
+  bit           count_freeze_model = 1'b0;
+  bit           count_freeze_moving = 1'b0;
+  bit           counts_unknown = 1'b0;
+
+  // events by core cycle, whatever COUNT_FREEZE says: operations accepted, cycles with the stall register set and
+  // results taken, each as a running total
+  localparam int LOG_CYCLES = 65536;
+  int           op_events = 0;
+  int           stall_events = 0;
+  int           result_events = 0;
+  int           op_log [LOG_CYCLES];
+  int           stall_log [LOG_CYCLES];
+  int           result_log [LOG_CYCLES];
 
   // core side
   int   tick = 0;
@@ -164,6 +177,8 @@
   int   results_at_raise = 0;
   int   result_count_at_raise = 0;
   int   result_count_at_ack = 0;
+  int   raise_tick = 0;
+  int   ack_tick = 0;
   logic [31:0] flags_lower_at_raise = '0;
   real  raise_ns = 0.0;
   bit   ack_held = 1'b0;
@@ -269,6 +284,45 @@
     fail($sformatf("watchdog: run %s still going at %0d ns", test_name, RUN_LIMIT_NS));
   end
 
+  // an event is counted unless COUNT_FREEZE holds the counters, and one that meets a write of the bit leaves them
+  // unknown until the test that made the write works them out
+  task automatic count_op();
+    op_events++;
+    if (count_freeze_moving)
+      counts_unknown = 1'b1;
+    else if (!count_freeze_model)
+      ops_accepted++;
+  endtask
+
+  task automatic count_stall();
+    stall_events++;
+    if (count_freeze_moving)
+      counts_unknown = 1'b1;
+    else if (!count_freeze_model)
+      stall_cycles++;
+  endtask
+
+  task automatic count_result();
+    result_events++;
+    if (count_freeze_moving)
+      counts_unknown = 1'b1;
+    else if (!count_freeze_model)
+      result_count++;
+  endtask
+
+  // totals up to and including core cycle c. A stall driven in one cycle sets the stall register in the next.
+  function automatic int ops_through(input int c);
+    return op_log[c % LOG_CYCLES];
+  endfunction
+
+  function automatic int stalls_through(input int c);
+    return stall_log[(c - 1) % LOG_CYCLES];
+  endfunction
+
+  function automatic int results_through(input int c);
+    return result_log[c % LOG_CYCLES];
+  endfunction
+
   // results
   task automatic take_result();
     int slot;
@@ -315,7 +369,7 @@
     slot_taken[slot] = tick;
     slot_head++;
     results_taken++;
-    result_count++;
+    count_result();
     flags_upper |= slot_flags[slot];
     flags_window |= slot_flags[slot];
     if (!flags_clear_pending)
@@ -480,7 +534,7 @@
       slot_products[(case_first_slot + case_ops) % SLOTS] = fp8_products(op_opcode, op_lane_en & ~lane_disable_model);
       slot_sent[(case_first_slot + case_ops) % SLOTS] = tick;
       case_ops++;
-      ops_accepted++;
+      count_op();
       if (!(case_ops == result_length / 2 && inject("order")) && !(case_ops == result_length && inject("unsent")))
         note_sent();
       if (case_ops == result_length && inject("drop"))
@@ -491,7 +545,7 @@
       last_send_ns = now_ns();
     end
     if (res_stall)
-      stall_cycles++;
+      count_stall();
   endtask
 
   // one core cycle: look at the outputs, then drive the inputs
@@ -555,13 +609,13 @@
         end
         pending_valid = 1'b0;
         pending_sent_tick = tick;
-        ops_accepted++;
+        count_op();
         note_sent();
       end else begin
         op_valid = 1'b0;
       end
       if (res_stall)
-        stall_cycles++;
+        count_stall();
     end
   endtask
 
@@ -573,6 +627,9 @@
     ready_now = op_ready;
     observe();
     drive();
+    op_log[tick % LOG_CYCLES] = op_events;
+    stall_log[tick % LOG_CYCLES] = stall_events;
+    result_log[tick % LOG_CYCLES] = result_events;
     send_allowed = may_send();
     ready_before = {ready_before[0], ready_now};
     -> cycle_done;
@@ -612,6 +669,8 @@
     ops_accepted = 0;
     stall_cycles = 0;
     result_count = 0;
+    count_freeze_model = 1'b0;
+    counts_unknown = 1'b0;
   endtask
 
   task automatic reset_both();
@@ -726,10 +785,9 @@
   endtask
 
   // directed operations
-  task automatic send_op(input logic [7:0] lane_en, input logic [18:0] opcode, input logic [511:0] a,
+  task automatic load_op(input logic [7:0] lane_en, input logic [18:0] opcode, input logic [511:0] a,
                          input logic [511:0] b, input logic [511:0] c, input logic [511:0] data,
                          input logic [31:0] flags);
-    int waited;
     pending_valid = 1'b1;
     pending_lane_en = lane_en;
     pending_opcode = opcode;
@@ -738,6 +796,10 @@
     pending_c = c;
     pending_data = data;
     pending_flags = flags;
+  endtask
+
+  task automatic wait_sent();
+    int waited;
     waited = 0;
     while (pending_valid) begin
       core_cycle();
@@ -747,6 +809,13 @@
     end
   endtask
 
+  task automatic send_op(input logic [7:0] lane_en, input logic [18:0] opcode, input logic [511:0] a,
+                         input logic [511:0] b, input logic [511:0] c, input logic [511:0] data,
+                         input logic [31:0] flags);
+    load_op(lane_en, opcode, a, b, c, data, flags);
+    wait_sent();
+  endtask
+
   // FMA64 vectors with hand-computed results, all RNE with operand C as addend
   task automatic fma_vector(input int index, output logic [63:0] a, output logic [63:0] b, output logic [63:0] c,
                             output logic [63:0] data, output logic [3:0] flags);
@@ -771,7 +840,7 @@
   endtask
 
   // lane i takes vector (first + i * step)
-  task automatic send_fma(input logic [7:0] lane_en, input int first, input int step);
+  task automatic load_fma(input logic [7:0] lane_en, input int first, input int step);
     logic [511:0] a, b, c, data;
     logic [31:0] flags;
     logic [63:0] lane_a, lane_b, lane_c, lane_data;
@@ -784,7 +853,12 @@
       data[64*lane +: 64] = lane_data;
       flags[4*lane +: 4] = lane_flags;
     end
-    send_op(lane_en, 19'd0, a, b, c, data, flags);
+    load_op(lane_en, 19'd0, a, b, c, data, flags);
+  endtask
+
+  task automatic send_fma(input logic [7:0] lane_en, input int first, input int step);
+    load_fma(lane_en, first, step);
+    wait_sent();
   endtask
 
   task automatic drain();
@@ -841,6 +915,7 @@
     ctl_wdata = data;
     ctl_outstanding = 1'b1;
     raise_ns = now_ns();
+    raise_tick = tick;
     ops_at_raise = ops_accepted;
     stalls_at_raise = stall_cycles;
     results_at_raise = results_taken;
@@ -855,6 +930,7 @@
       lane_disable_next = data[7:0];
       lane_disable_switched = 1'b0;
       lane_disable_moving = 1'b1;
+      count_freeze_moving = data[8] !== count_freeze_model;
     end
     since_raise = 0;
     waited = 0;
@@ -881,6 +957,7 @@
         fail($sformatf("control cycle %0d: ctl_ack %0d cycles after a request at rest", ctl_tick, since_raise));
     end
     read_data = ctl_rdata;
+    ack_tick = tick;
     ops_at_ack = ops_accepted;
     stalls_at_ack = stall_cycles;
     result_count_at_ack = result_count;
@@ -891,6 +968,8 @@
     if (write && address == ADDR_LANE_DISABLE) begin
       lane_disable_model = data[7:0];
       lane_disable_moving = 1'b0;
+      count_freeze_model = data[8];
+      count_freeze_moving = 1'b0;
     end
 
     // a slow requester holds ctl_req after ctl_ack, which must neither repeat the access nor drop ctl_ack
@@ -1005,6 +1084,8 @@
 
   task automatic ctl_final_checks();
     logic [31:0] previous;
+    if (counts_unknown)
+      fail("COUNT_FREEZE was written under traffic, and the counters were not worked out");
     ctl_busy = 1'b1;
     fork
       begin
@@ -1859,9 +1940,10 @@
         ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after a write");
         ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after a write");
         ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after writes elsewhere");
+        // bit 8 is COUNT_FREEZE, which holds the counters at rest until the next write clears it
         ctl_write_expect(ADDR_LANE_DISABLE, 32'hFFFF_FF5A, 32'h0, "LANE_DISABLE");
-        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_005A, "LANE_DISABLE");
-        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_00A5, 32'h0000_005A, "LANE_DISABLE");
+        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_015A, "LANE_DISABLE");
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_00A5, 32'h0000_015A, "LANE_DISABLE");
         ctl_expect(ADDR_LANE_DISABLE, 32'h0000_00A5, "LANE_DISABLE");
         ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_003C, 32'h0000_00A5, "LANE_DISABLE");
         ctl_busy = 1'b0;
@@ -2057,9 +2139,349 @@
     ctl_final_checks();
   endtask
 
+  // COUNT_FREEZE
+  function automatic logic [31:0] lane_disable_value();
+    return {23'h0, count_freeze_model, lane_disable_model};
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    return counter == 0 ? "OP_COUNT" : counter == 1 ? "STALL_COUNT" : "RESULT_COUNT";
+  endfunction
+
+  function automatic int events_through(input int counter, input int c);
+    return counter == 0 ? ops_through(c) : counter == 1 ? stalls_through(c) : results_through(c);
+  endfunction
+
+  task automatic ctl_expect_counts_equal(input string when);
+    logic [31:0] ops;
+    logic [31:0] results;
+    ctl_read_register(ADDR_OP_COUNT, ops);
+    ctl_read_register(ADDR_RESULT_COUNT, results);
+    if ($isunknown(ops) || ops !== results)
+      fail($sformatf("RESULT_COUNT %0d and OP_COUNT %0d at rest %s", results, ops, when));
+  endtask
+
+  // set and cleared at rest: cases with operations, stalls and results leave every counter as it was, while the
+  // lane disables act as usual, and the counters count in full once the bit is clear
+  task automatic freeze_at_rest();
+    int events_before [3];
+    events_before = '{op_events, stall_events, result_events};
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_0100, lane_disable_value(), "LANE_DISABLE setting COUNT_FREEZE");
+        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_0100, "LANE_DISABLE with COUNT_FREEZE");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    play_case("stalls");
+    finish_case();
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_013C, 32'h0000_0100, "LANE_DISABLE with COUNT_FREEZE");
+        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_013C, "LANE_DISABLE with COUNT_FREEZE");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    play_case("workload");
+    finish_case();
+    if (op_events == events_before[0] || stall_events == events_before[1] || result_events == events_before[2])
+      fail("the frozen cases lack operations, stalls or results");
+    ctl_final_checks();
+
+    // a write that changes only the bit writes the lane disables back
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_expect_counts_equal("after frozen cases");
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_003C, 32'h0000_013C, "LANE_DISABLE clearing COUNT_FREEZE");
+        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_003C, "LANE_DISABLE after COUNT_FREEZE");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    for (int i = 0; i < 8; i++)
+      send_fma(8'hFF, i, 1);
+    drain();
+    stall_request = 1'b1;
+    core_idle(4);
+    stall_request = 1'b0;
+    core_idle(3);
+    ctl_final_checks();
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, 32'h0000_003C, "LANE_DISABLE");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    play_case("stalls");
+    finish_case();
+    ctl_final_checks();
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_expect_counts_equal("after counting again");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+  endtask
+
+  // set and cleared under a stream of FMA64 operations, each write with a change of lanes 3:0. Two reads of each
+  // counter in the window must agree, and the three values must be the bench's own totals at one cycle between the
+  // request and the acknowledge of the write, as must the counts after the clear. Without stalls an operation leaves
+  // IR in the cycle after it is sent, so the first one under the new lanes was sent in the cycle of the write, and
+  // that cycle is checked exactly.
+  bit freeze_edges [3][4];
+
+  task automatic freeze_window(input bit with_stalls, input int delay);
+    localparam int STREAM = 4096;
+    int stream_tick [STREAM];
+    int base [3];
+    int base_events [3];
+    int now_events [3];
+    logic [31:0] frozen [2][3];
+    logic [31:0] after [3];
+    int write_raise [2];
+    int write_ack [2];
+    int write_cycle [2];
+    int lanes_cycle [2];
+    int fits;
+    int cycle;
+    int first_slot;
+    int loaded;
+    int sent;
+    string what;
+    bit running;
+    bit found;
+    bit lanes_fit;
+    bit late;
+    bit off;
+
+    base = '{ops_accepted, stall_cycles, result_count};
+    base_events = '{op_events, stall_events, result_events};
+    first_slot = slot_tail;
+    loaded = 0;
+    sent = 0;
+    pending_timed = !with_stalls;
+    running = 1'b1;
+    ctl_busy = 1'b1;
+    fork
+      begin
+        while (running || pending_valid) begin
+          stall_request = with_stalls && running && tick[0];
+          if (running && !pending_valid) begin
+            load_fma(8'hFF, loaded, 1);
+            loaded++;
+          end
+          core_cycle();
+          if (!pending_valid && sent < loaded) begin
+            if (sent == STREAM)
+              fail("too many operations under COUNT_FREEZE writes");
+            stream_tick[sent] = pending_sent_tick;
+            sent++;
+          end
+        end
+        stall_request = 1'b0;
+        drain();
+        core_idle_while_busy();
+      end
+      begin
+        repeat (delay) ctl_cycle();
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_010F, 32'h0, "LANE_DISABLE setting COUNT_FREEZE in traffic");
+        write_raise[0] = raise_tick;
+        write_ack[0] = ack_tick;
+        ctl_read_register(ADDR_OP_COUNT, frozen[0][0]);
+        ctl_read_register(ADDR_STALL_COUNT, frozen[0][1]);
+        ctl_read_register(ADDR_RESULT_COUNT, frozen[0][2]);
+        ctl_check_flags();
+        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_010F, "LANE_DISABLE with COUNT_FREEZE in traffic");
+        ctl_read_register(ADDR_RESULT_COUNT, frozen[1][2]);
+        ctl_read_register(ADDR_STALL_COUNT, frozen[1][1]);
+        ctl_read_register(ADDR_OP_COUNT, frozen[1][0]);
+        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, 32'h0000_010F, "LANE_DISABLE clearing COUNT_FREEZE in traffic");
+        write_raise[1] = raise_tick;
+        write_ack[1] = ack_tick;
+        repeat (2) ctl_cycle();
+        running = 1'b0;
+        ctl_busy = 1'b0;
+      end
+    join
+    pending_timed = 1'b1;
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_read_register(ADDR_OP_COUNT, after[0]);
+        ctl_read_register(ADDR_STALL_COUNT, after[1]);
+        ctl_read_register(ADDR_RESULT_COUNT, after[2]);
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    now_events = '{op_events, stall_events, result_events};
+
+    for (int counter = 0; counter < 3; counter++) begin
+      if ($isunknown(frozen[0][counter]) || frozen[0][counter] !== frozen[1][counter])
+        fail($sformatf("%s read %0d and then %0d while COUNT_FREEZE was set", counter_name(counter),
+                       frozen[0][counter], frozen[1][counter]));
+      if (frozen[0][counter] < base[counter] + events_through(counter, write_raise[0]) - base_events[counter] ||
+          frozen[0][counter] > base[counter] + events_through(counter, write_ack[0]) - base_events[counter])
+        fail($sformatf("%s held at %0d, expected %0d to %0d from the write that set COUNT_FREEZE",
+                       counter_name(counter), frozen[0][counter],
+                       base[counter] + events_through(counter, write_raise[0]) - base_events[counter],
+                       base[counter] + events_through(counter, write_ack[0]) - base_events[counter]));
+    end
+
+    // the lanes show the cycle of each write at full rate
+    lanes_cycle = '{-1, -1};
+    if (!with_stalls) begin
+      for (int op = 0; op < sent; op++) begin
+        off = slot_data[(first_slot + op) % SLOTS][255:0] == '0 && slot_flags[(first_slot + op) % SLOTS][15:0] == '0;
+        if (lanes_cycle[0] < 0 && off)
+          lanes_cycle[0] = stream_tick[op];
+        else if (lanes_cycle[0] >= 0 && lanes_cycle[1] < 0 && !off)
+          lanes_cycle[1] = stream_tick[op];
+      end
+      if (lanes_cycle[0] < 0 || lanes_cycle[1] < 0)
+        fail("the stream did not span both LANE_DISABLE writes");
+    end
+
+    // the cycles at which the three counters stopped and started again as one
+    late = !with_stalls && inject("freeze_late");
+    for (int write = 0; write < 2; write++) begin
+      fits = 0;
+      write_cycle[write] = -1;
+      lanes_fit = 1'b0;
+      for (int c = write_raise[write]; c <= write_ack[write]; c++) begin
+        found = 1'b1;
+        for (int counter = 0; counter < 3; counter++) begin
+          if (write == 0)
+            found &= frozen[0][counter] == base[counter] + events_through(counter, c + late) - base_events[counter];
+          else
+            found &= after[counter] == frozen[0][counter] + now_events[counter] - events_through(counter, c);
+        end
+        if (found) begin
+          fits++;
+          write_cycle[write] = c;
+          lanes_fit |= c == lanes_cycle[write];
+        end
+      end
+      what = write == 0 ? "held" : "after the window";
+      if (fits == 0 && write == 0)
+        fail($sformatf("held: OP_COUNT %0d, STALL_COUNT %0d and RESULT_COUNT %0d fit no single cycle of %s",
+                       frozen[0][0], frozen[0][1], frozen[0][2], "the write that set COUNT_FREEZE"));
+      if (fits == 0 && write == 1)
+        fail($sformatf("after the window: OP_COUNT %0d, STALL_COUNT %0d and RESULT_COUNT %0d fit no single cycle of %s",
+                       after[0], after[1], after[2], "the write that cleared COUNT_FREEZE"));
+      if (fits > 1)
+        write_cycle[write] = -1;
+      if (!with_stalls) begin
+        if (!lanes_fit) begin
+          what = write == 0 ? "the held counts" : "the counts after the window";
+          fail($sformatf("%s do not fit cycle %0d, the cycle of the LANE_DISABLE write shown by the lanes", what,
+                         lanes_cycle[write] - cycle_base));
+        end
+        write_cycle[write] = lanes_cycle[write];
+      end
+    end
+
+    // events next to the cycle of each write, which a counter held or released a cycle early or late would show
+    for (int write = 0; write < 2; write++)
+      if (write_cycle[write] >= 0)
+        for (int counter = 0; counter < 3; counter++)
+          for (int side = 0; side < 2; side++) begin
+            cycle = write_cycle[write] + side;
+            if (events_through(counter, cycle) != events_through(counter, cycle - 1))
+              freeze_edges[counter][2 * write + side] = 1'b1;
+          end
+    what = with_stalls ? "with stalls" : "at full rate";
+    for (int write = 0; write < 2; write++)
+      if (write_cycle[write] >= 0)
+        write_cycle[write] -= cycle_base;
+    $display("COUNT_FREEZE %s: set in cycle %0d, cleared in cycle %0d, held at %0d operations, %0d stalls, %0d results",
+             what, write_cycle[0], write_cycle[1], frozen[0][0], frozen[0][1], frozen[0][2]);
+
+    ops_accepted = after[0];
+    stall_cycles = after[1];
+    result_count = after[2];
+    counts_unknown = 1'b0;
+    ctl_final_checks();
+  endtask
+
+  // the core reset alone in mid-traffic while the bit is set, with a read in the first control cycle after it
+  task automatic freeze_core_reset();
+    logic [31:0] previous_ops;
+    int cut;
+
+    load_case("chains");
+    cut = stim_length / 3;
+    if (cut > 100)
+      cut = 100;
+    for (int trial = 0; trial < 2; trial++) begin
+      ctl_busy = 1'b1;
+      fork
+        begin
+          ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0181);
+          ctl_busy = 1'b0;
+        end
+        core_idle_while_busy();
+      join
+      play_until("chains", cut);
+      previous_ops = '0;
+      ctl_busy = 1'b1;
+      fork
+        begin
+          @(posedge core_rst_n);
+          if (trial == 0)
+            ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after a core reset with COUNT_FREEZE set");
+          else
+            ctl_check_op_count(previous_ops);
+          ctl_busy = 1'b0;
+        end
+        begin
+          core_reset_pulse(12, 1'b1);
+          wait_ready_rise();
+          for (int i = 0; i < 12; i++)
+            send_fma(8'hFF, i, 3);
+          drain();
+          stall_request = 1'b1;
+          core_idle(5);
+          stall_request = 1'b0;
+          core_idle(3);
+          core_idle_while_busy();
+        end
+      join
+      ctl_final_checks();
+    end
+  endtask
+
+  task automatic count_freeze();
+    string what;
+    freeze_edges = '{default: '{default: 1'b0}};
+    freeze_at_rest();
+    for (int trial = 0; trial < 3; trial++)
+      freeze_window(1'b0, trial + 1);
+    for (int trial = 0; trial < 4; trial++)
+      freeze_window(1'b1, trial + 1);
+    for (int counter = 0; counter < 3; counter++)
+      for (int place = 0; place < 4; place++)
+        if (!freeze_edges[counter][place]) begin
+          what = place < 2 ? "set the bit" : "cleared it";
+          fail($sformatf("no COUNT_FREEZE window had an event of %s in the cycle %0d after the write that %s",
+                         counter_name(counter), place % 2, what));
+        end
+    freeze_core_reset();
+  endtask
+
   // the register checks expect reset values at the start, so the control resets come second
   task automatic run_control();
     control_registers();
+    count_freeze();
     control_resets();
   endtask
 
@@ -2069,7 +2491,7 @@
         fault != "unsent" && fault != "first_send" && fault != "ack_mask" && fault != "lanes" && fault != "pending" &&
         fault != "rdata" && fault != "late_sweep" && fault != "short_sweep" && fault != "core_bypass" &&
         fault != "ctrl_bypass" && fault != "stall_cost" &&
-        fault != "split_wait")
+        fault != "split_wait" && fault != "freeze_late")
       fail($sformatf("unknown fault '%s'", fault));
     reset_both();
     case (test_name)
