// a variant build may set the queue's depth without overriding the parameter
`ifndef VFMA_QUEUE_DEPTH
`define VFMA_QUEUE_DEPTH 1
`endif

module vfma_cluster #(
  parameter int QUEUE_DEPTH = `VFMA_QUEUE_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,
  input  logic         op_valid,
  input  logic [7:0]   op_lane_en,
  input  logic [18:0]  op_opcode,
  input  logic [511:0] op_a,
  input  logic [511:0] op_b,
  input  logic [511:0] op_c,
  output logic         op_ready,
  output logic         res_valid,
  output logic [511:0] res_data,
  output logic [31:0]  res_flags,
  input  logic         res_stall,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic             core_reset_n;
  logic             column_reset_n;
  logic             ctrl_reset_n;
  logic             stall;
  logic [3:0]       column_stall;
  logic             ir_valid;
  logic [7:0]       ir_lane_en;
  logic [18:0]      ir_opcode;
  logic [7:0][63:0] ir_a;
  logic [7:0][63:0] ir_b;
  logic [7:0][63:0] ir_c;
  logic             head_valid;
  logic [7:0]       head_lane_en;
  logic [18:0]      head_opcode;
  logic             ir_wait;
  logic             held_wait;
  logic             pins_wait;
  logic             pins_to_ir;
  logic [7:0]       lane_disable;
  logic [7:0]       issue_enable;
  logic [7:0][1:0]  issue_loop_sel;
  logic [7:0][1:0]  issue_add_sel_lo;
  logic [7:0][1:0]  issue_add_sel_hi;
  logic [7:0][1:0]  bypass_result;
  logic [7:0][1:0]  bypass_held;
  logic [5:0]       read_address;
  logic [7:0][1:0]  write_next;
  logic [5:0]       write_address_next;
  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             core_ack;
  logic             core_busy;
  logic [31:0]      core_read_data;

  logic [7:0]       lane_stall;
  logic [7:0]       in_valid;
  logic [7:0]       in_dot;
  logic [7:0]       in_fp8;
  logic [7:0]       in_fmt_a;
  logic [7:0]       in_fmt_b;
  logic [7:0][2:0]  in_rm;
  logic [7:0]       in_neg_prod;
  logic [7:0]       in_neg_add;
  logic [7:0]       in_half;
  logic [7:0][1:0]  in_loop_sel;
  logic [7:0][1:0]  in_add_sel_lo;
  logic [7:0][1:0]  in_add_sel_hi;
  logic [7:0][63:0] in_a;
  logic [7:0][63:0] in_b;
  logic [7:0][63:0] in_c;
  logic [7:0][63:0] acc_word;
  logic [7:0]       out_valid;
  logic [7:0][63:0] out_result;
  logic [7:0][3:0]  out_flags;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  vfma_reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  vfma_reset_synchronizer u_ctrl_reset (
    .clk         (ctrl_clk),
    .async_rst_n (ctrl_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ctrl_reset_n)
  );

  // The columns take the core reset through one more register, as each lane does at its pin, so that its
  // asynchronous assertion reaches every flop of the accumulator write path at the same edge, one edge after the
  // queue, the hazard and the control registers.
  always_ff @(posedge core_clk) begin
    column_reset_n <= core_reset_n;
  end

  // stall register for the queue, the hazard history and the counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stall <= 1'b0;
    end else begin
      stall <= res_stall;
    end
  end

  // operand port
  vfma_operand_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .stall        (stall),
    .res_stall    (res_stall),
    .ir_wait      (ir_wait),
    .held_wait    (held_wait),
    .pins_wait    (pins_wait),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_lane_en   (op_lane_en),
    .op_opcode    (op_opcode),
    .op_a         (op_a),
    .op_b         (op_b),
    .op_c         (op_c),
    .op_ready     (op_ready),
    .ir_valid     (ir_valid),
    .ir_lane_en   (ir_lane_en),
    .ir_opcode    (ir_opcode),
    .ir_a         (ir_a),
    .ir_b         (ir_b),
    .ir_c         (ir_c),
    .head_valid   (head_valid),
    .head_lane_en (head_lane_en),
    .head_opcode  (head_opcode),
    .pins_to_ir   (pins_to_ir)
  );

  // distance rule and accumulator pipeline
  vfma_hazard u_hazard (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .stall         (stall),
    .scan_en       (scan_en),
    .ir_valid      (ir_valid),
    .ir_lane_en    (ir_lane_en),
    .ir_opcode     (ir_opcode),
    .head_valid    (head_valid),
    .head_lane_en  (head_lane_en),
    .head_opcode   (head_opcode),
    .pins_to_ir    (pins_to_ir),
    .op_lane_en    (op_lane_en),
    .op_opcode     (op_opcode),
    .lane_disable  (lane_disable),
    .ir_wait       (ir_wait),
    .held_wait     (held_wait),
    .pins_wait     (pins_wait),
    .issue_enable  (issue_enable),
    .loop_sel      (issue_loop_sel),
    .add_sel_lo    (issue_add_sel_lo),
    .add_sel_hi    (issue_add_sel_hi),
    .bypass_result (bypass_result),
    .bypass_held   (bypass_held),
    .read_address  (read_address),
    .write_next    (write_next),
    .write_address_next (write_address_next),
    .result_valid  (res_valid)
  );

  // column j feeds lanes 2j and 2j + 1
  for (genvar column = 0; column < 4; column++) begin : g_column
    vfma_column u_column (
      .clk              (core_clk),
      .rst_n            (column_reset_n),
      .res_stall        (res_stall),
      .scan_en          (scan_en),
      .stall            (column_stall[column]),
      .issue_enable     (issue_enable[2*column+1:2*column]),
      .issue_opcode     (ir_opcode),
      .issue_loop_sel   (issue_loop_sel[2*column+1:2*column]),
      .issue_add_sel_lo (issue_add_sel_lo[2*column+1:2*column]),
      .issue_add_sel_hi (issue_add_sel_hi[2*column+1:2*column]),
      .issue_a          (ir_a[2*column+1:2*column]),
      .issue_b          (ir_b[2*column+1:2*column]),
      .issue_c          (ir_c[2*column+1:2*column]),
      .in_valid         (in_valid[2*column+1:2*column]),
      .in_dot           (in_dot[2*column+1:2*column]),
      .in_fp8           (in_fp8[2*column+1:2*column]),
      .in_fmt_a         (in_fmt_a[2*column+1:2*column]),
      .in_fmt_b         (in_fmt_b[2*column+1:2*column]),
      .in_rm            (in_rm[2*column+1:2*column]),
      .in_neg_prod      (in_neg_prod[2*column+1:2*column]),
      .in_neg_add       (in_neg_add[2*column+1:2*column]),
      .in_half          (in_half[2*column+1:2*column]),
      .in_loop_sel      (in_loop_sel[2*column+1:2*column]),
      .in_add_sel_lo    (in_add_sel_lo[2*column+1:2*column]),
      .in_add_sel_hi    (in_add_sel_hi[2*column+1:2*column]),
      .in_a             (in_a[2*column+1:2*column]),
      .in_b             (in_b[2*column+1:2*column]),
      .in_c             (in_c[2*column+1:2*column]),
      .bypass_result    (bypass_result[2*column+1:2*column]),
      .bypass_held      (bypass_held[2*column+1:2*column]),
      .read_address     (read_address),
      .write_next       (write_next[2*column+1:2*column]),
      .write_address_next (write_address_next),
      .result_valid     (res_valid),
      .acc_word         (acc_word[2*column+1:2*column]),
      .out_valid        (out_valid[2*column+1:2*column]),
      .out_result       (out_result[2*column+1:2*column]),
      .out_flags        (out_flags[2*column+1:2*column]),
      .res_data         (res_data[128*column+127:128*column]),
      .res_flags        (res_flags[8*column+7:8*column])
    );

    assign lane_stall[2*column] = column_stall[column];
    assign lane_stall[2*column+1] = column_stall[column];
  end

  // lanes
  vfma_lane u_lane0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[0]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[0]),
    .in_dot        (in_dot[0]),
    .in_fp8        (in_fp8[0]),
    .in_fmt_a      (in_fmt_a[0]),
    .in_fmt_b      (in_fmt_b[0]),
    .in_rm         (in_rm[0]),
    .in_neg_prod   (in_neg_prod[0]),
    .in_neg_add    (in_neg_add[0]),
    .in_half       (in_half[0]),
    .in_loop_sel   (in_loop_sel[0]),
    .in_add_sel_lo (in_add_sel_lo[0]),
    .in_add_sel_hi (in_add_sel_hi[0]),
    .in_a          (in_a[0]),
    .in_b          (in_b[0]),
    .in_c          (in_c[0]),
    .acc_word      (acc_word[0]),
    .out_valid     (out_valid[0]),
    .out_result    (out_result[0]),
    .out_flags     (out_flags[0])
  );

  vfma_lane u_lane1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[1]),
    .in_dot        (in_dot[1]),
    .in_fp8        (in_fp8[1]),
    .in_fmt_a      (in_fmt_a[1]),
    .in_fmt_b      (in_fmt_b[1]),
    .in_rm         (in_rm[1]),
    .in_neg_prod   (in_neg_prod[1]),
    .in_neg_add    (in_neg_add[1]),
    .in_half       (in_half[1]),
    .in_loop_sel   (in_loop_sel[1]),
    .in_add_sel_lo (in_add_sel_lo[1]),
    .in_add_sel_hi (in_add_sel_hi[1]),
    .in_a          (in_a[1]),
    .in_b          (in_b[1]),
    .in_c          (in_c[1]),
    .acc_word      (acc_word[1]),
    .out_valid     (out_valid[1]),
    .out_result    (out_result[1]),
    .out_flags     (out_flags[1])
  );

  vfma_lane u_lane2 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[2]),
    .in_dot        (in_dot[2]),
    .in_fp8        (in_fp8[2]),
    .in_fmt_a      (in_fmt_a[2]),
    .in_fmt_b      (in_fmt_b[2]),
    .in_rm         (in_rm[2]),
    .in_neg_prod   (in_neg_prod[2]),
    .in_neg_add    (in_neg_add[2]),
    .in_half       (in_half[2]),
    .in_loop_sel   (in_loop_sel[2]),
    .in_add_sel_lo (in_add_sel_lo[2]),
    .in_add_sel_hi (in_add_sel_hi[2]),
    .in_a          (in_a[2]),
    .in_b          (in_b[2]),
    .in_c          (in_c[2]),
    .acc_word      (acc_word[2]),
    .out_valid     (out_valid[2]),
    .out_result    (out_result[2]),
    .out_flags     (out_flags[2])
  );

  vfma_lane u_lane3 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[3]),
    .in_dot        (in_dot[3]),
    .in_fp8        (in_fp8[3]),
    .in_fmt_a      (in_fmt_a[3]),
    .in_fmt_b      (in_fmt_b[3]),
    .in_rm         (in_rm[3]),
    .in_neg_prod   (in_neg_prod[3]),
    .in_neg_add    (in_neg_add[3]),
    .in_half       (in_half[3]),
    .in_loop_sel   (in_loop_sel[3]),
    .in_add_sel_lo (in_add_sel_lo[3]),
    .in_add_sel_hi (in_add_sel_hi[3]),
    .in_a          (in_a[3]),
    .in_b          (in_b[3]),
    .in_c          (in_c[3]),
    .acc_word      (acc_word[3]),
    .out_valid     (out_valid[3]),
    .out_result    (out_result[3]),
    .out_flags     (out_flags[3])
  );

  vfma_lane u_lane4 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[4]),
    .in_dot        (in_dot[4]),
    .in_fp8        (in_fp8[4]),
    .in_fmt_a      (in_fmt_a[4]),
    .in_fmt_b      (in_fmt_b[4]),
    .in_rm         (in_rm[4]),
    .in_neg_prod   (in_neg_prod[4]),
    .in_neg_add    (in_neg_add[4]),
    .in_half       (in_half[4]),
    .in_loop_sel   (in_loop_sel[4]),
    .in_add_sel_lo (in_add_sel_lo[4]),
    .in_add_sel_hi (in_add_sel_hi[4]),
    .in_a          (in_a[4]),
    .in_b          (in_b[4]),
    .in_c          (in_c[4]),
    .acc_word      (acc_word[4]),
    .out_valid     (out_valid[4]),
    .out_result    (out_result[4]),
    .out_flags     (out_flags[4])
  );

  vfma_lane u_lane5 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[5]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[5]),
    .in_dot        (in_dot[5]),
    .in_fp8        (in_fp8[5]),
    .in_fmt_a      (in_fmt_a[5]),
    .in_fmt_b      (in_fmt_b[5]),
    .in_rm         (in_rm[5]),
    .in_neg_prod   (in_neg_prod[5]),
    .in_neg_add    (in_neg_add[5]),
    .in_half       (in_half[5]),
    .in_loop_sel   (in_loop_sel[5]),
    .in_add_sel_lo (in_add_sel_lo[5]),
    .in_add_sel_hi (in_add_sel_hi[5]),
    .in_a          (in_a[5]),
    .in_b          (in_b[5]),
    .in_c          (in_c[5]),
    .acc_word      (acc_word[5]),
    .out_valid     (out_valid[5]),
    .out_result    (out_result[5]),
    .out_flags     (out_flags[5])
  );

  vfma_lane u_lane6 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[6]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[6]),
    .in_dot        (in_dot[6]),
    .in_fp8        (in_fp8[6]),
    .in_fmt_a      (in_fmt_a[6]),
    .in_fmt_b      (in_fmt_b[6]),
    .in_rm         (in_rm[6]),
    .in_neg_prod   (in_neg_prod[6]),
    .in_neg_add    (in_neg_add[6]),
    .in_half       (in_half[6]),
    .in_loop_sel   (in_loop_sel[6]),
    .in_add_sel_lo (in_add_sel_lo[6]),
    .in_add_sel_hi (in_add_sel_hi[6]),
    .in_a          (in_a[6]),
    .in_b          (in_b[6]),
    .in_c          (in_c[6]),
    .acc_word      (acc_word[6]),
    .out_valid     (out_valid[6]),
    .out_result    (out_result[6]),
    .out_flags     (out_flags[6])
  );

  vfma_lane u_lane7 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stall         (lane_stall[7]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (),
    .in_valid      (in_valid[7]),
    .in_dot        (in_dot[7]),
    .in_fp8        (in_fp8[7]),
    .in_fmt_a      (in_fmt_a[7]),
    .in_fmt_b      (in_fmt_b[7]),
    .in_rm         (in_rm[7]),
    .in_neg_prod   (in_neg_prod[7]),
    .in_neg_add    (in_neg_add[7]),
    .in_half       (in_half[7]),
    .in_loop_sel   (in_loop_sel[7]),
    .in_add_sel_lo (in_add_sel_lo[7]),
    .in_add_sel_hi (in_add_sel_hi[7]),
    .in_a          (in_a[7]),
    .in_b          (in_b[7]),
    .in_c          (in_c[7]),
    .acc_word      (acc_word[7]),
    .out_valid     (out_valid[7]),
    .out_result    (out_result[7]),
    .out_flags     (out_flags[7])
  );

  // control port
  vfma_control_port u_control_port (
    .clk             (ctrl_clk),
    .rst_n           (ctrl_reset_n),
    .scan_en         (scan_en),
    .ctl_req         (ctl_req),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_read_data  (core_read_data)
  );

  vfma_control_registers u_control_registers (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack             (core_ack),
    .busy            (core_busy),
    .read_data       (core_read_data),
    .op_accepted     (op_valid & core_reset_n),
    .result_taken    (res_valid & !stall),
    .result_flags    (res_flags),
    .lane_disable    (lane_disable)
  );

endmodule
