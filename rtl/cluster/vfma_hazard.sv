module vfma_hazard (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stall,
  input  logic            scan_en,
  input  logic            ir_valid,
  input  logic [7:0]      ir_lane_en,
  input  logic [18:0]     ir_opcode,
  input  logic [7:0]      lane_disable,
  output logic [7:0]      issue_enable,
  output logic [7:0][1:0] loop_sel,
  output logic [7:0][1:0] add_sel_lo,
  output logic [7:0][1:0] add_sel_hi,
  output logic [7:0][1:0] bypass_result,
  output logic [7:0][1:0] bypass_held,
  output logic [5:0]      read_address,
  output logic [7:0][1:0] write_next,
  output logic [5:0]      write_address,
  output logic            result_valid
);

  // ranks F, L1 to L7 and RR are stages 1 to 9
  localparam int STAGES = 9;
  localparam int FIELD_STAGES = 8;
  localparam int LOOP_STAGES = 2;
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
  logic [LOOP_STAGES:1]                same_shape;
  logic [ISSUE_STAGES:1]               address_match;
  logic [FIELD_STAGES:1][7:0]          live;
  logic [FIELD_STAGES:1][7:0][1:0]     writes;
  logic [STAGES:1]                     valid_q;
  logic [FIELD_STAGES:1]               dot_q;
  logic [FIELD_STAGES:1]               half_q;
  logic [FIELD_STAGES:1]               acc_wb_q;
  logic [FIELD_STAGES:1][5:0]          address_q;
  logic [FIELD_STAGES:1][7:0]          lane_enable_q;
  logic                                history_clk;

  // operation in IR
  assign dot = ir_opcode[0];
  assign source = ir_opcode[10:9];
  assign half = ir_opcode[11];
  assign acc_wb = ir_opcode[12];
  assign address = {ir_opcode[13], ir_opcode[18:14]};
  assign lane_enable = ir_lane_en & ~lane_disable;
  assign issue_enable = {8{ir_valid}} & lane_enable;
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
    for (int stage = 1; stage <= LOOP_STAGES; stage++) begin
      same_shape[stage] = (dot_q[stage] == dot) & (!dot | (half_q[stage] == half));
    end
    for (int stage = 1; stage <= ISSUE_STAGES; stage++) begin
      address_match[stage] = address_q[stage] == address;
    end
  end

  // distance rule for the lane's own sources, per lane and half
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      loop_sel[lane] = 2'd0;
      add_sel_lo[lane] = 2'd0;
      add_sel_hi[lane] = 2'd0;
      if (source == SOURCE_ACC) begin
        if (same_shape[1] & address_match[1] & |(writes[1][lane] & reads)) begin
          loop_sel[lane] = 2'd1;
        end else if (same_shape[2] & address_match[2] & |(writes[2][lane] & reads)) begin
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
        if (same_shape[1] & live[1][lane]) begin
          loop_sel[lane] = 2'd1;
        end else if (same_shape[2] & live[2][lane]) begin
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
    end else begin
      valid_q <= {valid_q[STAGES-1:1], ir_valid};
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
  // The addresses have flops of their own, so that the load of eight macro pins stays off the distance rule's
  // compares.
  always_ff @(posedge history_clk) begin
    read_address <= address_q[2];
    write_address <= address_q[FIELD_STAGES];
  end

  assign result_valid = valid_q[STAGES];

endmodule
