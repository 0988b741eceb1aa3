module operand_queue #(
  parameter int QUEUE_DEPTH = 1,
  parameter int SLICE_PAIR = 0
) (
  input  logic        rst_n,
  input  logic        res_stall,
  input  logic        held_wait,
  input  logic        pins_wait,
  input  logic        op_valid,
  input  logic [7:0]  op_lane_en
);

  // core clock, one edge in each step of the solver, so that no run stands still
  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // the cluster's stall register and the issue wait, which held_wait and pins_wait predict
  logic stall;
  logic ir_wait;
  logic pins_to_ir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      ir_wait <= 1'b0;
    end else begin
      stall <= res_stall;
      ir_wait <= held_wait | (pins_to_ir & pins_wait);
    end
  end

  // each operation carries its number in the code and in every operand
  logic [18:0] sent;
  logic [18:0] issued;
  logic        op_ready;
  logic        ir_valid;
  logic [7:0]  ir_lane_en;
  logic [18:0] ir_opcode;
  logic [7:0][63:0] ir_a;
  logic [7:0][63:0] ir_b;
  logic [7:0][63:0] ir_c;

  vfma_operand_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .res_stall    (res_stall),
    .ir_wait      (ir_wait),
    .held_wait    (held_wait),
    .pins_wait    (pins_wait),
    .scan_en      (1'b0),
    .op_valid     (op_valid),
    .op_lane_en   (op_lane_en),
    .op_opcode    (sent),
    .op_a         ({8{45'd0, sent}}),
    .op_b         ({8{45'd1, sent}}),
    .op_c         ({8{45'd2, sent}}),
    .op_ready     (op_ready),
    .ir_valid     (ir_valid),
    .ir_lane_en   (ir_lane_en),
    .ir_opcode    (ir_opcode),
    .ir_a         (ir_a),
    .ir_b         (ir_b),
    .ir_c         (ir_c),
    .head_valid   (),
    .head_lane_en (),
    .head_opcode  (),
    .pins_to_ir   (pins_to_ir)
  );

  // the sender's rule: op_ready high QUEUE_DEPTH cycles before
  logic [QUEUE_DEPTH-1:0] ready_before = '0;
  logic                   started = 1'b0;

  always_ff @(posedge clk) begin
    ready_before <= rst_n ? {ready_before, op_ready} : '0;
    started <= 1'b1;
  end

  // one cycle of reset, then none
  // held_wait is low whenever the operation at the pins goes straight to IR, as in the hazard unit, whose
  // held_wait then looks at an empty queue head.
  always_comb begin
    assume (rst_n == started);
    assume (!(pins_to_ir && held_wait));
    if (!ready_before[QUEUE_DEPTH-1]) begin
      assume (!op_valid);
    end
  end

  // count of operations sent and of operations that left IR
  logic leave;

  assign leave = ir_valid & !ir_wait & !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      issued <= '0;
    end else begin
      sent <= sent + 19'(op_valid);
      issued <= issued + 19'(leave);
    end
  end

  // every operation sent is in IR or in the queue, in order, until it leaves IR
  // Operands are compared in two slices a run, SLICE_PAIR and 7 - SLICE_PAIR, because an induction over all eight
  // at once did not end in 25 minutes.
  localparam int LOW_SLICE = SLICE_PAIR;
  localparam int HIGH_SLICE = 7 - SLICE_PAIR;

  logic [2:0]  held;
  logic [2:0]  queued;
  logic [2:0]  barred;
  logic [18:0] oldest_queued;

  always_comb begin
    queued = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queued = queued + 3'(dut.queue_valid[entry]);
    end
    held = queued + 3'(ir_valid);
    barred = '0;
    for (int cycle = 0; cycle < QUEUE_DEPTH; cycle++) begin
      barred = barred + 3'(!ready_before[cycle]);
    end
    oldest_queued = issued + 19'(ir_valid);

    if (started) begin
`ifdef INVARIANTS
      // op_ready was high only in cycles in which IR does not hold, and each entry is matched by a cycle, now or
      // in the next QUEUE_DEPTH - 1, in which the sender may not send
      assert (!op_ready || (!stall && !ir_wait));
      assert (queued <= barred);
`endif

      assert (19'(held) == sent - issued);
      if (ir_valid) begin
        assert (ir_opcode == issued);
        for (int lane = LOW_SLICE; lane <= HIGH_SLICE; lane += HIGH_SLICE - LOW_SLICE) begin
          if (ir_lane_en[lane]) begin
            assert (ir_a[lane] == {45'd0, issued} && ir_b[lane] == {45'd1, issued} && ir_c[lane] == {45'd2, issued});
          end
        end
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (dut.queue_valid[entry]) begin
`ifdef INVARIANTS
          assert (entry == 0 || dut.queue_valid[entry == 0 ? 0 : entry - 1]);
`endif
          assert (dut.queue_opcode[entry] == oldest_queued + 19'(entry));
          for (int lane = LOW_SLICE; lane <= HIGH_SLICE; lane += HIGH_SLICE - LOW_SLICE) begin
            if (dut.queue_lane_en[entry][lane]) begin
              assert (dut.queue_a[entry][lane] == {45'd0, oldest_queued + 19'(entry)}
                      && dut.queue_b[entry][lane] == {45'd1, oldest_queued + 19'(entry)}
                      && dut.queue_c[entry][lane] == {45'd2, oldest_queued + 19'(entry)});
            end
          end
        end
      end
    end
  end

`ifdef INVARIANTS
  // each operand slice's copy of the head's valid bit
  for (genvar lane = 0; lane < 8; lane++) begin : g_slice
    always_comb begin
      if (started) begin
        assert (dut.g_lane[lane].head_select == dut.queue_valid[0]);
      end
    end
  end
`endif

endmodule

// replaced by clock_source.v, since the SystemVerilog reader has no global clock
(* blackbox *)
module clock_source (
  output logic clk
);
endmodule
