module vfma_cluster #(
  parameter int QUEUE_DEPTH = 1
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

  logic [1:0] stall_count;

  // op_ready is loaded without a reset, so it never leaves X
  always_ff @(posedge core_clk) begin
    op_ready <= !res_stall && op_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_flags <= '0;
      stall_count <= '0;
    end else begin
      res_valid <= op_valid;
      res_flags <= {24'd0, op_lane_en};
      stall_count <= stall_count + res_stall;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctl_ack <= 1'b0;
    end else begin
      ctl_ack <= ctl_req;
    end
  end

  assign res_data = op_a ^ op_b ^ op_c;
  assign ctl_rdata = {ctl_wdata[31:8], ctl_addr} ^ {31'd0, ctl_write};
  assign scan_out = scan_in & {5{scan_en & test_mode}};

endmodule
