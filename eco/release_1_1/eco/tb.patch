--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,8 +71,8 @@
                 high, ``ctl_ack`` low. Prints the idle window as the load window.
 ``chains``      accumulator and previous-result chains.
 ``specials``    special values and flags.
-``stalls``      ``res_stall`` patterns, with ``OP_COUNT``, ``STALL_COUNT`` and
-                ``FLAGS`` read during the case. Prints ``FIGURE
+``stalls``      ``res_stall`` patterns, with ``OP_COUNT``, ``STALL_COUNT``,
+                ``RESULT_COUNT`` and ``FLAGS`` read during the case. Prints ``FIGURE
                 stall_slots_per_cycle`` and fails unless every stall measured
                 costs a sender at full rate exactly its length.
 ``random``      random operations, enables and stalls.
@@ -85,16 +85,18 @@
                 ``interlock_disabled``, and set back to 0. Last come writer and
                 reader pairs on lane 0 while eight writes turn lane 0 off.
 ``core_reset``  the core reset alone in mid-traffic, three times with a read of
-                ``OP_COUNT`` pending across it, then a replay of ``chains`` from
-                cycle 0, a reset with every lane idle, and a last reset in
-                mid-traffic followed by an operation in the first cycle the send
-                rule allows and a control access in the first ``ctrl_clk``
-                cycle. Then come resets of 1, 2, 4 and 8 cycles right behind
+                ``OP_COUNT`` and three times with a read of ``RESULT_COUNT``
+                pending across it, then a replay of ``chains`` from cycle 0, a
+                reset with every lane idle, and two more resets in mid-traffic,
+                each followed by an operation in the first cycle the send rule
+                allows and a read in the first ``ctrl_clk`` cycle, of
+                ``OP_COUNT`` after the first and of ``RESULT_COUNT`` after the
+                second. Then come resets of 1, 2, 4 and 8 cycles right behind
                 FMA64 results in every lane, each followed by an operation that
                 adds the previous result to a zero product and must return +0.
                 Next, an operation is sent in the first cycle of a reset of 1 and
-                of 8 cycles, which the send rule allowed: it gives no result and
-                ``OP_COUNT`` reads 0.
+                of 8 cycles, which the send rule allowed: it gives no result, and
+                ``OP_COUNT`` and ``RESULT_COUNT`` read 0.
                 The run goes on with the core reset alone while ``ctl_req`` is
                 held after ``ctl_ack``, with ``ctl_addr`` and ``ctl_wdata``
                 changed to a write of ``LANE_DISABLE``: resets of 1 to 250 cycles,
@@ -111,11 +113,12 @@
                 releases ``ctrl_rst_n`` must see ``ctl_ack`` after exactly 4
                 cycles. A normal core reset with ``test_mode`` low follows.
 ``control``     every register, lane disables on ``workload`` with counter and flag
-                reads during it, directed FMA64 operations with disabled lanes,
-                ``LANE_DISABLE`` written under a stream of operations, ``FLAGS``
-                clears, stalls without traffic, ``FLAGS`` read and cleared while a
-                stall holds a result with flags in the result register, writes
-                with ``ctl_req`` held high for 16 cycles after ``ctl_ack``, and an
+                reads during it, writes to the counters after it, directed FMA64
+                operations with disabled lanes, ``LANE_DISABLE`` written under a
+                stream of operations, ``FLAGS`` clears, stalls without traffic,
+                ``FLAGS`` read and cleared and ``RESULT_COUNT`` read while a stall
+                holds a result with flags in the result register, writes with
+                ``ctl_req`` held high for 16 cycles after ``ctl_ack``, and an
                 access at rest.
                 Then the control reset alone, five times in a write of
                 ``LANE_DISABLE`` while ``partial`` and then FMA64 traffic on the
@@ -124,8 +127,10 @@
                 checks above expect the values of a fresh reset.
 ==============  ==========================================================================
 
-Every case run ends with exact reads of ``OP_COUNT``, ``STALL_COUNT``,
-``FLAGS`` and ``ID`` while the cluster is idle.
+Every case run ends with exact reads of ``OP_COUNT``, ``RESULT_COUNT``,
+``STALL_COUNT``, ``FLAGS`` and ``ID`` while the cluster is idle.
+Every operation has then returned its result, so the reads also hold
+``RESULT_COUNT`` equal to ``OP_COUNT``.
 
 Queue depth 2
 -------------
