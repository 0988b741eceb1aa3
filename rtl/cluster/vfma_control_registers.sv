module vfma_control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic        busy,
  output logic [31:0] read_data,
  input  logic        op_accepted,
  input  logic        result_taken,
  input  logic [31:0] result_flags,
  output logic [7:0]  lane_disable
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_DISABLE = 8'h01;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h02;
  localparam logic [7:0] ADDRESS_OP_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_STALL_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5646_4D41;

  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        access;
  logic        acknowledge;
  logic [4:0]  hold_count;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        write_lane_disable;
  logic        write_flags;
  logic        count_freeze;
  logic [31:0] flags;
  logic [31:0] op_count;
  logic [31:0] stall_count;
  logic [31:0] result_count;
  logic [31:0] read_value;
  logic        command_clk;
  logic        access_clk;
  logic        flags_clk;
  logic        op_count_clk;
  logic        stall_count_clk;
  logic        result_count_clk;

  vfma_synchronizer u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the port stays busy for 32 cycles after a reset, so that the control side
  // sees a core reset that is shorter than its own clock period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    busy <= !rst_n | (hold_count != '0);
  end

  // one access for each rising edge of the request
  always_ff @(posedge clk) begin
    if (!rst_n | busy) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign take = request_sync & !request_seen & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= take;
      acknowledge <= request_sync & (acknowledge | access);
    end
  end

  // The acknowledge is dropped as soon as the core reset is asserted. The reset reaches the register only at the
  // next core edge, and a control edge in between would take the acknowledge as already crossing.
  assign ack = acknowledge & rst_n;

  vfma_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address;
    command_data <= request_data;
  end

  // registers
  assign write_lane_disable = access & command_write & (command_address == ADDRESS_LANE_DISABLE);
  assign write_flags = access & command_write & (command_address == ADDRESS_FLAGS);

  vfma_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      lane_disable <= '0;
    end else if (write_lane_disable) begin
      lane_disable <= command_data[7:0];
    end
  end

  // the counter freeze bit, bit 8 of LANE_DISABLE, on the same write decode and gated clock as bits 7:0
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      count_freeze <= 1'b0;
    end else if (write_lane_disable) begin
      count_freeze <= command_data[8];
    end
  end

  always_comb begin
    case (command_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_LANE_DISABLE: read_value = {23'd0, count_freeze, lane_disable};
      ADDRESS_FLAGS: read_value = flags;
      ADDRESS_OP_COUNT: read_value = op_count;
      ADDRESS_STALL_COUNT: read_value = stall_count;
      ADDRESS_RESULT_COUNT: read_value = result_count;
      default: read_value = '0;
    endcase
  end

  // A read is held here so that the control side never sees a counter in motion. It also holds through a core reset,
  // because an acknowledge that is already crossing then still loads it.
  always_ff @(posedge access_clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // sticky flags, a setting result wins over a clearing write
  vfma_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (result_taken | write_flags | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~({32{write_flags}} & command_data)) | ({32{result_taken}} & result_flags);
    end
  end

  // counters, which count no event of a cycle in which count_freeze is set
  vfma_clock_gate u_op_count_gate (
    .clk         (clk),
    .enable      ((op_accepted & !count_freeze) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_count_clk)
  );

  always_ff @(posedge op_count_clk) begin
    if (!rst_n) begin
      op_count <= '0;
    end else begin
      op_count <= op_count + 32'd1;
    end
  end

  vfma_clock_gate u_stall_count_gate (
    .clk         (clk),
    .enable      ((stall & !count_freeze) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stall_count_clk)
  );

  always_ff @(posedge stall_count_clk) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  vfma_clock_gate u_result_count_gate (
    .clk         (clk),
    .enable      ((result_taken & !count_freeze) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_count_clk)
  );

  always_ff @(posedge result_count_clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + 32'd1;
    end
  end

endmodule
