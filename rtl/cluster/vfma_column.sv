module vfma_column (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               res_stall,
  input  logic               scan_en,
  output logic               stall,
  input  logic [1:0]         issue_enable,
  input  logic [18:0]        issue_opcode,
  input  logic [1:0][1:0]    issue_loop_sel,
  input  logic [1:0][1:0]    issue_add_sel_lo,
  input  logic [1:0][1:0]    issue_add_sel_hi,
  input  logic [1:0][63:0]   issue_a,
  input  logic [1:0][63:0]   issue_b,
  input  logic [1:0][63:0]   issue_c,
  output logic [1:0]         in_valid,
  output logic [1:0]         in_dot,
  output logic [1:0]         in_fp8,
  output logic [1:0]         in_fmt_a,
  output logic [1:0]         in_fmt_b,
  output logic [1:0][2:0]    in_rm,
  output logic [1:0]         in_neg_prod,
  output logic [1:0]         in_neg_add,
  output logic [1:0]         in_half,
  output logic [1:0][1:0]    in_loop_sel,
  output logic [1:0][1:0]    in_add_sel_lo,
  output logic [1:0][1:0]    in_add_sel_hi,
  output logic [1:0][63:0]   in_a,
  output logic [1:0][63:0]   in_b,
  output logic [1:0][63:0]   in_c,
  input  logic [1:0][1:0]    bypass_result,
  input  logic [1:0][1:0]    bypass_held,
  input  logic [5:0]         read_address,
  input  logic [1:0][1:0]    write_next,
  input  logic [5:0]         write_address_next,
  input  logic               result_valid,
  output logic [1:0][63:0]   acc_word,
  input  logic [1:0]         out_valid,
  input  logic [1:0][63:0]   out_result,
  input  logic [1:0][3:0]    out_flags,
  output logic [1:0][63:0]   res_data,
  output logic [1:0][3:0]    res_flags
);

  localparam logic [1:0] ACC_NONE = 2'd0;
  localparam logic [1:0] ACC_SRAM = 2'd1;
  localparam logic [1:0] ACC_RESULT = 2'd2;
  localparam logic [1:0] ACC_HELD = 2'd3;

  logic select_clk;

  // column copy of the stall register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= res_stall;
    end
  end

  // accumulator selects and write enables, moving with the pipeline
  vfma_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (!stall | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // The write address moves with the write enables, under the same reset, for both lanes' macros.
  logic [5:0] write_address;

  always_ff @(posedge select_clk) begin
    write_address <= write_address_next;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                feeder_clk;
    logic                result_clk;
    logic                held_clk;
    logic [15:0]         feeder_code;
    logic [63:0]         feeder_a;
    logic [63:0]         feeder_b;
    logic [63:0]         feeder_c;
    logic [1:0]          acc_read;
    logic [1:0][1:0]     select_next;
    logic [1:0][1:0]     select_l1;
    logic [1:0][1:0]     select_l2;
    logic [1:0][1:0]     select_l3;
    logic                read_enable;
    logic [1:0]          write_halves;
    logic                write_enable;
    logic                result_live;
    logic [63:0]         result_data;
    logic [3:0]          result_flags;
    logic [63:0]         held_data;
    logic [63:0]         sram_word;

    // feeder rank F
    vfma_clock_gate u_feeder_gate (
      .clk         (clk),
      .enable      ((!stall & issue_enable[lane]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (feeder_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[lane] <= 1'b0;
      end else if (!stall) begin
        in_valid[lane] <= issue_enable[lane];
      end
    end

    always_ff @(posedge feeder_clk) begin
      feeder_code <= {issue_opcode[11], issue_opcode[8:0], issue_loop_sel[lane], issue_add_sel_lo[lane], issue_add_sel_hi[lane]};
      feeder_a <= issue_a[lane];
      feeder_b <= issue_b[lane];
      feeder_c <= issue_c[lane];
    end

    assign in_half[lane] = feeder_code[15];
    assign in_neg_add[lane] = feeder_code[14];
    assign in_neg_prod[lane] = feeder_code[13];
    assign in_rm[lane] = feeder_code[12:10];
    assign in_fmt_b[lane] = feeder_code[9];
    assign in_fmt_a[lane] = feeder_code[8];
    assign in_fp8[lane] = feeder_code[7];
    assign in_dot[lane] = feeder_code[6];
    assign in_loop_sel[lane] = feeder_code[5:4];
    assign in_add_sel_lo[lane] = feeder_code[3:2];
    assign in_add_sel_hi[lane] = feeder_code[1:0];
    assign in_a[lane] = feeder_a;
    assign in_b[lane] = feeder_b;
    assign in_c[lane] = feeder_c;

    // accumulator source of each half, decided in F and used in L2 and L3
    assign acc_read[0] = in_valid[lane] & (feeder_code[3:2] == 2'd1);
    assign acc_read[1] = in_valid[lane] & (feeder_code[1:0] == 2'd1);

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign select_next[part] = !acc_read[part] ? ACC_NONE
                               : bypass_result[lane][part] ? ACC_RESULT
                               : bypass_held[lane][part] ? ACC_HELD
                               : ACC_SRAM;
    end

    // The write enable has a flop of its own beside the half enables, which drive 64 mask pins, so that the gate
    // enables stay off that load.
    always_ff @(posedge select_clk) begin
      if (!rst_n) begin
        select_l1 <= {ACC_NONE, ACC_NONE};
        select_l2 <= {ACC_NONE, ACC_NONE};
        select_l3 <= {ACC_NONE, ACC_NONE};
        write_halves <= 2'b00;
        write_enable <= 1'b0;
      end else begin
        select_l1 <= select_next;
        select_l2 <= select_l1;
        select_l3 <= select_l2;
        write_halves <= write_next[lane];
        write_enable <= |write_next[lane];
      end
    end

    assign read_enable = (select_l2[0] == ACC_SRAM) | (select_l2[1] == ACC_SRAM);

    // accumulator
    vfma_acc_sram u_acc_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .stall         (stall),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_word),
      .write_enable  (write_enable),
      .result_valid  (result_valid),
      .write_halves  (write_halves),
      .write_address (write_address),
      .write_data    (result_data)
    );

    assign acc_word[lane][31:0] = (select_l3[0] == ACC_RESULT) ? result_data[31:0]
                                : (select_l3[0] == ACC_HELD) ? held_data[31:0]
                                : sram_word[31:0];
    assign acc_word[lane][63:32] = (select_l3[1] == ACC_RESULT) ? result_data[63:32]
                                 : (select_l3[1] == ACC_HELD) ? held_data[63:32]
                                 : sram_word[63:32];

    // result rank RR, cleared when its lane goes idle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_live <= 1'b0;
      end else if (!stall) begin
        result_live <= out_valid[lane];
      end
    end

    vfma_clock_gate u_result_gate (
      .clk         (clk),
      .enable      ((!stall & (out_valid[lane] | result_live)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n) begin
        result_data <= '0;
        result_flags <= '0;
      end else begin
        result_data <= out_result[lane];
        result_flags <= out_flags[lane];
      end
    end

    assign res_data[lane] = result_data;
    assign res_flags[lane] = result_flags;

    // held write WR, for the bypass at distance 6
    vfma_clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((!stall & write_enable) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data <= result_data;
    end
  end

endmodule
