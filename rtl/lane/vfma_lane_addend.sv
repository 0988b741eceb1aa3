module vfma_lane_addend (
  input  logic               clk_l5,
  input  logic        [63:0] l4_c,
  input  logic        [63:0] acc_word,
  input  logic        [63:0] l7_word,
  input  logic        [63:0] h7_word,
  input  logic        [1:0]  l4_add_sel_lo,
  input  logic        [1:0]  l4_add_sel_hi,
  input  logic               l4_dot,
  input  logic               l4_half,
  input  logic               l4_neg_add,
  input  logic signed [12:0] l4_exp,
  input  logic               l4_none,
  output logic               l5_addend_sign,
  output logic        [52:0] l5_addend_sig,
  output logic               l5_addend_zero,
  output logic               l5_addend_subnormal,
  output logic               l5_addend_inf,
  output logic               l5_addend_nan,
  output logic               l5_addend_snan,
  output logic               stage4_addend_sign,
  output logic               stage4_addend_big,
  output logic               stage4_near,
  output logic        [7:0]  stage4_product_amount,
  output logic        [6:0]  stage4_addend_amount,
  output logic signed [12:0] stage4_frame_exp
);

  // source of each half
  logic [31:0] low_half;
  logic [31:0] high_half;

  always_comb begin
    case (l4_add_sel_lo)
      2'd1:    low_half = acc_word[31:0];
      2'd2:    low_half = l7_word[31:0];
      2'd3:    low_half = h7_word[31:0];
      default: low_half = l4_c[31:0];
    endcase
    case (l4_add_sel_hi)
      2'd1:    high_half = acc_word[63:32];
      2'd2:    high_half = l7_word[63:32];
      2'd3:    high_half = h7_word[63:32];
      default: high_half = l4_c[63:32];
    endcase
  end

  // fields: the whole word as FP64, or one half as FP32
  logic [31:0] dot_half;
  logic        sign;
  logic        exp_zero;
  logic        exp_ones;
  logic        frac_zero;
  logic        quiet;
  logic [52:0] significand;
  logic signed [12:0] exponent;

  assign dot_half = l4_half ? high_half : low_half;

  always_comb begin
    if (l4_dot) begin
      sign = dot_half[31];
      exp_zero = dot_half[30:23] == 8'd0;
      exp_ones = &dot_half[30:23];
      frac_zero = dot_half[22:0] == 23'd0;
      quiet = dot_half[22];
      significand = {!exp_zero, dot_half[22:0], 29'd0};
      exponent = exp_zero ? -13'sd126 : signed'({5'd0, dot_half[30:23]}) - 13'sd127;
    end else begin
      sign = high_half[31];
      exp_zero = high_half[30:20] == 11'd0;
      exp_ones = &high_half[30:20];
      frac_zero = {high_half[19:0], low_half} == 52'd0;
      quiet = high_half[19];
      significand = {!exp_zero, high_half[19:0], low_half};
      exponent = exp_zero ? -13'sd1022 : signed'({2'd0, high_half[30:20]}) - 13'sd1023;
    end
  end

  // class
  logic zero;
  logic subnormal;
  logic infinite;
  logic nan;

  assign zero = exp_zero & frac_zero;
  assign subnormal = exp_zero & !frac_zero;
  assign infinite = exp_ones & frac_zero;
  assign nan = exp_ones & !frac_zero;

  // alignment against the product of the same operation, which the loop registers with the
  // forwards' set-ups
  assign stage4_addend_sign = sign ^ l4_neg_add;

  vfma_loop_setup u_setup (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_none     (l4_none),
    .addend_exp       (exponent),
    .addend_subnormal (subnormal),
    .addend_none      (zero | exp_ones),
    .addend_carried   (1'b0),
    .addend_big       (stage4_addend_big),
    .near             (stage4_near),
    .product_amount   (stage4_product_amount),
    .addend_amount    (stage4_addend_amount),
    .frame_exp        (stage4_frame_exp)
  );

  // rank L5
  always_ff @(posedge clk_l5) begin
    l5_addend_sign <= stage4_addend_sign;
    l5_addend_sig <= exp_ones ? 53'd0 : significand;
    l5_addend_zero <= zero;
    l5_addend_subnormal <= subnormal;
    l5_addend_inf <= infinite;
    l5_addend_nan <= nan;
    l5_addend_snan <= nan & !quiet;
  end

endmodule
