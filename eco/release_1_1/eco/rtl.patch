--- a/rtl/cluster/vfma_control_registers.sv
+++ b/rtl/cluster/vfma_control_registers.sv
@@ -21,6 +21,7 @@
   localparam logic [7:0] ADDRESS_FLAGS = 8'h02;
   localparam logic [7:0] ADDRESS_OP_COUNT = 8'h03;
   localparam logic [7:0] ADDRESS_STALL_COUNT = 8'h04;
+  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h05;
   localparam logic [31:0] ID_VALUE = 32'h5646_4D41;
 
   logic        request_sync;
@@ -36,12 +37,14 @@
   logic [31:0] flags;
   logic [31:0] op_count;
   logic [31:0] stall_count;
+  logic [31:0] result_count;
   logic [31:0] read_value;
   logic        command_clk;
   logic        access_clk;
   logic        flags_clk;
   logic        op_count_clk;
   logic        stall_count_clk;
+  logic        result_count_clk;
 
   vfma_synchronizer u_request_sync (
     .clk      (clk),
@@ -123,6 +126,7 @@
       ADDRESS_FLAGS: read_value = flags;
       ADDRESS_OP_COUNT: read_value = op_count;
       ADDRESS_STALL_COUNT: read_value = stall_count;
+      ADDRESS_RESULT_COUNT: read_value = result_count;
       default: read_value = '0;
     endcase
   end
@@ -182,4 +186,19 @@
     end
   end
 
+  vfma_clock_gate u_result_count_gate (
+    .clk         (clk),
+    .enable      (result_taken | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (result_count_clk)
+  );
+
+  always_ff @(posedge result_count_clk) begin
+    if (!rst_n) begin
+      result_count <= '0;
+    end else begin
+      result_count <= result_count + 32'd1;
+    end
+  end
+
 endmodule
