module vfma_lane_product (
  input  logic                clk_l2,
  input  logic                clk_l3,
  input  logic                clk_l4,
  input  logic                clk_l5,
  input  logic         [63:0] l1_a,
  input  logic         [63:0] l1_b,
  input  logic                l1_dot,
  input  logic                l1_fp8,
  input  logic                l1_fmt_a,
  input  logic                l1_fmt_b,
  input  logic                l1_neg_prod,
  output logic signed  [12:0] l4_exp,
  output logic                l4_none,
  output logic                l4_sign_fixed,
  output logic                l5_sign,
  output logic signed  [12:0] l5_exp,
  output logic        [105:0] l5_sig,
  output logic    [28:0][3:0] l5_dot_correction,
  output logic                l5_none,
  output logic                l5_zero_neg,
  output logic                l5_inf,
  output logic                l5_nan,
  output logic                l5_invalid
);

  // stage 1 unpack and recode

  logic mode_f64;
  logic mode_f16;
  logic mode_f8;

  assign mode_f64 = ~l1_dot;
  assign mode_f16 = l1_dot & ~l1_fp8;
  assign mode_f8 = l1_dot & l1_fp8;

  logic [52:0]     a_significand;
  logic [10:0]     a_wide_exp;
  logic [5:0]      a_wide_shift;
  logic [7:0][4:0] a_exp;
  logic [7:0]      a_sign;
  logic [7:0]      a_zero;
  logic [7:0]      a_inf;
  logic [7:0]      a_nan;
  logic [7:0]      a_snan;
  logic [52:0]     b_significand;
  logic [10:0]     b_wide_exp;
  logic [5:0]      b_wide_shift;
  logic [7:0][4:0] b_exp;
  logic [7:0]      b_sign;
  logic [7:0]      b_zero;
  logic [7:0]      b_inf;
  logic [7:0]      b_nan;
  logic [7:0]      b_snan;

  vfma_prod_unpack u_unpack_a (
    .operand     (l1_a),
    .mode_f64    (mode_f64),
    .mode_f16    (mode_f16),
    .mode_f8     (mode_f8),
    .e5m2        (l1_fmt_a),
    .significand (a_significand),
    .wide_exp    (a_wide_exp),
    .wide_shift  (a_wide_shift),
    .slot_exp    (a_exp),
    .slot_sign   (a_sign),
    .slot_zero   (a_zero),
    .slot_inf    (a_inf),
    .slot_nan    (a_nan),
    .slot_snan   (a_snan)
  );

  vfma_prod_unpack u_unpack_b (
    .operand     (l1_b),
    .mode_f64    (mode_f64),
    .mode_f16    (mode_f16),
    .mode_f8     (mode_f8),
    .e5m2        (l1_fmt_b),
    .significand (b_significand),
    .wide_exp    (b_wide_exp),
    .wide_shift  (b_wide_shift),
    .slot_exp    (b_exp),
    .slot_sign   (b_sign),
    .slot_zero   (b_zero),
    .slot_inf    (b_inf),
    .slot_nan    (b_nan),
    .slot_snan   (b_snan)
  );

  logic [7:0] present;
  logic [7:0] product_sign;
  logic       none;
  logic       zero_neg;
  logic       inf;
  logic       nan;
  logic       invalid;
  logic       sign_fixed;

  vfma_prod_classify u_classify (
    .mode_f64      (mode_f64),
    .mode_f16      (mode_f16),
    .mode_f8       (mode_f8),
    .neg_prod      (l1_neg_prod),
    .a_sign        (a_sign),
    .a_zero        (a_zero),
    .a_inf         (a_inf),
    .a_nan         (a_nan),
    .a_snan        (a_snan),
    .b_sign        (b_sign),
    .b_zero        (b_zero),
    .b_inf         (b_inf),
    .b_nan         (b_nan),
    .b_snan        (b_snan),
    .present       (present),
    .sign          (product_sign),
    .none          (none),
    .zero_neg      (zero_neg),
    .inf           (inf),
    .nan           (nan),
    .invalid       (invalid),
    .sign_fixed    (sign_fixed)
  );

  logic [26:0] digit_one;
  logic [26:0] digit_two;
  logic [26:0] digit_neg;

  vfma_prod_booth u_booth (
    .multiplier (b_significand),
    .digit_one  (digit_one),
    .digit_two  (digit_two),
    .digit_neg  (digit_neg)
  );

  // product exponents, biased in dot mode so that the max tree compares unsigned sums
  logic [7:0]      dot_present;
  logic [7:0][5:0] exp_sum;
  logic [12:0]     wide_exp_sum;
  logic [4:0]      dot_bias;
  logic [12:0]     exp_base;

  assign dot_present = present & {8{l1_dot}};

  for (genvar k = 0; k < 8; k++) begin : g_exp_sum
    assign exp_sum[k] = dot_present[k] ? ({1'b0, a_exp[k]} + {1'b0, b_exp[k]}) : 6'd0;
  end

  assign wide_exp_sum = {2'b00, a_wide_exp} + {2'b00, b_wide_exp} - {7'd0, a_wide_shift} - {7'd0, b_wide_shift} - 13'd2046;
  assign dot_bias = mode_f16 ? 5'd30 : ((l1_fmt_a ? 5'd15 : 5'd7) + (l1_fmt_b ? 5'd15 : 5'd7));
  assign exp_base = mode_f64 ? wide_exp_sum : -{8'd0, dot_bias};

  logic [52:0]     l2_multiplicand;
  logic [26:0]     l2_digit_one;
  logic [26:0]     l2_digit_two;
  logic [26:0]     l2_digit_neg;
  logic            l2_mode_f64;
  logic            l2_mode_f16;
  logic            l2_mode_f8;
  logic [7:0]      l2_present;
  logic [7:0]      l2_sign;
  logic [7:0][5:0] l2_exp_sum;
  logic [12:0]     l2_exp_base;
  logic            l2_none;
  logic            l2_zero_neg;
  logic            l2_inf;
  logic            l2_nan;
  logic            l2_invalid;
  logic            l2_sign_fixed;

  always_ff @(posedge clk_l2) begin
    l2_multiplicand <= a_significand;
    l2_digit_one <= digit_one;
    l2_digit_two <= digit_two;
    l2_digit_neg <= digit_neg;
    l2_mode_f64 <= mode_f64;
    l2_mode_f16 <= mode_f16;
    l2_mode_f8 <= mode_f8;
    l2_present <= dot_present;
    l2_sign <= product_sign;
    l2_exp_sum <= exp_sum;
    l2_exp_base <= exp_base;
    l2_none <= none;
    l2_zero_neg <= zero_neg;
    l2_inf <= inf;
    l2_nan <= nan;
    l2_invalid <= invalid;
    l2_sign_fixed <= sign_fixed;
  end

  // stage 2 partial products and first compressor levels

  logic [4:0][105:0] group_sum;
  logic [4:0][105:0] group_carry;

  for (genvar g = 0; g < 5; g++) begin : g_group
    localparam int ROWS = (g < 4) ? 6 : 3;

    vfma_prod_group #(
      .FIRST_ROW (6 * g),
      .ROWS      (ROWS)
    ) u_group (
      .multiplicand (l2_multiplicand),
      .digit_one    (l2_digit_one[6*g +: ROWS]),
      .digit_two    (l2_digit_two[6*g +: ROWS]),
      .digit_neg    (l2_digit_neg[6*g +: ROWS]),
      .mode_f64     (l2_mode_f64),
      .mode_f16     (l2_mode_f16),
      .mode_f8      (l2_mode_f8),
      .sum          (group_sum[g]),
      .carry        (group_carry[g])
    );
  end

  // sub-products that share a compressor stay apart, because the bits of each sum to less
  // than the weight of the lowest column of the next
  logic [1:0][105:0] pair_sum;
  logic [1:0][105:0] pair_carry;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    vfma_prod_csa42 #(.WIDTH(106)) u_pair (
      .in0     (group_sum[2*p]),
      .in1     (group_carry[2*p]),
      .in2     (group_sum[2*p+1]),
      .in3     (group_carry[2*p+1]),
      .sum     (pair_sum[p]),
      .carry   (pair_carry[p]),
      .lateral ()
    );
  end

  logic [5:0] exp_max;
  logic [3:0] negative_count;

  vfma_prod_expmax u_expmax (
    .exponent (l2_exp_sum),
    .maximum  (exp_max)
  );

  always_comb begin
    negative_count = '0;
    for (int k = 0; k < 8; k++) begin
      negative_count = negative_count + {3'd0, l2_present[k] & l2_sign[k]};
    end
  end

  logic [1:0][105:0] l3_pair_sum;
  logic [1:0][105:0] l3_pair_carry;
  logic [105:0]      l3_tail_sum;
  logic [105:0]      l3_tail_carry;
  logic              l3_mode_f64;
  logic              l3_mode_f8;
  logic [7:0]        l3_present;
  logic [7:0]        l3_sign;
  logic [7:0][5:0]   l3_exp_sum;
  logic [5:0]        l3_exp_max;
  logic [3:0]        l3_negative_count;
  logic [12:0]       l3_exp_base;
  logic              l3_none;
  logic              l3_zero_neg;
  logic              l3_inf;
  logic              l3_nan;
  logic              l3_invalid;
  logic              l3_sign_fixed;

  always_ff @(posedge clk_l3) begin
    l3_pair_sum <= pair_sum;
    l3_pair_carry <= pair_carry;
    l3_tail_sum <= group_sum[4];
    l3_tail_carry <= group_carry[4];
    l3_mode_f64 <= l2_mode_f64;
    l3_mode_f8 <= l2_mode_f8;
    l3_present <= l2_present;
    l3_sign <= l2_sign;
    l3_exp_sum <= l2_exp_sum;
    l3_exp_max <= exp_max;
    l3_negative_count <= negative_count;
    l3_exp_base <= l2_exp_base;
    l3_none <= l2_none;
    l3_zero_neg <= l2_zero_neg;
    l3_inf <= l2_inf;
    l3_nan <= l2_nan;
    l3_invalid <= l2_invalid;
    l3_sign_fixed <= l2_sign_fixed;
  end

  // stage 3 fp64 tree

  logic [105:0] quad_sum;
  logic [105:0] quad_carry;
  logic [105:0] wide_sum;
  logic [105:0] wide_carry;

  vfma_prod_csa42 #(.WIDTH(106)) u_quad (
    .in0     (l3_pair_sum[0]),
    .in1     (l3_pair_carry[0]),
    .in2     (l3_pair_sum[1]),
    .in3     (l3_pair_carry[1]),
    .sum     (quad_sum),
    .carry   (quad_carry),
    .lateral ()
  );

  vfma_prod_csa42 #(.WIDTH(106)) u_wide (
    .in0     (quad_sum),
    .in1     (quad_carry),
    .in2     (l3_tail_sum),
    .in3     (l3_tail_carry),
    .sum     (wide_sum),
    .carry   (wide_carry),
    .lateral ()
  );

  // stage 3 dot products aligned to Ep

  logic [3:0][23:0] group_product;
  logic [7:0][21:0] slot_product;
  logic [7:0][28:0] term;
  logic [7:0]       negative;

  for (genvar g = 0; g < 4; g++) begin : g_resolve
    assign group_product[g] = l3_pair_sum[g/2][24*g +: 24] + l3_pair_carry[g/2][24*g +: 24];
  end

  for (genvar k = 0; k < 8; k++) begin : g_slot
    if (k < 4) begin : g_shared
      assign slot_product[k] = l3_mode_f8 ? {14'd0, group_product[k/2][12*(k%2) +: 8]} : group_product[k][21:0];
    end else begin : g_fp8
      assign slot_product[k] = {14'd0, group_product[k/2][12*(k%2) +: 8]};
    end

    vfma_prod_align u_align (
      .product      (slot_product[k]),
      .mode_f8      (l3_mode_f8),
      .exponent     (l3_exp_sum[k]),
      .exponent_max (l3_exp_max),
      .present      (l3_present[k]),
      .sign         (l3_sign[k]),
      .term         (term[k]),
      .negative     (negative[k])
    );
  end

  logic [7:0][32:0] extended;
  logic [3:0][32:0] partial;
  logic [1:0][32:0] half_lateral;

  for (genvar k = 0; k < 8; k++) begin : g_extend
    assign extended[k] = {{4{negative[k]}}, term[k]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_sum
    vfma_prod_csa42 #(.WIDTH(33)) u_half_sum (
      .in0     (extended[4*h]),
      .in1     (extended[4*h+1]),
      .in2     (extended[4*h+2]),
      .in3     (extended[4*h+3]),
      .sum     (partial[2*h]),
      .carry   (partial[2*h+1]),
      .lateral (half_lateral[h])
    );
  end

  logic [12:0] exp_product;

  assign exp_product = l3_exp_base + (l3_mode_f64 ? 13'd0 : {7'd0, l3_exp_max});

  logic [105:0]     l4_wide_sum;
  logic [105:0]     l4_wide_carry;
  logic [3:0][32:0] l4_partial;
  logic [1:0][28:1] l4_first_lateral;
  logic [3:0]       l4_negative_count;
  logic             l4_zero_neg;
  logic             l4_inf;
  logic             l4_nan;
  logic             l4_invalid;

  logic wide_kept;

  // the wide carry-save is zeroed in dot mode to keep the product adder still, and for a
  // special product to leave l5_sig zero whenever l5_none is set
  assign wide_kept = l3_mode_f64 & ~l3_none;

  always_ff @(posedge clk_l4) begin
    l4_wide_sum <= wide_sum & {106{wide_kept}};
    l4_wide_carry <= wide_carry & {106{wide_kept}};
    l4_partial <= partial;
    l4_first_lateral[0] <= half_lateral[0][28:1];
    l4_first_lateral[1] <= half_lateral[1][28:1];
    l4_negative_count <= l3_negative_count;
    l4_exp <= exp_product;
    l4_none <= l3_none;
    l4_zero_neg <= l3_zero_neg;
    l4_inf <= l3_inf;
    l4_nan <= l3_nan;
    l4_invalid <= l3_invalid;
    l4_sign_fixed <= l3_sign_fixed;
  end

  // stage 4 product add and dot sum

  logic [105:0]      wide_product;
  logic [32:0]       dot_sum;
  logic [28:0][3:0]  dot_correction;

  assign wide_product = l4_wide_sum + l4_wide_carry;

  vfma_prod_dotsum u_dotsum (
    .partial        (l4_partial),
    .first_lateral  (l4_first_lateral),
    .negative_count (l4_negative_count),
    .sum            (dot_sum),
    .correction     (dot_correction)
  );

  // a finite dot sum takes its sign in the loop, so only an infinite product's sign is kept
  always_ff @(posedge clk_l5) begin
    l5_sign <= l4_sign_fixed;
    l5_exp <= l4_exp;
    l5_sig <= wide_product | {73'd0, dot_sum};
    l5_dot_correction <= dot_correction;
    l5_none <= l4_none;
    l5_zero_neg <= l4_zero_neg;
    l5_inf <= l4_inf;
    l5_nan <= l4_nan;
    l5_invalid <= l4_invalid;
  end

endmodule
