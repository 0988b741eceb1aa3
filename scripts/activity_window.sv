`timescale 1ns/1ps

module activity_window;

  string file_name = "";
  real from_ns = 0.0;
  real to_ns = 0.0;

  initial begin
    if (!$value$plusargs("activity_file=%s", file_name) || !$value$plusargs("activity_from_ns=%f", from_ns) ||
        !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "activity_window needs +activity_file, +activity_from_ns and a later +activity_to_ns");
    $dumpfile(file_name);
    #(from_ns * 1ns);
    $dumpvars(1, vfma_cluster_tb.dut);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane0);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane1);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane2);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane3);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane4);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane5);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane6);
    $dumpvars(1, vfma_cluster_tb.dut.u_lane7);
    #((to_ns - from_ns) * 1ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
