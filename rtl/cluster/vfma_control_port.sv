module vfma_control_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_read_data
);

  logic core_ack_sync;
  logic core_busy_sync;
  logic completed;
  logic start;
  logic complete;
  logic command_clk;
  logic read_clk;

  vfma_synchronizer u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  vfma_synchronizer u_busy_sync (
    .clk      (clk),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  // a new request waits until the core has dropped the acknowledge of the last one
  assign start = ctl_req & !request & !completed & !core_ack_sync;
  assign complete = request & core_ack_sync & !core_busy_sync;

  // The completed flag is the acknowledge itself. It holds until ctl_req falls, also through a core reset, so that an
  // acknowledged access is never started again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      completed <= 1'b0;
    end else begin
      request <= start | (request & !complete);
      completed <= ctl_req & (completed | complete);
    end
  end

  assign ctl_ack = completed;

  // held command, read by the core once the request has crossed
  vfma_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_write <= ctl_write;
    request_address <= ctl_addr;
    request_data <= ctl_wdata;
  end

  // read data, taken while the core holds it
  vfma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (complete | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else begin
      ctl_rdata <= core_read_data;
    end
  end

endmodule
