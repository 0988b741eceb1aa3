module vfma_cluster_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         ctrl_clk;
  logic         ctrl_rst_n;
  logic         op_valid;
  logic [7:0]   op_lane_en;
  logic [18:0]  op_opcode;
  logic [511:0] op_a;
  logic [511:0] op_b;
  logic [511:0] op_c;
  logic         op_ready;
  logic         res_valid;
  logic [511:0] res_data;
  logic [31:0]  res_flags;
  logic         res_stall;
  logic         ctl_req;
  logic         ctl_write;
  logic [7:0]   ctl_addr;
  logic [31:0]  ctl_wdata;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  vfma_cluster dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .op_valid   (op_valid),
    .op_lane_en (op_lane_en),
    .op_opcode  (op_opcode),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_c       (op_c),
    .op_ready   (op_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .res_stall  (res_stall),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`ifndef VFMA_QUEUE_DEPTH
`define VFMA_QUEUE_DEPTH 1
`endif

  vfma_cluster_bench #(
    .QUEUE_DEPTH (`VFMA_QUEUE_DEPTH)
  ) bench (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .op_valid   (op_valid),
    .op_lane_en (op_lane_en),
    .op_opcode  (op_opcode),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_c       (op_c),
    .op_ready   (op_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .res_stall  (res_stall),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
