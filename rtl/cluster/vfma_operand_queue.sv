module vfma_operand_queue #(
  parameter int QUEUE_DEPTH = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                stall,
  input  logic                                res_stall,
  input  logic                                ir_wait,
  input  logic                                held_wait,
  input  logic                                pins_wait,
  input  logic                                scan_en,
  input  logic                                op_valid,
  input  logic [7:0]                          op_lane_en,
  input  logic [18:0]                         op_opcode,
  input  logic [7:0][63:0]                    op_a,
  input  logic [7:0][63:0]                    op_b,
  input  logic [7:0][63:0]                    op_c,
  output logic                                op_ready,
  output logic                                ir_valid,
  output logic [7:0]                          ir_lane_en,
  output logic [18:0]                         ir_opcode,
  output logic [7:0][63:0]                    ir_a,
  output logic [7:0][63:0]                    ir_b,
  output logic [7:0][63:0]                    ir_c,
  output logic                                head_valid,
  output logic [7:0]                          head_lane_en,
  output logic [18:0]                         head_opcode,
  output logic                                pins_to_ir
);

  logic                                 advance;
  logic                                 ir_free;
  logic                                 pop;
  logic                                 push;
  logic [QUEUE_DEPTH-1:0]               queue_valid;
  logic [QUEUE_DEPTH-1:0]               queue_valid_next;
  logic [QUEUE_DEPTH-1:0]               push_here;
  logic [QUEUE_DEPTH-1:0]               shift_here;
  logic [QUEUE_DEPTH-1:0]               valid_above;
  logic [QUEUE_DEPTH:0]                 valid_below;
  logic [QUEUE_DEPTH-1:0][7:0]          lane_en_above;
  logic [QUEUE_DEPTH-1:0][18:0]         opcode_above;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    a_above;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    b_above;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    c_above;
  logic [QUEUE_DEPTH-1:0][7:0]          queue_lane_en;
  logic [QUEUE_DEPTH-1:0][18:0]         queue_opcode;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    queue_a;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    queue_b;
  logic [QUEUE_DEPTH-1:0][7:0][63:0]    queue_c;
  logic                                 control_clk;

  // queue moves, IR held while stalled or waiting
  assign advance = !stall;
  assign ir_free = advance & !(ir_valid & ir_wait);
  assign pop = ir_free & queue_valid[0];
  assign push = op_valid & (!ir_free | queue_valid[0]);
  assign pins_to_ir = op_valid & ir_free & !queue_valid[0];

  // neighbouring entries
  assign valid_above = queue_valid >> 1;
  assign valid_below = {queue_valid[QUEUE_DEPTH-1:0], 1'b1};
  assign lane_en_above = queue_lane_en >> 8;
  assign opcode_above = queue_opcode >> 19;
  assign a_above = queue_a >> 512;
  assign b_above = queue_b >> 512;
  assign c_above = queue_c >> 512;

  assign shift_here = {QUEUE_DEPTH{pop}} & valid_above;
  assign push_here = {QUEUE_DEPTH{push}} & (pop ? queue_valid & ~valid_above : ~queue_valid & valid_below[QUEUE_DEPTH-1:0]);
  assign queue_valid_next = (pop ? valid_above : queue_valid) | push_here;

  // ready for the sender
  // The queue's entries are not counted: each cycle in which IR holds lowers op_ready, and the cycle that the sender
  // then can't use drains one entry. The split keeps the pins' late look-up two gates from the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else if (pins_to_ir) begin
      op_ready <= !res_stall & !pins_wait;
    end else begin
      op_ready <= !res_stall & !held_wait;
    end
  end

  // valid bits and opcodes
  vfma_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | op_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      if (ir_free) begin
        ir_valid <= queue_valid[0] | op_valid;
        if (queue_valid[0]) begin
          ir_lane_en <= queue_lane_en[0];
          ir_opcode <= queue_opcode[0];
        end else if (op_valid) begin
          ir_lane_en <= op_lane_en;
          ir_opcode <= op_opcode;
        end
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (shift_here[entry]) begin
          queue_lane_en[entry] <= lane_en_above[entry];
          queue_opcode[entry] <= opcode_above[entry];
        end else if (push_here[entry]) begin
          queue_lane_en[entry] <= op_lane_en;
          queue_opcode[entry] <= op_opcode;
        end
      end
    end
  end

  assign head_valid = queue_valid[0];
  assign head_lane_en = queue_lane_en[0];
  assign head_opcode = queue_opcode[0];

  // operand slices, one gate per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        ir_load;
    logic        ir_clk;
    logic        head_select;
    logic [63:0] lane_a;
    logic [63:0] lane_b;
    logic [63:0] lane_c;

    assign ir_load = ir_free & (queue_valid[0] ? queue_lane_en[0][lane] : op_valid & op_lane_en[lane]);

    vfma_clock_gate u_ir_gate (
      .clk         (clk),
      .enable      (ir_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (ir_clk)
    );

    // The head's valid bit is repeated in each slice for its 192 operand multiplexers, so that the gate enables
    // stay off that load.
    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        head_select <= 1'b0;
      end else begin
        head_select <= queue_valid_next[0];
      end
    end

    always_ff @(posedge ir_clk) begin
      if (head_select) begin
        lane_a <= queue_a[0][lane];
        lane_b <= queue_b[0][lane];
        lane_c <= queue_c[0][lane];
      end else begin
        lane_a <= op_a[lane];
        lane_b <= op_b[lane];
        lane_c <= op_c[lane];
      end
    end

    assign ir_a[lane] = lane_a;
    assign ir_b[lane] = lane_b;
    assign ir_c[lane] = lane_c;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic        entry_load;
      logic        entry_clk;
      logic [63:0] entry_a;
      logic [63:0] entry_b;
      logic [63:0] entry_c;

      assign entry_load = (shift_here[entry] & lane_en_above[entry][lane]) | (push_here[entry] & op_lane_en[lane]);

      vfma_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (shift_here[entry]) begin
          entry_a <= a_above[entry][lane];
          entry_b <= b_above[entry][lane];
          entry_c <= c_above[entry][lane];
        end else begin
          entry_a <= op_a[lane];
          entry_b <= op_b[lane];
          entry_c <= op_c[lane];
        end
      end

      assign queue_a[entry][lane] = entry_a;
      assign queue_b[entry][lane] = entry_b;
      assign queue_c[entry][lane] = entry_c;
    end
  end

endmodule