@@ -206,6 +211,13 @@
 
 A counter read during traffic must lie between the bench's own count at
 the request and at the acknowledge, and never below the previous read.
+For ``RESULT_COUNT`` the bench counts a result in the cycle in which it
+takes it, so a result that a stall holds on the bus is counted once, when
+the stall ends.
+A read of ``RESULT_COUNT`` while a stall holds the only result must give
+the count without it.
+The bench expects the registers of release 1.1 and fails on release 1.0,
+which reads 0 at address 0x05.
 A ``FLAGS`` read must hold every bit set before the request and no bit
 that no result has set.
 A result that a stall holds in the result register is not taken until
@@ -215,8 +227,8 @@
 
 In the core resets with traffic, operations are sent in every other
 cycle and ``res_stall`` is high in the middle of the reset.
-Neither may produce a result or count in ``OP_COUNT`` or
-``STALL_COUNT``.
+Neither may produce a result or count in ``OP_COUNT``, ``STALL_COUNT``
+or ``RESULT_COUNT``.
 
 An access that a core reset meets before its ``ctl_ack`` is judged by the
 time at which ``ctl_ack`` rises.
@@ -271,6 +283,10 @@
 can't be seen at the ports.
 The ``ctl_ack`` latency of an access that follows another closely, or a
 reset, is not given by the interface, so it is only bounded at 12 cycles.
+The cycle in which ``RESULT_COUNT`` counts a result can't be seen at the
+ports, because the core performs a read several core cycles after the
+request and the bench only bounds it.
+A counter that counts each result taken a few cycles late still passes.
 The range seen is printed at the end of the run.
 The coverage and mutants of the depth-2 build are counted apart from
 those of the default build, since each is a sign-off run of its own.
--- a/tb/vfma_cluster_bench.sv
+++ b/tb/vfma_cluster_bench.sv
@@ -40,6 +40,7 @@
   localparam logic [7:0] ADDR_FLAGS = 8'h02;
   localparam logic [7:0] ADDR_OP_COUNT = 8'h03;
   localparam logic [7:0] ADDR_STALL_COUNT = 8'h04;
+  localparam logic [7:0] ADDR_RESULT_COUNT = 8'h05;
   localparam logic [31:0] ID_VALUE = 32'h5646_4D41;
 
   // LANE_DISABLE under which the generator ran interlock_disabled
@@ -97,6 +98,7 @@
   int           ops_accepted = 0;
   int           stall_cycles = 0;
   int           results_taken = 0;
+  int           result_count = 0;
 
   // core side
   int   tick = 0;
@@ -122,6 +124,7 @@
   int   ready_hold = 0;
   real  core_reset_ns = 0.0;
   int   ops_before_reset = 0;
+  int   results_before_reset = 0;
   int   first_send_tick = -1;
   int   last_send_tick = -1;
   int   first_take_tick = -1;
@@ -159,6 +162,8 @@
   int   stalls_at_raise = 0;
   int   stalls_at_ack = 0;
   int   results_at_raise = 0;
+  int   result_count_at_raise = 0;
+  int   result_count_at_ack = 0;
   logic [31:0] flags_lower_at_raise = '0;
   real  raise_ns = 0.0;
   bit   ack_held = 1'b0;
@@ -310,6 +315,7 @@
     slot_taken[slot] = tick;
     slot_head++;
     results_taken++;
+    result_count++;
     flags_upper |= slot_flags[slot];
     flags_window |= slot_flags[slot];
     if (!flags_clear_pending)
@@ -605,6 +611,7 @@
     flags_upper = '0;
     ops_accepted = 0;
     stall_cycles = 0;
+    result_count = 0;
   endtask
 
   task automatic reset_both();
@@ -643,6 +650,7 @@
     in_core_reset = 1'b1;
     reset_sends = with_traffic;
     ops_before_reset = ops_accepted;
+    results_before_reset = result_count;
     forget_core_state();
     op_valid = 1'b0;
     res_stall = 1'b0;
@@ -836,6 +844,7 @@
     ops_at_raise = ops_accepted;
     stalls_at_raise = stall_cycles;
     results_at_raise = results_taken;
+    result_count_at_raise = result_count;
     flags_lower_at_raise = flags_lower;
     flags_window = '0;
     if (write && address == ADDR_FLAGS) begin
@@ -874,6 +883,7 @@
     read_data = ctl_rdata;
     ops_at_ack = ops_accepted;
     stalls_at_ack = stall_cycles;
