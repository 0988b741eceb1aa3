module vfma_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic        in_dot,
  input  logic        in_fp8,
  input  logic        in_fmt_a,
  input  logic        in_fmt_b,
  input  logic [2:0]  in_rm,
  input  logic        in_neg_prod,
  input  logic        in_neg_add,
  input  logic        in_half,
  input  logic [1:0]  in_loop_sel,
  input  logic [1:0]  in_add_sel_lo,
  input  logic [1:0]  in_add_sel_hi,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [63:0] in_c,
  input  logic [63:0] acc_word,
  output logic        out_valid,
  output logic [63:0] out_result,
  output logic [3:0]  out_flags
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // reset, registered once at the pin
  logic reset_n_pin;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_pin <= rst_n;
  end

  assign reset = !reset_n_pin;

  // clock gates
  // the stall acts on every enable in its own cycle, and the reset opens every gate so that
  // it reaches the flops behind them.
  logic [7:1] valid;
  logic       lane_enable;
  logic       clk_lane;
  logic [7:1] stage_enable;
  logic [7:1] stage_clk;
  logic       held_enable;
  logic       clk_held;

  assign lane_enable = reset | (!stall & (in_valid | (|valid)));

  vfma_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  assign stage_enable = {7{reset}} | ({7{!stall}} & {valid[6:1], in_valid});
  assign held_enable = reset | (!stall & valid[7]);

  for (genvar rank = 1; rank <= 7; rank++) begin : g_stage_gate
    vfma_clock_gate u_gate (
      .clk         (clk_lane),
      .enable      (stage_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[rank])
    );
  end

  vfma_clock_gate u_held_gate (
    .clk         (clk_lane),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  // valid bits, behind the lane gate alone
  always_ff @(posedge clk_lane) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], in_valid};
    end
  end

  // rank L1
  logic        l1_dot;
  logic        l1_fp8;
  logic        l1_fmt_a;
  logic        l1_fmt_b;
  logic [2:0]  l1_rm;
  logic        l1_neg_prod;
  logic        l1_neg_add;
  logic        l1_half;
  logic [1:0]  l1_loop_sel;
  logic [1:0]  l1_add_sel_lo;
  logic [1:0]  l1_add_sel_hi;
  logic [63:0] l1_a;
  logic [63:0] l1_b;
  logic [63:0] l1_c;

  always_ff @(posedge stage_clk[1]) begin
    l1_dot <= in_dot;
    l1_fp8 <= in_fp8;
    l1_fmt_a <= in_fmt_a;
    l1_fmt_b <= in_fmt_b;
    l1_rm <= in_rm;
    l1_neg_prod <= in_neg_prod;
    l1_neg_add <= in_neg_add;
    l1_half <= in_half;
    l1_loop_sel <= in_loop_sel;
    l1_add_sel_lo <= in_add_sel_lo;
    l1_add_sel_hi <= in_add_sel_hi;
    l1_a <= in_a;
    l1_b <= in_b;
    l1_c <= in_c;
  end

  // ranks L2 to L4
  logic        l2_dot;
  logic [2:0]  l2_rm;
  logic        l2_neg_add;
  logic        l2_half;
  logic [1:0]  l2_loop_sel;
  logic [1:0]  l2_add_sel_lo;
  logic [1:0]  l2_add_sel_hi;
  logic [63:0] l2_c;
  logic        l3_dot;
  logic [2:0]  l3_rm;
  logic        l3_neg_add;
  logic        l3_half;
  logic [1:0]  l3_loop_sel;
  logic [1:0]  l3_add_sel_lo;
  logic [1:0]  l3_add_sel_hi;
  logic [63:0] l3_c;
  logic        l4_dot;
  logic [2:0]  l4_rm;
  logic        l4_neg_add;
  logic        l4_half;
  logic [1:0]  l4_loop_sel;
  logic [1:0]  l4_add_sel_lo;
  logic [1:0]  l4_add_sel_hi;
  logic [63:0] l4_c;
  logic [63:0] l4_acc_word;

  always_ff @(posedge stage_clk[2]) begin
    l2_dot <= l1_dot;
    l2_rm <= l1_rm;
    l2_neg_add <= l1_neg_add;
    l2_half <= l1_half;
    l2_loop_sel <= l1_loop_sel;
    l2_add_sel_lo <= l1_add_sel_lo;
    l2_add_sel_hi <= l1_add_sel_hi;
    l2_c <= l1_c;
  end

  always_ff @(posedge stage_clk[3]) begin
    l3_dot <= l2_dot;
    l3_rm <= l2_rm;
    l3_neg_add <= l2_neg_add;
    l3_half <= l2_half;
    l3_loop_sel <= l2_loop_sel;
    l3_add_sel_lo <= l2_add_sel_lo;
    l3_add_sel_hi <= l2_add_sel_hi;
    l3_c <= l2_c;
  end

  always_ff @(posedge stage_clk[4]) begin
    l4_dot <= l3_dot;
    l4_rm <= l3_rm;
    l4_neg_add <= l3_neg_add;
    l4_half <= l3_half;
    l4_loop_sel <= l3_loop_sel;
    l4_add_sel_lo <= l3_add_sel_lo;
    l4_add_sel_hi <= l3_add_sel_hi;
    l4_c <= l3_c;
    l4_acc_word <= acc_word;
  end

  // stages 1 to 4, product side
  logic signed [12:0] l4_exp;
  logic               l4_none;
  logic               l4_sign_fixed;
  logic               l5_sign;
  logic       [105:0] l5_sig;
  logic   [28:0][3:0] l5_dot_correction;
  logic               l5_none;
  logic               l5_zero_neg;
  logic               l5_inf;
  logic               l5_nan;
  logic               l5_invalid;

  vfma_lane_product u_product (
    .clk_l2            (stage_clk[2]),
    .clk_l3            (stage_clk[3]),
    .clk_l4            (stage_clk[4]),
    .clk_l5            (stage_clk[5]),
    .l1_a              (l1_a),
    .l1_b              (l1_b),
    .l1_dot            (l1_dot),
    .l1_fp8            (l1_fp8),
    .l1_fmt_a          (l1_fmt_a),
    .l1_fmt_b          (l1_fmt_b),
    .l1_neg_prod       (l1_neg_prod),
    .l4_exp            (l4_exp),
    .l4_none           (l4_none),
    .l4_sign_fixed     (l4_sign_fixed),
    .l5_sign           (l5_sign),
    .l5_exp            (),
    .l5_sig            (l5_sig),
    .l5_dot_correction (l5_dot_correction),
    .l5_none           (l5_none),
    .l5_zero_neg       (l5_zero_neg),
    .l5_inf            (l5_inf),
    .l5_nan            (l5_nan),
    .l5_invalid        (l5_invalid)
  );

  // stage 4, addend side
  logic [63:0]        l7_result;
  logic [63:0]        held;
  logic               l5_addend_sign;
  logic        [52:0] l5_addend_sig;
  logic               l5_addend_zero;
  logic               l5_addend_subnormal;
  logic               l5_addend_inf;
  logic               l5_addend_nan;
  logic               l5_addend_snan;
  logic               stage4_addend_sign;
  logic               stage4_addend_big;
  logic               stage4_near;
  logic        [7:0]  stage4_product_amount;
  logic        [6:0]  stage4_addend_amount;
  logic signed [12:0] stage4_frame_exp;

  vfma_lane_addend u_addend (
    .clk_l5                (stage_clk[5]),
    .l4_c                  (l4_c),
    .acc_word              (l4_acc_word),
    .l7_word               (l7_result),
    .h7_word               (held),
    .l4_add_sel_lo         (l4_add_sel_lo),
    .l4_add_sel_hi         (l4_add_sel_hi),
    .l4_dot                (l4_dot),
    .l4_half               (l4_half),
    .l4_neg_add            (l4_neg_add),
    .l4_exp                (l4_exp),
    .l4_none               (l4_none),
    .l5_addend_sign        (l5_addend_sign),
    .l5_addend_sig         (l5_addend_sig),
    .l5_addend_zero        (l5_addend_zero),
    .l5_addend_subnormal   (l5_addend_subnormal),
    .l5_addend_inf         (l5_addend_inf),
    .l5_addend_nan         (l5_addend_nan),
    .l5_addend_snan        (l5_addend_snan),
    .stage4_addend_sign    (stage4_addend_sign),
    .stage4_addend_big     (stage4_addend_big),
    .stage4_near           (stage4_near),
    .stage4_product_amount (stage4_product_amount),
    .stage4_addend_amount  (stage4_addend_amount),
    .stage4_frame_exp      (stage4_frame_exp)
  );

  // rank L5 and L6 control
  // a product below the minimum exponent is flagged for the loop.
  logic       l5_dot;
  logic [2:0] l5_rm;
  logic       l5_half;
  logic       l5_tiny;
  logic       l6_dot;
  logic [2:0] l6_rm;
  logic       l6_half;

  always_ff @(posedge stage_clk[5]) begin
    l5_dot <= l4_dot;
    l5_rm <= l4_rm;
    l5_half <= l4_half;
    l5_tiny <= !l4_dot && l4_exp < -13'sd1022;
  end

  always_ff @(posedge stage_clk[6]) begin
    l6_dot <= l5_dot;
    l6_rm <= l5_rm;
    l6_half <= l5_half;
  end

  // stage 5, the accumulate loop
  logic               l6_sign;
  logic        [52:0] l6_sig;
  logic               l6_up;
  logic signed [12:0] l6_exp;
  logic               l6_subnormal;
  logic               l6_zero;
  logic               l6_inf;
  logic               l6_nan;
  logic               l6_guard;
  logic               l6_round;
  logic               l6_sticky;
  logic               l6_overflow;
  logic               l6_invalid;
  logic [3:0]         l7_flags;

  vfma_lane_loop u_loop (
    .clk_l5                (stage_clk[5]),
    .clk_l6                (stage_clk[6]),
    .l4_loop_sel           (l4_loop_sel),
    .l4_dot                (l4_dot),
    .l4_neg_add            (l4_neg_add),
    .l4_sign               (l4_sign_fixed),
    .l4_exp                (l4_exp),
    .l4_none               (l4_none),
    .stage4_addend_sign    (stage4_addend_sign),
    .stage4_addend_big     (stage4_addend_big),
    .stage4_near           (stage4_near),
    .stage4_product_amount (stage4_product_amount),
    .stage4_addend_amount  (stage4_addend_amount),
    .stage4_frame_exp      (stage4_frame_exp),
    .l5_dot                (l5_dot),
    .l5_rm                 (l5_rm),
    .l5_sign               (l5_sign),
    .l5_sig                (l5_sig),
    .l5_dot_correction     (l5_dot_correction),
    .l5_tiny               (l5_tiny),
    .l5_none               (l5_none),
    .l5_zero_neg           (l5_zero_neg),
    .l5_inf                (l5_inf),
    .l5_nan                (l5_nan),
    .l5_invalid            (l5_invalid),
    .l5_addend_sign        (l5_addend_sign),
    .l5_addend_sig         (l5_addend_sig),
    .l5_addend_zero        (l5_addend_zero),
    .l5_addend_subnormal   (l5_addend_subnormal),
    .l5_addend_inf         (l5_addend_inf),
    .l5_addend_nan         (l5_addend_nan),
    .l5_addend_snan        (l5_addend_snan),
    .l6_dot                (l6_dot),
    .l6_sign               (l6_sign),
    .l6_sig                (l6_sig),
    .l6_up                 (l6_up),
    .l6_exp                (l6_exp),
    .l6_subnormal          (l6_subnormal),
    .l6_zero               (l6_zero),
    .l6_inf                (l6_inf),
    .l6_nan                (l6_nan),
    .l6_guard              (l6_guard),
    .l6_round              (l6_round),
    .l6_sticky             (l6_sticky),
    .l6_overflow           (l6_overflow),
    .l6_invalid            (l6_invalid)
  );

  // stage 6, round and pack
  vfma_lane_round u_round (
    .clk_l7            (stage_clk[7]),
    .l6_dot            (l6_dot),
    .l6_half           (l6_half),
    .l6_rm             (l6_rm),
    .l6_sign           (l6_sign),
    .l6_sig            (l6_sig),
    .l6_up             (l6_up),
    .l6_exp            (l6_exp),
    .l6_subnormal      (l6_subnormal),
    .l6_zero           (l6_zero),
    .l6_inf            (l6_inf),
    .l6_nan            (l6_nan),
    .l6_guard          (l6_guard),
    .l6_round          (l6_round),
    .l6_sticky         (l6_sticky),
    .l6_overflow       (l6_overflow),
    .l6_invalid        (l6_invalid),
    .l7_result         (l7_result),
    .l7_flags          (l7_flags)
  );

  // held result H7
  always_ff @(posedge clk_held) begin
    held <= reset ? 64'd0 : l7_result;
  end

  // outputs from rank L7
  assign out_valid = valid[7];
  assign out_result = valid[7] ? l7_result : 64'd0;
  assign out_flags = valid[7] ? l7_flags : 4'd0;

endmodule
