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
  output logic [7:0]      read_enable,
  output logic [5:0]      read_address,
  output logic [7:0][1:0] acc_select_lo,
  output logic [7:0][1:0] acc_select_hi,
  output logic [7:0][1:0] write_enable,
  output logic [5:0]      write_address,
  output logic            result_valid
);

  // ranks F, L1 to L7 and RR are stages 1 to 9
  localparam int STAGES = 9;
  localparam int SELECT_STAGES = 5;

  localparam logic [1:0] ACC_NONE = 2'd0;
  localparam logic [1:0] ACC_SRAM = 2'd1;
  localparam logic [1:0] ACC_RESULT = 2'd2;
  localparam logic [1:0] ACC_HELD = 2'd3;

  localparam logic [1:0] SOURCE_ACC = 2'd1;
  localparam logic [1:0] SOURCE_PREVIOUS = 2'd2;

  logic                                       dot;
  logic                                       half;
  logic                                       acc_wb;
  logic [1:0]                                 source;
  logic [5:0]                                 address;
  logic [7:0]                                 lane_enable;
  logic [1:0]                                 reads;
  logic [SELECT_STAGES:1]                     same_shape;
  logic [SELECT_STAGES:1]                     address_match;
  logic [SELECT_STAGES:1][7:0]                live;
  logic [SELECT_STAGES:1][7:0][1:0]           writes;
  logic [7:0][1:0][1:0]                       acc_select;
  logic [STAGES:1]                            valid_q;
  logic [STAGES:1]                            dot_q;
  logic [STAGES:1]                            half_q;
  logic [STAGES:1]                            acc_wb_q;
  logic [STAGES:1][5:0]                       address_q;
  logic [STAGES:1][7:0]                       lane_enable_q;
  logic [SELECT_STAGES:1][7:0][1:0][1:0]      acc_select_q;
  logic                                       history_clk;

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
    for (int stage = 1; stage <= SELECT_STAGES; stage++) begin
      same_shape[stage] = (dot_q[stage] == dot) & (!dot | (half_q[stage] == half));
      address_match[stage] = address_q[stage] == address;
      for (int lane = 0; lane < 8; lane++) begin
        live[stage][lane] = valid_q[stage] & lane_enable_q[stage][lane];
        for (int part = 0; part < 2; part++) begin
          writes[stage][lane][part] = live[stage][lane] & acc_wb_q[stage] & (!dot_q[stage] | (half_q[stage] == part[0]));
        end
      end
    end
  end

  // distance rule, per lane and half
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      loop_sel[lane] = 2'd0;
      add_sel_lo[lane] = 2'd0;
      add_sel_hi[lane] = 2'd0;
      acc_select[lane] = {ACC_NONE, ACC_NONE};
      if (source == SOURCE_ACC) begin
        if (same_shape[1] & address_match[1] & |(writes[1][lane] & reads)) begin
          loop_sel[lane] = 2'd1;
        end else if (same_shape[2] & address_match[2] & |(writes[2][lane] & reads)) begin
          loop_sel[lane] = 2'd2;
        end else begin
          for (int part = 0; part < 2; part++) begin
            if (!reads[part]) begin
              acc_select[lane][part] = ACC_NONE;
            end else if (writes[4][lane][part] & address_match[4]) begin
              acc_select[lane][part] = ACC_RESULT;
            end else if (writes[5][lane][part] & address_match[5]) begin
              acc_select[lane][part] = ACC_HELD;
            end else begin
              acc_select[lane][part] = ACC_SRAM;
            end
          end
          if (reads[0]) begin
            add_sel_lo[lane] = writes[3][lane][0] & address_match[3] ? 2'd2 : 2'd1;
          end
          if (reads[1]) begin
            add_sel_hi[lane] = writes[3][lane][1] & address_match[3] ? 2'd2 : 2'd1;
          end
          if (add_sel_lo[lane] == 2'd2) begin
            acc_select[lane][0] = ACC_NONE;
          end
          if (add_sel_hi[lane] == 2'd2) begin
            acc_select[lane][1] = ACC_NONE;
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
      if (!issue_enable[lane]) begin
        acc_select[lane] = {ACC_NONE, ACC_NONE};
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
    dot_q <= {dot_q[STAGES-1:1], dot};
    half_q <= {half_q[STAGES-1:1], half};
    acc_wb_q <= {acc_wb_q[STAGES-1:1], acc_wb};
    address_q <= {address_q[STAGES-1:1], address};
    lane_enable_q <= {lane_enable_q[STAGES-1:1], lane_enable};
    acc_select_q <= {acc_select_q[SELECT_STAGES-1:1], acc_select};
  end

  // accumulator read in L3, its bypass in L4, the write from RR
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      read_enable[lane] = (acc_select_q[4][lane][0] == ACC_SRAM) | (acc_select_q[4][lane][1] == ACC_SRAM);
      acc_select_lo[lane] = acc_select_q[5][lane][0];
      acc_select_hi[lane] = acc_select_q[5][lane][1];
      for (int part = 0; part < 2; part++) begin
        write_enable[lane][part] = valid_q[STAGES] & lane_enable_q[STAGES][lane] & acc_wb_q[STAGES] & (!dot_q[STAGES] | (half_q[STAGES] == part[0]));
      end
    end
  end

  assign read_address = address_q[4];
  assign write_address = address_q[STAGES];
  assign result_valid = valid_q[STAGES];

endmodule