+    result_count_at_ack = result_count;
     if (write && address == ADDR_FLAGS) begin
       flags_upper = (flags_upper & ~data) | flags_window;
       flags_clear_pending = 1'b0;
@@ -965,6 +975,15 @@
     previous = data;
   endtask
 
+  task automatic ctl_check_result_count(inout logic [31:0] previous);
+    logic [31:0] data;
+    ctl_read_register(ADDR_RESULT_COUNT, data);
+    if ($isunknown(data) || data < result_count_at_raise || data > result_count_at_ack || data < previous)
+      fail($sformatf("RESULT_COUNT read %0d, expected %0d to %0d and at least %0d", data, result_count_at_raise,
+                     result_count_at_ack, previous));
+    previous = data;
+  endtask
+
   // a clear that met traffic leaves some bits open, and a read at rest closes them again
   task automatic ctl_check_flags();
     logic [31:0] data;
@@ -990,6 +1009,7 @@
     fork
       begin
         ctl_expect(ADDR_OP_COUNT, ops_accepted, "OP_COUNT");
+        ctl_expect(ADDR_RESULT_COUNT, result_count, "RESULT_COUNT");
         ctl_expect(ADDR_STALL_COUNT, stall_cycles, "STALL_COUNT");
         ctl_check_flags();
         ctl_expect(ADDR_ID, ID_VALUE, "ID");
@@ -1169,9 +1189,11 @@
   task automatic run_stalls();
     logic [31:0] previous_ops;
     logic [31:0] previous_stalls;
+    logic [31:0] previous_results;
     bit running;
     previous_ops = '0;
     previous_stalls = '0;
+    previous_results = '0;
     running = 1'b1;
     ctl_busy = 1'b1;
     fork
@@ -1186,6 +1208,7 @@
         while (running) begin
           ctl_check_stall_count(previous_stalls);
           ctl_check_op_count(previous_ops);
+          ctl_check_result_count(previous_results);
           ctl_check_flags();
         end
         ctl_busy = 1'b0;
@@ -1335,6 +1358,11 @@
   task automatic core_reset_traffic();
     logic [31:0] data;
     logic [31:0] previous_ops;
+    logic [31:0] previous_results;
+    logic [7:0] counter;
+    string counter_name;
+    int lowest;
+    int highest;
     int cut;
 
     load_case("chains");
@@ -1342,10 +1370,17 @@
     if (cut > 100)
       cut = 100;
 
-    // in mid-traffic and mid-access: a read of OP_COUNT waits across the reset and must find it zero, with the reset
-    // before and after the core has taken the request but always before the earliest ctl_ack. An acknowledge that is
-    // already crossing when the reset begins still rises, and then carries the count from before the reset.
-    for (int trial = 0; trial < 3; trial++) begin
+    // in mid-traffic and mid-access: a read of OP_COUNT, then of RESULT_COUNT, waits across the reset and must find it
+    // zero, with the reset before and after the core has taken the request but always before the earliest ctl_ack. An
+    // acknowledge that is already crossing when the reset begins still rises, and then carries the count from before
+    // the reset.
+    for (int trial = 0; trial < 6; trial++) begin
+      counter = ADDR_OP_COUNT;
+      counter_name = "OP_COUNT";
+      if (trial >= 3) begin
+        counter = ADDR_RESULT_COUNT;
+        counter_name = "RESULT_COUNT";
+      end
       ctl_busy = 1'b1;
       fork
         begin
@@ -1362,7 +1397,7 @@
           raise_now = 1'b1;
           while (!ctl_outstanding)
             core_cycle();
