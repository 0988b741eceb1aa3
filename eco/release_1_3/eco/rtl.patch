--- a/rtl/cluster/vfma_control_registers.sv
+++ b/rtl/cluster/vfma_control_registers.sv
@@ -34,6 +34,7 @@
   logic [31:0] command_data;
   logic        write_lane_disable;
   logic        write_flags;
+  logic        count_freeze;
   logic [31:0] flags;
   logic [31:0] op_count;
   logic [31:0] stall_count;
@@ -119,10 +120,19 @@
     end
   end
 
+  // the counter freeze bit, bit 8 of LANE_DISABLE, on the same write decode and gated clock as bits 7:0
+  always_ff @(posedge access_clk) begin
+    if (!rst_n) begin
+      count_freeze <= 1'b0;
+    end else if (write_lane_disable) begin
+      count_freeze <= command_data[8];
+    end
+  end
+
   always_comb begin
     case (command_address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_LANE_DISABLE: read_value = {24'd0, lane_disable};
+      ADDRESS_LANE_DISABLE: read_value = {23'd0, count_freeze, lane_disable};
       ADDRESS_FLAGS: read_value = flags;
       ADDRESS_OP_COUNT: read_value = op_count;
       ADDRESS_STALL_COUNT: read_value = stall_count;
@@ -155,10 +165,10 @@
     end
   end
 
-  // counters
+  // counters, which count no event of a cycle in which count_freeze is set
   vfma_clock_gate u_op_count_gate (
     .clk         (clk),
-    .enable      (op_accepted | !rst_n),
+    .enable      ((op_accepted & !count_freeze) | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (op_count_clk)
   );
@@ -173,7 +183,7 @@
 
   vfma_clock_gate u_stall_count_gate (
     .clk         (clk),
-    .enable      (stall | !rst_n),
+    .enable      ((stall & !count_freeze) | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (stall_count_clk)
   );
@@ -188,7 +198,7 @@
 
   vfma_clock_gate u_result_count_gate (
     .clk         (clk),
-    .enable      (result_taken | !rst_n),
+    .enable      ((result_taken & !count_freeze) | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (result_count_clk)
   );
