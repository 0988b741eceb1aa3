`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 1.0718;
  localparam real CTRL_PERIOD = 10.0;
  localparam int RESET_CTRL_CYCLES = 4;
  localparam int CHECK_CYCLES = 50;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  logic        op_ready;
  logic        res_valid;
  logic [511:0] res_data;
  logic [31:0] res_flags;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [4:0]  scan_out;

  int core_samples = 0;
  int ctrl_samples = 0;
  int unknown_samples = 0;

  vfma_cluster dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .op_valid   (1'b0),
    .op_lane_en (8'd0),
    .op_opcode  (19'd0),
    .op_a       (512'd0),
    .op_b       (512'd0),
    .op_c       (512'd0),
    .op_ready   (op_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .res_stall  (1'b0),
    .ctl_req    (1'b0),
    .ctl_write  (1'b0),
    .ctl_addr   (8'd0),
    .ctl_wdata  (32'd0),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CTRL_PERIOD / 2) ctrl_clk = ~ctrl_clk;

  task automatic note_unknown(string name, logic unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  // released off both clocks' edges, as an outside pin would be
  initial begin
    #(RESET_CTRL_CYCLES * CTRL_PERIOD + 0.3);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  end

  initial begin
    fork
      begin
        wait (core_rst_n);
        repeat (CHECK_CYCLES) begin
          @(negedge core_clk);
          note_unknown("op_ready", $isunknown(op_ready));
          note_unknown("res_valid", $isunknown(res_valid));
          note_unknown("res_flags", $isunknown(res_flags));
          core_samples++;
        end
      end
      begin
        wait (ctrl_rst_n);
        repeat (CHECK_CYCLES) begin
          @(negedge ctrl_clk);
          note_unknown("ctl_ack", $isunknown(ctl_ack));
          ctrl_samples++;
        end
      end
    join
    $display("xprop core_samples %0d ctrl_samples %0d unknown_samples %0d", core_samples, ctrl_samples,
      unknown_samples);
    $finish;
  end

endmodule