-          core_idle(6 + 5 * trial);
+          core_idle(6 + 5 * (trial % 3));
           if (!case_on)
             fail("chains ended before the core reset");
           core_reset_pulse(30, 1'b1);
@@ -1373,13 +1408,15 @@
         begin
           while (!raise_now)
             ctl_cycle();
-          ctl_read_register(ADDR_OP_COUNT, data);
+          ctl_read_register(counter, data);
+          lowest = counter == ADDR_OP_COUNT ? ops_at_raise : result_count_at_raise;
+          highest = counter == ADDR_OP_COUNT ? ops_before_reset : results_before_reset;
           if (ack_rise_ns <= core_reset_ns + 2.5 * ctrl_period_ns) begin
-            if ($isunknown(data) || data < ops_at_raise || data > ops_before_reset)
-              fail($sformatf("OP_COUNT read acknowledged as the core reset began: expected %0d to %0d, got %0d",
-                             ops_at_raise, ops_before_reset, data));
+            if ($isunknown(data) || data < lowest || data > highest)
+              fail($sformatf("%s read acknowledged as the core reset began: expected %0d to %0d, got %0d",
+                             counter_name, lowest, highest, data));
           end else if (data !== 32'd0)
-            fail($sformatf("OP_COUNT read across the core reset: expected 0, got %h", data));
+            fail($sformatf("%s read across the core reset: expected 0, got %h", counter_name, data));
           pending_done = 1'b1;
         end
       join
@@ -1395,6 +1432,7 @@
           ctl_expect(ADDR_FLAGS, 32'h0, "FLAGS after the core reset");
           ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after the core reset");
           ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT after the core reset");
+          ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after the core reset");
           ctl_busy = 1'b0;
         end
         core_idle_while_busy();
@@ -1414,29 +1452,36 @@
     drain();
     ctl_final_checks();
 
-    // an operation in the first cycle the send rule allows, and an access in the first control cycle
-    play_until("chains", cut);
-    previous_ops = '0;
-    ctl_busy = 1'b1;
-    fork
-      begin
-        @(posedge core_rst_n);
-        ctl_check_op_count(previous_ops);
-        ctl_busy = 1'b0;
-      end
-      begin
-        core_reset_pulse(12, 1'b0);
-        wait_ready_rise();
-        send_fma(8'hFF, 0, 1);
-        if (pending_sent_tick - cycle_base != QUEUE_DEPTH)
-          fail($sformatf("first operation after the core reset went in cycle %0d", pending_sent_tick - cycle_base));
-        for (int i = 1; i < 12; i++)
-          send_fma(8'hFF, i, 3);
-        drain();
-        core_idle_while_busy();
-      end
-    join
-    ctl_final_checks();
+    // an operation in the first cycle the send rule allows, and a read of OP_COUNT, then of RESULT_COUNT, in the first
+    // control cycle
+    for (int trial = 0; trial < 2; trial++) begin
+      play_until("chains", cut);
+      previous_ops = '0;
+      previous_results = '0;
+      ctl_busy = 1'b1;
+      fork
+        begin
+          @(posedge core_rst_n);
+          if (trial == 0)
+            ctl_check_op_count(previous_ops);
+          else
+            ctl_check_result_count(previous_results);
+          ctl_busy = 1'b0;
+        end
+        begin
+          core_reset_pulse(12, 1'b0);
+          wait_ready_rise();
+          send_fma(8'hFF, 0, 1);
+          if (pending_sent_tick - cycle_base != QUEUE_DEPTH)
+            fail($sformatf("first operation after the core reset went in cycle %0d", pending_sent_tick - cycle_base));
+          for (int i = 1; i < 12; i++)
+            send_fma(8'hFF, i, 3);
+          drain();
+          core_idle_while_busy();
+        end
+      join
+      ctl_final_checks();
+    end
 
     // a core reset of one to eight cycles behind results in every lane, then the previous result, which reads zero
     for (int length = 1; length <= 8; length *= 2) begin
@@ -1667,6 +1712,7 @@
     send_fma(8'hFF, 0, 1);
     drain();
     ctl_expect(ADDR_OP_COUNT, 32'd1, "OP_COUNT after a core reset in test_mode");
+    ctl_expect(ADDR_RESULT_COUNT, 32'd1, "RESULT_COUNT after a core reset in test_mode");
 
     // the control reset through the same bypass, with a read raised in the cycle of the release
     if (inject("ctrl_bypass"))
@@ -1683,6 +1729,7 @@
     core_reset_pulse(8, 1'b0);
     wait_ready_rise();
     ctl_expect(ADDR_OP_COUNT, 32'd0, "OP_COUNT after leaving test_mode");
+    ctl_expect(ADDR_RESULT_COUNT, 32'd0, "RESULT_COUNT after leaving test_mode");
   endtask
 
   task automatic run_core_reset();
@@ -1696,6 +1743,7 @@
     logic [7:0] values [2];
     logic [31:0] data;
     logic [31:0] previous_ops;
+    logic [31:0] previous_results;
     int waited;
     int sent;
 
@@ -1711,6 +1759,7 @@
       fail("partial case leaves no lane idle");
 
     previous_ops = '0;
+    previous_results = '0;
     sent = 0;
     ctl_busy = 1'b1;
     fork
@@ -1765,9 +1814,11 @@
           if (data[7:0] != values[0])
             ctl_write_register(ADDR_LANE_DISABLE, values[0]);
           ctl_check_op_count(previous_ops);
+          ctl_check_result_count(previous_results);
         end
         ctl_write_register(ADDR_LANE_DISABLE, 32'h0);
         ctl_check_op_count(previous_ops);
+        ctl_check_result_count(previous_results);
         ctl_busy = 1'b0;
       end
     join
@@ -1779,6 +1830,7 @@
   task automatic control_registers();
     logic [31:0] previous_ops;
     logic [31:0] previous_stalls;
+    logic [31:0] previous_results;
     logic [7:0] disabled;
     bit running;
 
@@ -1791,17 +1843,21 @@
         ctl_expect(ADDR_FLAGS, 32'h0, "FLAGS");
         ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT");
         ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT");
+        ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT");
         ctl_write_expect(ADDR_ID, 32'h0, ID_VALUE, "ID");
         ctl_expect(ADDR_ID, ID_VALUE, "ID after a write");
-        ctl_write_expect(8'h05, 32'hFFFF_FFFF, 32'h0, "address 05");
-        ctl_expect(8'h05, 32'h0, "address 05");
+        ctl_write_expect(8'h06, 32'hFFFF_FFFF, 32'h0, "address 06");
+        ctl_expect(8'h06, 32'h0, "address 06");
+        ctl_expect(8'h07, 32'h0, "address 07");
         ctl_write_expect(8'hFF, 32'hFFFF_FFFF, 32'h0, "address FF");
         ctl_expect(8'hFF, 32'h0, "address FF");
         ctl_expect(8'h81, 32'h0, "address 81");
         ctl_write_expect(ADDR_OP_COUNT, 32'h1234_5678, 32'h0, "OP_COUNT");
         ctl_write_expect(ADDR_STALL_COUNT, 32'h1234_5678, 32'h0, "STALL_COUNT");
+        ctl_write_expect(ADDR_RESULT_COUNT, 32'hFFFF_FFFF, 32'h0, "RESULT_COUNT");
         ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT after a write");
         ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after a write");
+        ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after a write");
         ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after writes elsewhere");
         ctl_write_expect(ADDR_LANE_DISABLE, 32'hFFFF_FF5A, 32'h0, "LANE_DISABLE");
         ctl_expect(ADDR_LANE_DISABLE, 32'h0000_005A, "LANE_DISABLE");
@@ -1817,6 +1873,7 @@
     disabled = lane_disable_model;
     previous_ops = '0;
     previous_stalls = '0;
+    previous_results = '0;
     running = 1'b1;
     ctl_busy = 1'b1;
     fork
@@ -1835,6 +1892,7 @@
         ctl_write_register(ADDR_FLAGS, 32'hFFFF_FFFF);
         while (running) begin
           ctl_check_op_count(previous_ops);
+          ctl_check_result_count(previous_results);
           ctl_check_flags();
           ctl_check_op_count(previous_ops);
           ctl_check_stall_count(previous_stalls);
@@ -1846,6 +1904,20 @@
       fail("bench expects flags from a disabled lane");
     ctl_final_checks();
 
+    // writes to the counters once they have counted
+    ctl_busy = 1'b1;
+    fork
+      begin
+        ctl_write_expect(ADDR_RESULT_COUNT, 32'h0, result_count, "RESULT_COUNT");
+        ctl_write_expect(ADDR_RESULT_COUNT, 32'hFFFF_FFFF, result_count, "RESULT_COUNT");
+        ctl_write_expect(ADDR_OP_COUNT, 32'h0, ops_accepted, "OP_COUNT");
+        ctl_write_expect(8'h06, 32'h0, 32'h0, "address 06");
+        ctl_busy = 1'b0;
+      end
+      core_idle_while_busy();
+    join
+    ctl_final_checks();
+
     // directed operations with disabled lanes, and exact flags
     send_fma(8'hFF, 0, 1);
     send_fma(8'hFF, 1, 1);
@@ -1954,6 +2026,7 @@
     fork
       begin
         ctl_check_flags();
+        ctl_expect(ADDR_RESULT_COUNT, result_count, "RESULT_COUNT while a stall holds a result");
         ctl_write_register(ADDR_FLAGS, 32'hFFFF_FFFF);
         ctl_check_flags();
         ctl_busy = 1'b0;
