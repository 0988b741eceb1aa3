module vfma_lane_loop (
  input  logic               clk_l5,
  input  logic               clk_l6,
  input  logic        [1:0]  l4_loop_sel,
  input  logic               l4_dot,
  input  logic               l4_neg_add,
  input  logic               l4_sign,
  input  logic signed [12:0] l4_exp,
  input  logic               l4_none,
  input  logic               stage4_addend_sign,
  input  logic               stage4_addend_big,
  input  logic               stage4_near,
  input  logic        [7:0]  stage4_product_amount,
  input  logic        [6:0]  stage4_addend_amount,
  input  logic signed [12:0] stage4_frame_exp,
  input  logic               l5_dot,
  input  logic        [2:0]  l5_rm,
  input  logic               l5_sign,
  input  logic       [105:0] l5_sig,
  input  logic   [28:0][3:0] l5_dot_correction,
  input  logic               l5_tiny,
  input  logic               l5_none,
  input  logic               l5_zero_neg,
  input  logic               l5_inf,
  input  logic               l5_nan,
  input  logic               l5_invalid,
  input  logic               l5_addend_sign,
  input  logic        [52:0] l5_addend_sig,
  input  logic               l5_addend_zero,
  input  logic               l5_addend_subnormal,
  input  logic               l5_addend_inf,
  input  logic               l5_addend_nan,
  input  logic               l5_addend_snan,
  input  logic               l6_dot,
  output logic               l6_sign,
  output logic        [52:0] l6_sig,
  output logic               l6_up,
  output logic signed [12:0] l6_exp,
  output logic               l6_subnormal,
  output logic               l6_zero,
  output logic               l6_inf,
  output logic               l6_nan,
  output logic               l6_guard,
  output logic               l6_round,
  output logic               l6_sticky,
  output logic               l6_overflow,
  output logic               l6_invalid
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  function automatic logic round_up(logic [2:0] mode, logic sign, logic lsb, logic guard, logic round, logic sticky);
    case (mode)
      RTZ:     return 1'b0;
      RDN:     return sign & (guard | round | sticky);
      RUP:     return !sign & (guard | round | sticky);
      RMM:     return guard;
      default: return guard & (round | sticky | lsb);
    endcase
  endfunction

  // alignment of the operation in L5 against its own addend
  // the set-up registers keep the names of rank L6, since the L6 step writes them, but they load
  // with the operation that enters L5. The amounts are registered in copies for the far path's
  // shifter quarters, the sticky bits and the near and dot paths, so that no select and no long
  // fan-out lies ahead of the first shift level.
  logic               l5_subtract;
  logic               l6_addend_big;
  logic               l6_near;
  logic   [4:0][7:0]  l6_product_amount;
  logic   [5:0][6:0]  l6_addend_amount;
  logic   [1:0][1:0]  l6_near_product_amount;
  logic        [1:0]  l6_near_addend_amount;
  logic   [1:0][7:0]  l6_dot_product_amount;
  logic signed [12:0] l6_frame_exp;

  // forwarded addend, the L6 or L7 result, beside the stage-4 addend
  logic [4:0]         l5_take_forward;
  logic               l5_forward_sign;
  logic        [52:0] l5_forward_sig;
  logic               l5_forward_up;
  logic               l5_forward_zero;
  logic               l5_forward_subnormal;
  logic               l5_forward_inf;
  logic               l5_forward_nan;

  logic               addend_sign;
  logic        [52:0] addend_sig;
  logic               addend_up;
  logic               addend_zero;
  logic               addend_subnormal;
  logic               addend_inf;
  logic               addend_nan;
  logic               addend_snan;
  logic               addend_big;
  logic               near;
  logic signed [12:0] frame_exp;

  for (genvar q = 0; q < 4; q++) begin : g_addend_sig
    localparam int LOW = q == 3 ? 0 : 40 - 13 * q;
    localparam int HIGH = q == 0 ? 52 : 52 - 13 * q;

    assign addend_sig[HIGH:LOW] = l5_take_forward[q] ? l5_forward_sig[HIGH:LOW] : l5_addend_sig[HIGH:LOW];
  end

  assign addend_up = l5_forward_up;
  assign addend_sign = l5_take_forward[4] ? l5_forward_sign : l5_addend_sign;
  assign addend_zero = l5_take_forward[4] ? l5_forward_zero : l5_addend_zero;
  assign addend_subnormal = l5_take_forward[4] ? l5_forward_subnormal : l5_addend_subnormal;
  assign addend_inf = l5_take_forward[4] ? l5_forward_inf : l5_addend_inf;
  assign addend_nan = l5_take_forward[4] ? l5_forward_nan : l5_addend_nan;
  assign addend_snan = !l5_take_forward[4] & l5_addend_snan;
  assign addend_big = l6_addend_big;
  assign near = l6_near;
  assign frame_exp = l6_frame_exp;

  // normalization limits
  logic signed [13:0] frame_wide;
  logic signed [13:0] near_limit;
  logic signed [13:0] dot_limit;
  logic               frame_least;

  assign frame_wide = 14'(frame_exp);

  vfma_loop_add u_near_limit (
    .a        (frame_wide),
    .b        (14'sd1025),
    .c        ('0),
    .carry_in (1'b0),
    .sum      (near_limit)
  );

  vfma_loop_add u_dot_limit (
    .a        (frame_wide),
    .b        (14'sd129),
    .c        ('0),
    .carry_in (1'b0),
    .sum      (dot_limit)
  );

  assign frame_least = frame_wide == -14'sd1022;

  // path, one-hot
  logic subtract;
  logic take_dot;
  logic take_near;
  logic take_far;

  assign subtract = l5_subtract;
  assign take_dot = l5_dot;
  assign take_near = !l5_dot & subtract & near;
  assign take_far = !l5_dot & !(subtract & near);

  // what falls below the frame
  // the round-up bit of a forwarded addend is added at the addend's last place.
  logic product_sticky;
  logic product_below_sticky;
  logic addend_sticky;
  logic addend_carry;
  logic order_unknown;

  vfma_loop_product_below u_product_below (
    .sig    (l5_sig),
    .amount (l6_product_amount[4]),
    .sticky (product_below_sticky)
  );

  vfma_loop_addend_below u_addend_below (
    .dot    (l5_dot),
    .sig    (addend_sig),
    .up     (addend_up),
    .amount (l6_addend_amount[4]),
    .sticky (addend_sticky),
    .carry  (addend_carry)
  );

  assign product_sticky = !l5_none & product_below_sticky;
  // Only a difference of a product below the minimum exponent and a subnormal addend lies below twice the smallest
  // normal number, so its order alone waits for the sign. A sum reaches the next binade and takes the far path's
  // own one-place normalization.
  assign order_unknown = l5_tiny & addend_subnormal & subtract;

  // far path: full alignment, one-place normalization
  logic        [52:0] far_sig;
  logic               far_guard;
  logic               far_round;
  logic               far_sticky;
  logic        [3:0]  far_place;
  logic               far_sig_zero;
  logic               far_zero;
  logic               far_product_larger;

  vfma_loop_far u_far (
    .subtract       (subtract),
    .addend_big     (addend_big),
    .order_unknown  (order_unknown),
    .frame_least    (frame_least),
    .addend_sig     (addend_sig),
    .addend_up      (addend_up),
    .addend_amount  (l6_addend_amount[3:0]),
    .addend_sticky  (addend_sticky),
    .addend_carry   (addend_carry),
    .product_sig    (l5_sig),
    .product_amount (l6_product_amount[3:0]),
    .product_sticky (product_sticky),
    .sig            (far_sig),
    .guard          (far_guard),
    .round          (far_round),
    .sticky         (far_sticky),
    .place          (far_place),
    .sig_zero       (far_sig_zero),
    .magnitude_zero (far_zero),
    .product_larger (far_product_larger)
  );

  // near path: alignment by at most two places, full normalization
  logic        [52:0] near_sig;
  logic               near_guard;
  logic               near_round;
  logic               near_sticky;
  logic        [2:0]  near_place;
  logic        [6:0]  near_shift;
  logic               near_sig_zero;
  logic               near_zero;
  logic               near_product_larger;

  vfma_loop_near u_near (
    .limit          (near_limit),
    .addend_sig     (addend_sig),
    .addend_up      (addend_up),
    .addend_amount  (l6_near_addend_amount),
    .product_sig    (l5_sig),
    .product_amount (l6_near_product_amount),
    .sig            (near_sig),
    .guard          (near_guard),
    .round          (near_round),
    .sticky         (near_sticky),
    .place          (near_place),
    .shift          (near_shift),
    .sig_zero       (near_sig_zero),
    .magnitude_zero (near_zero),
    .product_larger (near_product_larger)
  );

  // dot path: the window of the larger exponent, full normalization
  logic        [23:0] dot_sig;
  logic               dot_guard;
  logic               dot_round;
  logic               dot_sticky;
  logic        [2:0]  dot_place;
  logic        [5:0]  dot_shift;
  logic               dot_zero;
  logic               dot_product_larger;

  vfma_loop_dot u_dot (
    .addend_sign        (addend_sign),
    .limit              (dot_limit),
    .addend_sig         (addend_sig[52:29]),
    .addend_up          (addend_up),
    .addend_amount      (l6_addend_amount[5]),
    .addend_carry       (addend_carry),
    .product_sum        (l5_sig[32:0]),
    .product_correction (l5_dot_correction),
    .product_amount     (l6_dot_product_amount),
    .sig                (dot_sig),
    .guard              (dot_guard),
    .round              (dot_round),
    .sticky             (dot_sticky),
    .place              (dot_place),
    .shift              (dot_shift),
    .magnitude_zero     (dot_zero),
    .product_larger     (dot_product_larger)
  );

  // exponents and set-ups for the next operation
  // the alignment against the operation now in L4 is worked out for every exponent that each
  // path can give, beside the normalization, and chosen last. The forward serves only an
  // operation of the same shape, so each path sets up for its own.
  logic signed [12:0] far_exp [4];
  logic               far_big [4];
  logic               far_near [4];
  logic        [7:0]  far_product_amount [4];
  logic        [6:0]  far_addend_amount [4];
  logic signed [12:0] far_frame_exp [4];
  logic signed [12:0] near_exp [3];
  logic               near_big [3];
  logic               near_near [3];
  logic        [7:0]  near_product_amount [3];
  logic        [6:0]  near_addend_amount [3];
  logic signed [12:0] near_frame_exp [3];
  logic signed [12:0] dot_exp [3];
  logic        [7:0]  dot_product_amount [2][3];
  logic        [6:0]  dot_addend_amount [2][3];
  logic signed [12:0] dot_frame_exp [2][3];

  vfma_loop_late_setup #(
    .DOT     (1'b0),
    .FIRST   (-1),
    .PLACES  (4),
    .CARRIED (1'b0)
  ) u_far_setup (
    .frame_exp      (frame_exp),
    .count          (7'd0),
    .product_exp    (l4_exp),
    .product_none   (l4_none),
    .addend_big     (far_big),
    .near           (far_near),
    .product_amount (far_product_amount),
    .addend_amount  (far_addend_amount),
    .result_exp     (far_exp),
    .frame_out      (far_frame_exp)
  );

  vfma_loop_late_setup #(
    .DOT     (1'b0),
    .FIRST   (2),
    .PLACES  (3),
    .CARRIED (1'b0)
  ) u_near_setup (
    .frame_exp      (frame_exp),
    .count          (near_shift),
    .product_exp    (l4_exp),
    .product_none   (l4_none),
    .addend_big     (near_big),
    .near           (near_near),
    .product_amount (near_product_amount),
    .addend_amount  (near_addend_amount),
    .result_exp     (near_exp),
    .frame_out      (near_frame_exp)
  );

  for (genvar c = 0; c < 2; c++) begin : g_dot_setup
    logic               big [3];
    logic               close [3];
    logic signed [12:0] result_exp [3];

    vfma_loop_late_setup #(
      .DOT     (1'b1),
      .FIRST   (2),
      .PLACES  (3),
      .CARRIED (1'(c))
    ) u_setup (
      .frame_exp      (frame_exp),
      .count          ({1'b0, dot_shift}),
      .product_exp    (l4_exp),
      .product_none   (l4_none),
      .addend_big     (big),
      .near           (close),
      .product_amount (dot_product_amount[c]),
      .addend_amount  (dot_addend_amount[c]),
      .result_exp     (result_exp),
      .frame_out      (dot_frame_exp[c])
    );
  end

  assign dot_exp = g_dot_setup[0].result_exp;

  // round decision of each path
  logic [2:0] mode;
  logic       far_up;
  logic       near_up;
  logic       dot_up;

  assign mode = (l5_dot || l5_rm > RMM) ? RNE : l5_rm;
  assign far_up = round_up(mode, far_product_larger ? l5_sign : addend_sign, far_sig[0], far_guard, far_round,
                           far_sticky);
  assign near_up = round_up(mode, near_product_larger ? l5_sign : addend_sign, near_sig[0], near_guard, near_round,
                            near_sticky);
  assign dot_up = round_up(RNE, 1'b0, dot_sig[0], dot_guard, dot_round, dot_sticky);

  // path select
  logic        [52:0] sig;
  logic               guard;
  logic               round;
  logic               sticky;
  logic               up;
  logic               all_ones;
  logic signed [12:0] exponent;
  logic               magnitude_zero;
  logic               product_larger;
  logic               larger_sign;
  logic               result_sign;

  always_comb begin
    sig = ({53{take_far}} & far_sig) | ({53{take_near}} & near_sig) | ({53{take_dot}} & {dot_sig, 29'd0});
    guard = (take_far & far_guard) | (take_near & near_guard) | (take_dot & dot_guard);
    round = (take_far & far_round) | (take_near & near_round) | (take_dot & dot_round);
    sticky = (take_far & far_sticky) | (take_near & near_sticky) | (take_dot & dot_sticky);
    up = (take_far & far_up) | (take_near & near_up) | (take_dot & dot_up);
    all_ones = (take_far & (&far_sig)) | (take_near & (&near_sig)) | (take_dot & (&dot_sig));
    magnitude_zero = (take_far & far_zero) | (take_near & near_zero) | (take_dot & dot_zero);
    product_larger = (take_far & far_product_larger) | (take_near & near_product_larger)
                   | (take_dot & dot_product_larger);
    exponent = '0;
    for (int j = 0; j < 4; j++) begin
      exponent = exponent | ({13{take_far & far_place[j]}} & far_exp[j]);
    end
    for (int k = 0; k < 3; k++) begin
      exponent = exponent | ({13{take_near & near_place[k]}} & near_exp[k])
               | ({13{take_dot & dot_place[k]}} & dot_exp[k]);
    end
  end

  // a dot sum larger than its addend has the other sign, whatever the sign of the products' sum
  assign larger_sign = l5_dot ? !addend_sign : l5_sign;
  assign result_sign = product_larger ? larger_sign : addend_sign;

  // carry out of the rounding, and overflow
  // a result that carries out keeps its exponent, with an all-ones significand and the round-up
  // bit, which is its exact value. For a dot result the window moves one place up. Each
  // exponent that a path can give is compared with the range ahead of the choice.
  logic [3:0]         far_over;
  logic [3:0]         far_top;
  logic [3:0]         far_least;
  logic [2:0]         near_over;
  logic [2:0]         near_top;
  logic [2:0]         near_least;
  logic [2:0]         dot_least;

  for (genvar j = 0; j < 4; j++) begin : g_far_range
    assign far_over[j] = far_exp[j] > 13'sd1023;
    assign far_top[j] = far_exp[j] == 13'sd1023;
    assign far_least[j] = far_exp[j] == -13'sd1022;
  end

  for (genvar k = 0; k < 3; k++) begin : g_near_range
    assign near_over[k] = near_exp[k] > 13'sd1023;
    assign near_top[k] = near_exp[k] == 13'sd1023;
    assign near_least[k] = near_exp[k] == -13'sd1022;
    assign dot_least[k] = dot_exp[k] == -13'sd126;
  end

  logic carry_out;
  logic dot_carry;
  logic exp_over;
  logic exp_top;
  logic exp_least;
  logic overflow;
  logic to_infinity;

  assign carry_out = all_ones & up;
  assign dot_carry = l5_dot & carry_out;
  assign exp_over = (take_far & |(far_place & far_over)) | (take_near & |(near_place & near_over));
  assign exp_top = (take_far & |(far_place & far_top)) | (take_near & |(near_place & near_top));
  assign exp_least = (take_far & |(far_place & far_least)) | (take_near & |(near_place & near_least))
                   | (take_dot & |(dot_place & dot_least));
  assign overflow = exp_over | (exp_top & carry_out);

  always_comb begin
    case (mode)
      RTZ:     to_infinity = 1'b0;
      RDN:     to_infinity = result_sign;
      RUP:     to_infinity = !result_sign;
      default: to_infinity = 1'b1;
    endcase
  end

  // special values
  logic opposite_infinities;
  logic nan;
  logic invalid;
  logic infinite;
  logic both_zero;
  logic finite;
  logic special_sign;

  assign opposite_infinities = l5_inf & addend_inf & (l5_sign != addend_sign);
  assign nan = l5_nan | addend_nan | opposite_infinities;
  assign invalid = l5_invalid | addend_snan | opposite_infinities;
  assign infinite = !nan & (l5_inf | addend_inf);
  assign both_zero = !nan & !infinite & l5_none & addend_zero;
  assign finite = !nan & !infinite & !both_zero & !magnitude_zero;

  always_comb begin
    if (nan) begin
      special_sign = 1'b0;
    end else if (infinite) begin
      special_sign = l5_inf ? l5_sign : addend_sign;
    end else if (both_zero && l5_dot) begin
      special_sign = l5_zero_neg & addend_sign;
    end else if (both_zero) begin
      special_sign = (l5_zero_neg & addend_sign) | (mode == RDN & (l5_zero_neg | addend_sign));
    end else begin
      special_sign = !l5_dot & mode == RDN;
    end
  end

  // loop form of the result, as the next operation takes it
  // a result that rounds to zero is forwarded as a zero, for the sign rules of zero sums.
  logic               rounds_to_zero;
  logic               next_sign;
  logic        [52:0] next_sig;
  logic               next_up;
  logic signed [12:0] next_exp;
  logic               next_subnormal;
  logic               next_zero;
  logic               next_inf;
  logic               next_none;

  assign rounds_to_zero = (take_far & far_sig_zero & !far_up) | (take_near & near_sig_zero & !near_up);

  always_comb begin
    next_sign = finite ? result_sign : special_sign;
    next_sig = '0;
    next_up = 1'b0;
    next_exp = exponent;
    next_subnormal = 1'b0;
    next_zero = !nan & !infinite & (!finite | rounds_to_zero);
    next_inf = infinite | (finite & overflow & to_infinity);
    if (finite && exp_over) begin
      next_sig = {53{1'b1}};
      next_exp = 13'sd1023;
    end else if (finite) begin
      next_sig = sig;
      next_up = up & !(exp_top & all_ones);
      next_subnormal = exp_least && !sig[52];
    end
  end

  assign next_none = nan | next_zero | next_inf;

  logic               largest_big;
  logic               largest_near;
  logic        [7:0]  largest_product_amount;
  logic        [6:0]  largest_addend_amount;
  logic signed [12:0] largest_frame_exp;
  logic               none_big;
  logic               none_near;
  logic        [7:0]  none_product_amount;
  logic        [6:0]  none_addend_amount;
  logic signed [12:0] none_frame_exp;

  vfma_loop_setup u_setup_largest (
    .dot              (1'b0),
    .product_exp      (l4_exp),
    .product_none     (l4_none),
    .addend_exp       (13'sd1023),
    .addend_subnormal (1'b0),
    .addend_none      (1'b0),
    .addend_carried   (1'b0),
    .addend_big       (largest_big),
    .near             (largest_near),
    .product_amount   (largest_product_amount),
    .addend_amount    (largest_addend_amount),
    .frame_exp        (largest_frame_exp)
  );

  vfma_loop_setup u_setup_none (
    .dot              (l5_dot),
    .product_exp      (l4_exp),
    .product_none     (l4_none),
    .addend_exp       (13'sd0),
    .addend_subnormal (1'b0),
    .addend_none      (1'b1),
    .addend_carried   (1'b0),
    .addend_big       (none_big),
    .near             (none_near),
    .product_amount   (none_product_amount),
    .addend_amount    (none_addend_amount),
    .frame_exp        (none_frame_exp)
  );

  // choice among the set-ups
  // each path first takes the candidate of the place that its normalization found, since that
  // and the carry out of a dot result come last. At the minimum exponent the larger-term and
  // near bits wait for the top bit of the significand, and a subnormal result is the larger
  // term only against a zero product.
  logic               next_addend_big;
  logic               next_near;
  logic        [7:0]  next_product_amount;
  logic        [6:0]  next_addend_amount;
  logic signed [12:0] next_frame_exp;
  logic               pick_none;
  logic               far_pick_big;
  logic               far_pick_near;
  logic        [7:0]  far_pick_product_amount;
  logic        [6:0]  far_pick_addend_amount;
  logic signed [12:0] far_pick_frame_exp;
  logic               near_pick_big;
  logic               near_pick_near;
  logic        [7:0]  near_pick_product_amount;
  logic        [6:0]  near_pick_addend_amount;
  logic signed [12:0] near_pick_frame_exp;
  logic        [7:0]  dot_pick_product_amount [2];
  logic        [6:0]  dot_pick_addend_amount [2];
  logic signed [12:0] dot_pick_frame_exp [2];

  // a result that rounds to zero or overflows to infinity sets up as a subnormal or as the
  // largest number, which is the same for a zero significand and for an infinite addend, and
  // keeps the late round-up bit out of this choice.
  assign pick_none = nan | infinite | both_zero | magnitude_zero;

  always_comb begin
    far_pick_big = 1'b0;
    far_pick_near = 1'b0;
    far_pick_product_amount = '0;
    far_pick_addend_amount = '0;
    far_pick_frame_exp = '0;
    for (int j = 0; j < 4; j++) begin
      if (far_over[j]) begin
        far_pick_big = far_pick_big | (far_place[j] & largest_big);
        far_pick_near = far_pick_near | (far_place[j] & largest_near);
        far_pick_product_amount = far_pick_product_amount | ({8{far_place[j]}} & largest_product_amount);
        far_pick_addend_amount = far_pick_addend_amount | ({7{far_place[j]}} & largest_addend_amount);
        far_pick_frame_exp = far_pick_frame_exp | ({13{far_place[j]}} & largest_frame_exp);
      end else begin
        far_pick_big = far_pick_big | (far_place[j] & far_big[j] & !(far_least[j] & !far_sig[52] & !l4_none));
        far_pick_near = far_pick_near | (far_place[j] & far_near[j] & !(far_least[j] & !far_sig[52]));
        far_pick_product_amount = far_pick_product_amount | ({8{far_place[j]}} & far_product_amount[j]);
        far_pick_addend_amount = far_pick_addend_amount | ({7{far_place[j]}} & far_addend_amount[j]);
        far_pick_frame_exp = far_pick_frame_exp | ({13{far_place[j]}} & far_frame_exp[j]);
      end
    end
  end

  always_comb begin
    near_pick_big = 1'b0;
    near_pick_near = 1'b0;
    near_pick_product_amount = '0;
    near_pick_addend_amount = '0;
    near_pick_frame_exp = '0;
    for (int k = 0; k < 3; k++) begin
      if (near_over[k]) begin
        near_pick_big = near_pick_big | (near_place[k] & largest_big);
        near_pick_near = near_pick_near | (near_place[k] & largest_near);
        near_pick_product_amount = near_pick_product_amount | ({8{near_place[k]}} & largest_product_amount);
        near_pick_addend_amount = near_pick_addend_amount | ({7{near_place[k]}} & largest_addend_amount);
        near_pick_frame_exp = near_pick_frame_exp | ({13{near_place[k]}} & largest_frame_exp);
      end else begin
        near_pick_big = near_pick_big | (near_place[k] & near_big[k] & !(near_least[k] & !near_sig[52] & !l4_none));
        near_pick_near = near_pick_near | (near_place[k] & near_near[k] & !(near_least[k] & !near_sig[52]));
        near_pick_product_amount = near_pick_product_amount | ({8{near_place[k]}} & near_product_amount[k]);
        near_pick_addend_amount = near_pick_addend_amount | ({7{near_place[k]}} & near_addend_amount[k]);
        near_pick_frame_exp = near_pick_frame_exp | ({13{near_place[k]}} & near_frame_exp[k]);
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_dot_pick
    always_comb begin
      dot_pick_product_amount[c] = '0;
      dot_pick_addend_amount[c] = '0;
      dot_pick_frame_exp[c] = '0;
      for (int k = 0; k < 3; k++) begin
        dot_pick_product_amount[c] = dot_pick_product_amount[c] | ({8{dot_place[k]}} & dot_product_amount[c][k]);
        dot_pick_addend_amount[c] = dot_pick_addend_amount[c] | ({7{dot_place[k]}} & dot_addend_amount[c][k]);
        dot_pick_frame_exp[c] = dot_pick_frame_exp[c] | ({13{dot_place[k]}} & dot_frame_exp[c][k]);
      end
    end
  end

  always_comb begin
    if (pick_none) begin
      next_addend_big = none_big;
      next_near = none_near;
      next_product_amount = none_product_amount;
      next_addend_amount = none_addend_amount;
      next_frame_exp = none_frame_exp;
    end else if (take_far) begin
      next_addend_big = far_pick_big;
      next_near = far_pick_near;
      next_product_amount = far_pick_product_amount;
      next_addend_amount = far_pick_addend_amount;
      next_frame_exp = far_pick_frame_exp;
    end else if (take_near) begin
      next_addend_big = near_pick_big;
      next_near = near_pick_near;
      next_product_amount = near_pick_product_amount;
      next_addend_amount = near_pick_addend_amount;
      next_frame_exp = near_pick_frame_exp;
    end else begin
      next_addend_big = 1'b0;
      next_near = 1'b1;
      next_product_amount = dot_carry ? dot_pick_product_amount[1] : dot_pick_product_amount[0];
      next_addend_amount = dot_carry ? dot_pick_addend_amount[1] : dot_pick_addend_amount[0];
      next_frame_exp = dot_carry ? dot_pick_frame_exp[1] : dot_pick_frame_exp[0];
    end
  end

  // set-up of the L6 result against the operation now in L4, for the forward from L7
  logic               previous_carried;
  logic               previous_big;
  logic               previous_near;
  logic        [7:0]  previous_product_amount;
  logic        [6:0]  previous_addend_amount;
  logic signed [12:0] previous_frame_exp;

  assign previous_carried = l6_dot & l6_up & (&l6_sig[52:29]);

  vfma_loop_setup u_setup_previous (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_none     (l4_none),
    .addend_exp       (l6_exp),
    .addend_subnormal (l6_subnormal),
    .addend_none      (l6_nan | l6_zero | l6_inf),
    .addend_carried   (previous_carried),
    .addend_big       (previous_big),
    .near             (previous_near),
    .product_amount   (previous_product_amount),
    .addend_amount    (previous_addend_amount),
    .frame_exp        (previous_frame_exp)
  );

  // addend source of the operation now in L4, one-hot: stage 4, the L6 forward, the L7 forward
  logic               from_stage4;
  logic               from_l6;
  logic               from_l7;
  logic               forward_sign;
  logic               chosen_sign;
  logic               chosen_big;
  logic               chosen_near;
  logic        [7:0]  chosen_product_amount;
  logic        [6:0]  chosen_addend_amount;
  logic signed [12:0] chosen_frame_exp;

  assign from_stage4 = l4_loop_sel == 2'd0 || l4_loop_sel == 2'd3;
  assign from_l6 = l4_loop_sel == 2'd1;
  assign from_l7 = l4_loop_sel == 2'd2;

  assign forward_sign = (from_l6 ? next_sign : l6_sign) ^ l4_neg_add;
  assign chosen_sign = from_stage4 ? stage4_addend_sign : forward_sign;

  assign chosen_big = (from_stage4 & stage4_addend_big) | (from_l6 & next_addend_big) | (from_l7 & previous_big);
  assign chosen_near = (from_stage4 & stage4_near) | (from_l6 & next_near) | (from_l7 & previous_near);
  assign chosen_product_amount = ({8{from_stage4}} & stage4_product_amount) | ({8{from_l6}} & next_product_amount)
                               | ({8{from_l7}} & previous_product_amount);
  assign chosen_addend_amount = ({7{from_stage4}} & stage4_addend_amount) | ({7{from_l6}} & next_addend_amount)
                              | ({7{from_l7}} & previous_addend_amount);
  assign chosen_frame_exp = ({13{from_stage4}} & stage4_frame_exp) | ({13{from_l6}} & next_frame_exp)
                          | ({13{from_l7}} & previous_frame_exp);

  // rank L6
  always_ff @(posedge clk_l6) begin
    l6_sign <= next_sign;
    l6_sig <= next_sig;
    l6_up <= next_up;
    l6_exp <= next_exp;
    l6_subnormal <= next_subnormal;
    l6_zero <= next_zero;
    l6_inf <= next_inf;
    l6_nan <= nan;
    l6_guard <= finite & guard;
    l6_round <= finite & round;
    l6_sticky <= finite & sticky;
    l6_overflow <= finite & overflow;
    l6_invalid <= invalid;
  end

  // rank L5, the addend and its alignment
  always_ff @(posedge clk_l5) begin
    l5_subtract <= l4_sign ^ chosen_sign;
    l6_addend_big <= chosen_big;
    l6_near <= chosen_near;
    l6_frame_exp <= chosen_frame_exp;
    for (int i = 0; i < 5; i++) begin
      l6_product_amount[i] <= chosen_product_amount;
      l5_take_forward[i] <= !from_stage4;
    end
    for (int i = 0; i < 6; i++) begin
      l6_addend_amount[i] <= chosen_addend_amount;
    end
    for (int i = 0; i < 2; i++) begin
      l6_near_product_amount[i] <= chosen_product_amount[1:0];
      l6_near_addend_amount[i] <= chosen_addend_amount[0];
      l6_dot_product_amount[i] <= chosen_product_amount;
    end
    l5_forward_sign <= forward_sign;
    l5_forward_sig <= from_l6 ? next_sig : l6_sig;
    l5_forward_up <= (from_l6 & next_up) | (from_l7 & l6_up);
    l5_forward_zero <= from_l6 ? next_zero : l6_zero;
    l5_forward_subnormal <= from_l6 ? next_subnormal : l6_subnormal;
    l5_forward_inf <= from_l6 ? next_inf : l6_inf;
    l5_forward_nan <= from_l6 ? nan : l6_nan;
  end

endmodule
