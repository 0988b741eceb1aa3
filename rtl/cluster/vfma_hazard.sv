module vfma_hazard (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stall,
  input  logic            scan_en,
  input  logic            ir_valid,
  input  logic [7:0]      ir_lane_en,
  input  logic [18:0]     ir_opcode,
  input  logic            head_valid,
  input  logic [7:0]      head_lane_en,
  input  logic [18:0]     head_opcode,
  input  logic            pins_to_ir,
  input  logic [7:0]      op_lane_en,
  input  logic [18:0]     op_opcode,
  input  logic [7:0]      lane_disable,
  output logic            ir_wait,
  output logic            held_wait,
  output logic            pins_wait,
  output logic [7:0]      issue_enable,
  output logic [7:0][1:0] loop_sel,
  output logic [7:0][1:0] add_sel_lo,
  output logic [7:0][1:0] add_sel_hi,
  output logic [7:0][1:0] bypass_result,
  output logic [7:0][1:0] bypass_held,
  output logic [5:0]      read_address,
  output logic [7:0][1:0] write_next,
  output logic [5:0]      write_address_next,
  output logic            result_valid
);

  // ranks F, L1 to L7 and RR are stages 1 to 9
  localparam int STAGES = 9;
  localparam int FIELD_STAGES = 8;
  localparam int ISSUE_STAGES = 4;

  localparam logic [1:0] SOURCE_ACC = 2'd1;
  localparam logic [1:0] SOURCE_PREVIOUS = 2'd2;

  logic                                dot;
  logic                                half;
  logic                                acc_wb;
  logic [1:0]                          source;
  logic [5:0]                          address;
  logic [7:0]                          lane_enable;
  logic [1:0]                          reads;
  logic [ISSUE_STAGES:1]               address_match;
  logic [FIELD_STAGES:1][7:0]          live;
  logic [FIELD_STAGES:1][7:0][1:0]     writes;
  logic [STAGES:1]                     valid_q;
  logic [FIELD_STAGES:1]               dot_q;
  logic [FIELD_STAGES:1]               half_q;
  logic [FIELD_STAGES:1]               acc_wb_q;
  logic [FIELD_STAGES:1][5:0]          address_q;
  logic [FIELD_STAGES:1][7:0]          lane_enable_q;
  logic [2:0][7:0]                     near_written;
  logic [2:0][7:0]                     near_table;
  logic [2:0][7:0]                     far_table;
  logic [2:0][7:0]                     both_table;
  logic [2:0][7:0]                     previous_table;
  logic                                bubble_wait;
  logic                                head_wait;
  logic                                history_clk;

  function automatic logic [1:0] halves_of(input logic is_dot, input logic upper);
    return is_dot ? {upper, !upper} : 2'b11;
  endfunction

  // wait of an operation at the pins or at the queue's head, looked up in the tables of its shape
  // The lanes are reduced against every table at once and the shape, source and address matches pick one result,
  // so that the lane enables and the address pass few gates.
  function automatic logic look_up(
    input logic [7:0]         lanes,
    input logic [18:0]        opcode,
    input logic [5:0]         near_address,
    input logic [5:0]         far_address,
    input logic [2:0][7:0]    near_by_shape,
    input logic [2:0][7:0]    far_by_shape,
    input logic [2:0][7:0]    both_by_shape,
    input logic [2:0][7:0]    previous_by_shape
  );
    logic [2:0] shape;
    logic [2:0] near_hits;
    logic [2:0] far_hits;
    logic [2:0] both_hits;
    logic [2:0] previous_hits;
    logic       accumulator;
    logic       previous;
    logic       near_match;
    logic       far_match;
    for (int index = 0; index < 3; index++) begin
      near_hits[index] = |(lanes & near_by_shape[index]);
      far_hits[index] = |(lanes & far_by_shape[index]);
      both_hits[index] = |(lanes & both_by_shape[index]);
      previous_hits[index] = |(lanes & previous_by_shape[index]);
    end
    shape = {opcode[0] & opcode[11], opcode[0] & !opcode[11], !opcode[0]};
    accumulator = opcode[10:9] == SOURCE_ACC;
    previous = opcode[10:9] == SOURCE_PREVIOUS;
    near_match = {opcode[13], opcode[18:14]} == near_address;
    far_match = {opcode[13], opcode[18:14]} == far_address;
    return |(shape & (({3{previous}} & previous_hits)
                    | ({3{accumulator & near_match & far_match}} & both_hits)
                    | ({3{accumulator & near_match & !far_match}} & near_hits)
                    | ({3{accumulator & !near_match & far_match}} & far_hits)));
  endfunction

  // operation in IR
  assign dot = ir_opcode[0];
  assign source = ir_opcode[10:9];
  assign half = ir_opcode[11];
  assign acc_wb = ir_opcode[12];
  assign address = {ir_opcode[13], ir_opcode[18:14]};
  assign lane_enable = ir_lane_en & ~lane_disable;
  assign issue_enable = {8{ir_valid & !ir_wait}} & lane_enable;
  assign reads = dot ? {half, !half} : 2'b11;

  // earlier operations, one stage per distance
  always_comb begin
    for (int stage = 1; stage <= FIELD_STAGES; stage++) begin
      for (int lane = 0; lane < 8; lane++) begin
        live[stage][lane] = valid_q[stage] & lane_enable_q[stage][lane];
        for (int part = 0; part < 2; part++) begin
          writes[stage][lane][part] = live[stage][lane] & acc_wb_q[stage] & (!dot_q[stage] | (half_q[stage] == part[0]));
        end
      end
    end
    for (int stage = 1; stage <= ISSUE_STAGES; stage++) begin
      address_match[stage] = address_q[stage] == address;
    end
  end

  // issue wait on a dependence of the other shape
  // The wait of the operation that IR will hold next is decided a cycle ahead and registered, so that the feeders
  // and the queue see it from a flop. A waiting operation next sees only F's operation, at distance 2.
  assign bubble_wait = ((source == SOURCE_PREVIOUS)
                      | ((source == SOURCE_ACC) & acc_wb_q[1] & address_match[1] & |(halves_of(dot_q[1], half_q[1]) & reads)))
                     & ((dot_q[1] != dot) | (dot & (half_q[1] != half)))
                     & |(ir_lane_en & live[1]);

  // An operation that follows IR meets IR's operation at distance 1 and F's at distance 2. Their lanes are tabled
  // for each shape of reader (FMA64, dot half 0, dot half 1) from flops alone, so that the pins reach op_ready
  // through an address compare and a lane reduction only. A write at distance 1 masks the one at distance 2 in its
  // lanes, since the newest write counts.
  always_comb begin
    for (int shape = 0; shape < 3; shape++) begin
      logic [1:0] shape_reads;
      logic       near_other;
      logic       far_other;
      logic       near_writes;
      logic       far_writes;
      shape_reads = halves_of(shape != 0, shape == 2);
      near_other = (dot != (shape != 0)) | (dot & (half != (shape == 2)));
      far_other = (dot_q[1] != (shape != 0)) | (dot_q[1] & (half_q[1] != (shape == 2)));
      near_writes = acc_wb & |(halves_of(dot, half) & shape_reads);
      far_writes = acc_wb_q[1] & |(halves_of(dot_q[1], half_q[1]) & shape_reads);
      near_written[shape] = issue_enable & {8{near_writes}};
      near_table[shape] = near_written[shape] & {8{near_other}};
      far_table[shape] = live[1] & {8{far_writes & far_other}};
      both_table[shape] = near_table[shape] | (far_table[shape] & ~near_written[shape]);
      previous_table[shape] = (issue_enable & {8{near_other}}) | (live[1] & ~issue_enable & {8{far_other}});
    end
  end

  assign head_wait = look_up(head_lane_en, head_opcode, address, address_q[1],
                             near_table, far_table, both_table, previous_table);
  assign pins_wait = look_up(op_lane_en, op_opcode, address, address_q[1],
                             near_table, far_table, both_table, previous_table);

  // The pins' look-up is added at the register, and in op_ready, because it arrives last. It counts only when the
  // operation at the pins goes straight to IR.
  assign held_wait = stall ? ir_wait : (ir_valid & ir_wait) ? bubble_wait : head_valid & head_wait;

  // distance rule for the lane's own sources, per lane and half
  // An operation leaves IR only when every source at distances 1 and 2 has its own shape.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      loop_sel[lane] = 2'd0;
      add_sel_lo[lane] = 2'd0;
      add_sel_hi[lane] = 2'd0;
      if (source == SOURCE_ACC) begin
        if (address_match[1] & |(writes[1][lane] & reads)) begin
          loop_sel[lane] = 2'd1;
        end else if (address_match[2] & |(writes[2][lane] & reads)) begin
          loop_sel[lane] = 2'd2;
        end else begin
          if (reads[0]) begin
            add_sel_lo[lane] = writes[3][lane][0] & address_match[3] ? 2'd2
                             : writes[4][lane][0] & address_match[4] ? 2'd3
                             : 2'd1;
          end
          if (reads[1]) begin
            add_sel_hi[lane] = writes[3][lane][1] & address_match[3] ? 2'd2
                             : writes[4][lane][1] & address_match[4] ? 2'd3
                             : 2'd1;
          end
        end
      end else if (source == SOURCE_PREVIOUS) begin
        if (live[1][lane]) begin
          loop_sel[lane] = 2'd1;
        end else if (live[2][lane]) begin
          loop_sel[lane] = 2'd2;
        end else begin
          if (reads[0]) begin
            add_sel_lo[lane] = live[3][lane] ? 2'd2 : 2'd3;
          end
          if (reads[1]) begin
            add_sel_hi[lane] = live[3][lane] ? 2'd2 : 2'd3;
          end
        end
      end
    end
  end

  // spine bypass for the operation in F, against its writers at distances 5 and 6
  // The columns register these hits with the feeder's selects, so the rule at IR stays short.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int part = 0; part < 2; part++) begin
        bypass_result[lane][part] = writes[6][lane][part] & (address_q[6] == address_q[1]);
        bypass_held[lane][part] = writes[7][lane][part] & (address_q[7] == address_q[1]);
        write_next[lane][part] = writes[8][lane][part];
      end
    end
  end

  // history, moving with the pipeline
  vfma_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (!stall | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      ir_wait <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], ir_valid & !ir_wait};
      ir_wait <= held_wait | (pins_to_ir & pins_wait);
    end
  end

  always_ff @(posedge history_clk) begin
    dot_q <= {dot_q[FIELD_STAGES-1:1], dot};
    half_q <= {half_q[FIELD_STAGES-1:1], half};
    acc_wb_q <= {acc_wb_q[FIELD_STAGES-1:1], acc_wb};
    address_q <= {address_q[FIELD_STAGES-1:1], address};
    lane_enable_q <= {lane_enable_q[FIELD_STAGES-1:1], lane_enable};
  end

  // SRAM addresses, read in L2 and written from RR
  // The read address has flops of its own, so that the load of eight macro pins stays off the distance rule's
  // compares. The write address is registered in each column, under the column's reset, beside the write enables.
  always_ff @(posedge history_clk) begin
    read_address <= address_q[2];
  end

  assign write_address_next = address_q[FIELD_STAGES];

  assign result_valid = valid_q[STAGES];

endmodule
