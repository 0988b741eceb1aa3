module vfma_lane_loop (
  input  logic               clk_l6,
  input  logic               l5_dot,
  input  logic        [2:0]  l5_rm,
  input  logic               l5_neg_add,
  input  logic        [2:0]  l5_loop_sel,
  input  logic               l5_sign,
  input  logic       [105:0] l5_sig,
  input  logic               l5_none,
  input  logic               l5_zero_neg,
  input  logic               l5_inf,
  input  logic               l5_nan,
  input  logic               l5_invalid,
  input  logic               l5_addend_sign,
  input  logic        [52:0] l5_addend_sig,
  input  logic               l5_addend_zero,
  input  logic               l5_addend_inf,
  input  logic               l5_addend_nan,
  input  logic               l5_addend_snan,
  input  logic               l5_addend_big,
  input  logic               l5_near,
  input  logic        [7:0]  l5_product_amount,
  input  logic        [6:0]  l5_addend_amount,
  input  logic signed [12:0] l5_frame_exp,
  input  logic               l7_sign,
  input  logic        [52:0] l7_sig,
  input  logic               l7_up,
  input  logic               l7_zero,
  input  logic               l7_inf,
  input  logic               l7_nan,
  input  logic               l7_addend_big,
  input  logic               l7_near,
  input  logic        [7:0]  l7_product_amount,
  input  logic        [6:0]  l7_addend_amount,
  input  logic signed [12:0] l7_frame_exp,
  input  logic               l4_dot,
  input  logic signed [12:0] l4_exp,
  input  logic        [6:0]  l4_shift,
  input  logic               l4_none,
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

  // L6 alignment, for the operation then in L5
  logic               l6_addend_big;
  logic               l6_near;
  logic        [7:0]  l6_product_amount;
  logic        [6:0]  l6_addend_amount;
  logic signed [12:0] l6_frame_exp;

  // addend select, one-hot: stage 4, the L6 forward, the L7 forward
  logic               addend_sign;
  logic        [52:0] addend_sig;
  logic               addend_up;
  logic               addend_zero;
  logic               addend_inf;
  logic               addend_nan;
  logic               addend_snan;
  logic               addend_big;
  logic               near;
  logic        [7:0]  product_amount;
  logic        [6:0]  addend_amount;
  logic signed [12:0] frame_exp;

  assign addend_sign = (l5_loop_sel[0] & l5_addend_sign) | (l5_loop_sel[1] & (l6_sign ^ l5_neg_add))
                     | (l5_loop_sel[2] & (l7_sign ^ l5_neg_add));
  assign addend_sig = ({53{l5_loop_sel[0]}} & l5_addend_sig) | ({53{l5_loop_sel[1]}} & l6_sig)
                    | ({53{l5_loop_sel[2]}} & l7_sig);
  assign addend_up = (l5_loop_sel[1] & l6_up) | (l5_loop_sel[2] & l7_up);
  assign addend_zero = (l5_loop_sel[0] & l5_addend_zero) | (l5_loop_sel[1] & l6_zero) | (l5_loop_sel[2] & l7_zero);
  assign addend_inf = (l5_loop_sel[0] & l5_addend_inf) | (l5_loop_sel[1] & l6_inf) | (l5_loop_sel[2] & l7_inf);
  assign addend_nan = (l5_loop_sel[0] & l5_addend_nan) | (l5_loop_sel[1] & l6_nan) | (l5_loop_sel[2] & l7_nan);
  assign addend_snan = l5_loop_sel[0] & l5_addend_snan;
  assign addend_big = (l5_loop_sel[0] & l5_addend_big) | (l5_loop_sel[1] & l6_addend_big)
                    | (l5_loop_sel[2] & l7_addend_big);
  assign near = (l5_loop_sel[0] & l5_near) | (l5_loop_sel[1] & l6_near) | (l5_loop_sel[2] & l7_near);
  assign product_amount = ({8{l5_loop_sel[0]}} & l5_product_amount) | ({8{l5_loop_sel[1]}} & l6_product_amount)
                        | ({8{l5_loop_sel[2]}} & l7_product_amount);
  assign addend_amount = ({7{l5_loop_sel[0]}} & l5_addend_amount) | ({7{l5_loop_sel[1]}} & l6_addend_amount)
                       | ({7{l5_loop_sel[2]}} & l7_addend_amount);
  assign frame_exp = ({13{l5_loop_sel[0]}} & l5_frame_exp) | ({13{l5_loop_sel[1]}} & l6_frame_exp)
                   | ({13{l5_loop_sel[2]}} & l7_frame_exp);

  logic subtract;

  assign subtract = l5_sign ^ addend_sign;

  // product alignment
  // bit 0 of a frame is a sticky slot for bits shifted below it. Only one term can fill it,
  // because the product is shifted down to the minimum exponent only when the addend is not.
  logic         stage4_product_sticky;
  logic         l6_product_sticky;
  logic         l7_product_sticky;
  logic [215:0] product_wide;
  logic [215:0] product_shifted;
  logic         product_sticky;
  logic [107:0] product_frame;

  vfma_loop_product_below u_stage4_product_below (
    .sig    (l5_sig),
    .amount (l5_product_amount),
    .sticky (stage4_product_sticky)
  );

  vfma_loop_product_below u_l6_product_below (
    .sig    (l5_sig),
    .amount (l6_product_amount),
    .sticky (l6_product_sticky)
  );

  vfma_loop_product_below u_l7_product_below (
    .sig    (l5_sig),
    .amount (l7_product_amount),
    .sticky (l7_product_sticky)
  );

  assign product_wide = {l5_sig, 110'd0};
  assign product_shifted = product_wide >> product_amount;
  assign product_sticky = !l5_dot & !l5_none & ((l5_loop_sel[0] & stage4_product_sticky)
                        | (l5_loop_sel[1] & l6_product_sticky) | (l5_loop_sel[2] & l7_product_sticky));

  always_comb begin
    product_frame = {product_shifted[107:1], product_sticky};
    if (l5_dot) begin
      product_frame[75:0] = '0;
    end
  end

  // addend alignment
  // the round-up bit of a forwarded addend is added at the addend's last place. What falls below
  // the frame is worked out for each source from its registers, ahead of the select.
  logic stage4_sticky;
  logic stage4_carry;
  logic l6_below_sticky;
  logic l6_below_carry;
  logic l7_below_sticky;
  logic l7_below_carry;

  vfma_loop_addend_below u_stage4_below (
    .dot    (l5_dot),
    .sig    (l5_addend_sig),
    .up     (1'b0),
    .amount (l5_addend_amount),
    .sticky (stage4_sticky),
    .carry  (stage4_carry)
  );

  vfma_loop_addend_below u_l6_below (
    .dot    (l5_dot),
    .sig    (l6_sig),
    .up     (l6_up),
    .amount (l6_addend_amount),
    .sticky (l6_below_sticky),
    .carry  (l6_below_carry)
  );

  vfma_loop_addend_below u_l7_below (
    .dot    (l5_dot),
    .sig    (l7_sig),
    .up     (l7_up),
    .amount (l7_addend_amount),
    .sticky (l7_below_sticky),
    .carry  (l7_below_carry)
  );

  logic                addend_sticky;
  logic                addend_carry;
  logic        [105:0] addend_wide;
  logic        [105:0] addend_shifted;
  logic        [6:0]   cut;
  logic signed [8:0]   up_position;
  logic                up_inside;
  logic        [109:0] up_frame;
  logic        [107:0] addend_frame;

  assign addend_sticky = (l5_loop_sel[0] & stage4_sticky) | (l5_loop_sel[1] & l6_below_sticky)
                       | (l5_loop_sel[2] & l7_below_sticky);
  assign addend_carry = (l5_loop_sel[0] & stage4_carry) | (l5_loop_sel[1] & l6_below_carry)
                      | (l5_loop_sel[2] & l7_below_carry);
  assign addend_wide = {addend_sig, 53'd0};
  assign addend_shifted = addend_wide >> addend_amount;
  assign cut = l5_dot ? 7'd76 : 7'd1;
  assign up_position = (l5_dot ? 9'sd82 : 9'sd53) - signed'({2'd0, addend_amount});
  assign up_inside = up_position >= signed'({2'd0, cut});

  always_comb begin
    up_frame = '0;
    if (up_inside) begin
      up_frame[up_position[6:0]] = addend_up;
    end
    up_frame[cut] = up_frame[cut] | addend_carry;
  end

  always_comb begin
    addend_frame = {2'd0, addend_shifted[105:1], addend_sticky};
    if (l5_dot) begin
      addend_frame[75:0] = '0;
    end
  end

  // add
  // the round-up bit makes three terms, so a carry-save row comes first. The product is the
  // term that is inverted, and sum0 + 1 = sum1 gives both signs of the difference. The sticky
  // slots arrive late, so they leave the adder and choose between its sums with and without a
  // carry into bit 1. At most one slot is set.
  logic [109:0] addend_term;
  logic [109:0] product_term;
  logic [109:0] half_sum;
  logic [109:0] carry_bits;
  logic [109:0] carries;
  logic [109:0] plain;
  logic [109:0] plus;
  logic [109:0] sum0;
  logic [109:0] sum1;
  logic         product_larger;
  logic [107:0] magnitude;
  logic         result_sign;

  assign addend_term = {2'd0, addend_frame[107:1], 1'b0};
  assign product_term = {subtract ? ~{2'd0, product_frame[107:1]} : {2'd0, product_frame[107:1]}, 1'b0};
  assign half_sum = addend_term ^ up_frame ^ product_term;
  assign carry_bits = (addend_term & up_frame) | (addend_term & product_term) | (up_frame & product_term);
  assign carries = {carry_bits[108:0], 1'b0};
  assign plain = half_sum + carries;
  assign plus = half_sum + carries + 110'd2;

  always_comb begin
    if (!subtract) begin
      sum0 = {plain[109:1], addend_sticky | product_sticky};
      sum1 = sum0;
    end else begin
      sum0 = addend_sticky ? plus : {plain[109:1], !product_sticky};
      sum1 = product_sticky ? {plain[109:1], 1'b1} : {plus[109:1], addend_sticky};
    end
  end

  // the far path knows from the exponents which term is larger, the near path from the sign.
  logic [107:0] far_magnitude;

  always_comb begin
    if (!subtract) begin
      magnitude = sum0[107:0];
      far_magnitude = sum0[107:0];
    end else begin
      magnitude = sum1[109] ? ~sum0[107:0] : sum1[107:0];
      far_magnitude = addend_big ? sum1[107:0] : ~sum0[107:0];
    end
  end

  logic signed [12:0] emin;

  assign emin = l5_dot ? -13'sd126 : -13'sd1022;

  // far path: the top lies within four places, known from the frame
  logic        [52:0] far_sig;
  logic               far_guard;
  logic               far_round;
  logic               far_sticky;
  logic signed [12:0] far_exp;
  logic               far_low;

  assign far_low = |far_magnitude[49:0];

  always_comb begin
    if (far_magnitude[107]) begin
      far_sig = far_magnitude[107:55];
      far_guard = far_magnitude[54];
      far_round = far_magnitude[53];
      far_sticky = far_low | (|far_magnitude[52:50]);
      far_exp = frame_exp + 13'sd2;
    end else if (far_magnitude[106]) begin
      far_sig = far_magnitude[106:54];
      far_guard = far_magnitude[53];
      far_round = far_magnitude[52];
      far_sticky = far_low | (|far_magnitude[51:50]);
      far_exp = frame_exp + 13'sd1;
    end else if (far_magnitude[105] || frame_exp == emin) begin
      far_sig = far_magnitude[105:53];
      far_guard = far_magnitude[52];
      far_round = far_magnitude[51];
      far_sticky = far_low | far_magnitude[50];
      far_exp = frame_exp;
    end else begin
      far_sig = far_magnitude[104:52];
      far_guard = far_magnitude[51];
      far_round = far_magnitude[50];
      far_sticky = far_low;
      far_exp = frame_exp - 13'sd1;
    end
  end

  // near path: full normalization, its amount anticipated from the carry-save terms
  // the anticipated top is exact or one place high for sum0, and sum1 can carry one place
  // higher, so the shift leaves a place on each side and a three-way choice follows.
  logic [109:0] term_t;
  logic [109:0] term_g;
  logic [109:0] term_z;
  logic [108:0] indicator;

  assign term_t = half_sum ^ carries;
  assign term_g = half_sum & carries;
  assign term_z = ~(half_sum | carries);

  always_comb begin
    indicator[0] = (term_t[1] & term_z[0]) | (!term_t[1] & term_g[0]);
    for (int i = 1; i <= 108; i++) begin
      indicator[i] = (term_t[i+1] & ((term_g[i] & !term_z[i-1]) | (term_z[i] & !term_g[i-1])))
                   | (!term_t[i+1] & ((term_z[i] & !term_z[i-1]) | (term_g[i] & !term_g[i-1])));
    end
  end

  // a marker stops the shift at the minimum exponent
  logic signed [13:0]  limit;
  logic        [108:0] marker;
  logic        [108:0] above_marker;
  logic                limited;
  logic        [6:0]   near_shift;
  logic        [109:0] normalized;
  logic        [52:0]  near_sig;
  logic                near_guard;
  logic                near_round;
  logic                near_sticky;
  logic signed [12:0]  near_exp;
  logic        [55:0]  near_window;
  logic                near_rest;
  logic                magnitude_zero;

  assign limit = 14'(frame_exp) - 14'(emin) + 14'sd3;

  always_comb begin
    marker = '0;
    above_marker = '1;
    if (limit <= 14'sd108) begin
      marker[7'd108 - limit[6:0]] = 1'b1;
      above_marker = ~({109{1'b1}} >> limit[6:0]);
    end
  end

  assign limited = (indicator & above_marker) == '0;

  vfma_loop_leading_zeros #(
    .WIDTH (109)
  ) u_near_zeros (
    .value (indicator | marker),
    .count (near_shift)
  );

  assign normalized = {2'd0, magnitude} << near_shift;
  assign magnitude_zero = magnitude == '0;

  always_comb begin
    if (normalized[109]) begin
      near_window = normalized[109:54];
      near_rest = |normalized[53:0];
      near_exp = frame_exp + 13'sd4 - signed'({6'd0, near_shift});
    end else if (normalized[108] || limited) begin
      near_window = normalized[108:53];
      near_rest = |normalized[52:0];
      near_exp = frame_exp + 13'sd3 - signed'({6'd0, near_shift});
    end else begin
      near_window = normalized[107:52];
      near_rest = |normalized[51:0];
      near_exp = frame_exp + 13'sd2 - signed'({6'd0, near_shift});
    end
  end

  always_comb begin
    if (l5_dot) begin
      near_sig = {near_window[55:32], 29'd0};
      near_guard = near_window[31];
      near_round = near_window[30];
      near_sticky = |near_window[29:0] | near_rest;
    end else begin
      near_sig = near_window[55:3];
      near_guard = near_window[2];
      near_round = near_window[1];
      near_sticky = near_window[0] | near_rest;
    end
  end

  // path select
  logic               take_near;
  logic        [52:0] sig;
  logic               guard;
  logic               round;
  logic               sticky;
  logic signed [12:0] exponent;

  assign take_near = l5_dot | (subtract & near);
  assign product_larger = subtract & (take_near ? sum1[109] : !addend_big);
  assign result_sign = product_larger ? l5_sign : addend_sign;
  assign sig = take_near ? near_sig : far_sig;
  assign guard = take_near ? near_guard : far_guard;
  assign round = take_near ? near_round : far_round;
  assign sticky = take_near ? near_sticky : far_sticky;
  assign exponent = take_near ? near_exp : far_exp;

  // round decision
  logic [2:0] mode;
  logic       lsb;
  logic       lost;
  logic       up;

  assign mode = (l5_dot || l5_rm > RMM) ? RNE : l5_rm;
  assign lsb = l5_dot ? sig[29] : sig[0];
  assign lost = guard | round | sticky;

  always_comb begin
    case (mode)
      RTZ:     up = 1'b0;
      RDN:     up = result_sign & lost;
      RUP:     up = !result_sign & lost;
      RMM:     up = guard;
      default: up = guard & (round | sticky | lsb);
    endcase
  end

  // carry out of the rounding, and overflow
  // a result that carries out keeps its exponent, with an all-ones significand and the round-up
  // bit, which is its exact value. For a dot result the window moves one place up.
  logic all_ones;
  logic carry_out;
  logic dot_carry;
  logic exp_over;
  logic overflow;
  logic to_infinity;

  assign all_ones = l5_dot ? &sig[52:29] : &sig;
  assign carry_out = all_ones & up;
  assign dot_carry = l5_dot & carry_out;
  assign exp_over = !l5_dot & exponent > 13'sd1023;
  assign overflow = exp_over | (!l5_dot & exponent == 13'sd1023 & carry_out);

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
  logic               largest;
  logic               next_sign;
  logic        [52:0] next_sig;
  logic               next_up;
  logic signed [12:0] next_exp;
  logic               next_subnormal;
  logic               next_zero;
  logic               next_inf;
  logic               next_none;

  assign rounds_to_zero = sig == '0 && !up;
  assign largest = finite & overflow & !to_infinity;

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
      next_up = up & !overflow;
      next_subnormal = exponent == emin && !sig[52];
    end
  end

  assign next_none = nan | next_zero | next_inf;

  // alignment of this result against the operation now in L4
  // the alignment is worked out for each exponent that the result can have, from the normalized
  // exponent, and chosen last.
  logic               direct_addend_big;
  logic               direct_near;
  logic        [7:0]  direct_product_amount;
  logic        [6:0]  direct_addend_amount;
  logic signed [12:0] direct_frame_exp;
  logic               carried_addend_big;
  logic               carried_near;
  logic        [7:0]  carried_product_amount;
  logic        [6:0]  carried_addend_amount;
  logic signed [12:0] carried_frame_exp;
  logic               largest_addend_big;
  logic               largest_near;
  logic        [7:0]  largest_product_amount;
  logic        [6:0]  largest_addend_amount;
  logic signed [12:0] largest_frame_exp;
  logic               none_addend_big;
  logic               none_near;
  logic        [7:0]  none_product_amount;
  logic        [6:0]  none_addend_amount;
  logic signed [12:0] none_frame_exp;

  vfma_loop_setup u_setup_direct (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_shift    (l4_shift),
    .product_none     (l4_none),
    .addend_exp       (exponent),
    .addend_subnormal (exponent == emin && !sig[52]),
    .addend_none      (1'b0),
    .addend_carried   (1'b0),
    .addend_big       (direct_addend_big),
    .near             (direct_near),
    .product_amount   (direct_product_amount),
    .addend_amount    (direct_addend_amount),
    .frame_exp        (direct_frame_exp)
  );

  vfma_loop_setup u_setup_carried (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_shift    (l4_shift),
    .product_none     (l4_none),
    .addend_exp       (exponent),
    .addend_subnormal (1'b0),
    .addend_none      (1'b0),
    .addend_carried   (1'b1),
    .addend_big       (carried_addend_big),
    .near             (carried_near),
    .product_amount   (carried_product_amount),
    .addend_amount    (carried_addend_amount),
    .frame_exp        (carried_frame_exp)
  );

  vfma_loop_setup u_setup_largest (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_shift    (l4_shift),
    .product_none     (l4_none),
    .addend_exp       (13'sd1023),
    .addend_subnormal (1'b0),
    .addend_none      (1'b0),
    .addend_carried   (1'b0),
    .addend_big       (largest_addend_big),
    .near             (largest_near),
    .product_amount   (largest_product_amount),
    .addend_amount    (largest_addend_amount),
    .frame_exp        (largest_frame_exp)
  );

  vfma_loop_setup u_setup_none (
    .dot              (l4_dot),
    .product_exp      (l4_exp),
    .product_shift    (l4_shift),
    .product_none     (l4_none),
    .addend_exp       (13'sd0),
    .addend_subnormal (1'b0),
    .addend_none      (1'b1),
    .addend_carried   (1'b0),
    .addend_big       (none_addend_big),
    .near             (none_near),
    .product_amount   (none_product_amount),
    .addend_amount    (none_addend_amount),
    .frame_exp        (none_frame_exp)
  );

  logic               next_addend_big;
  logic               next_near;
  logic        [7:0]  next_product_amount;
  logic        [6:0]  next_addend_amount;
  logic signed [12:0] next_frame_exp;

  always_comb begin
    if (next_none) begin
      next_addend_big = none_addend_big;
      next_near = none_near;
      next_product_amount = none_product_amount;
      next_addend_amount = none_addend_amount;
      next_frame_exp = none_frame_exp;
    end else if (largest) begin
      next_addend_big = largest_addend_big;
      next_near = largest_near;
      next_product_amount = largest_product_amount;
      next_addend_amount = largest_addend_amount;
      next_frame_exp = largest_frame_exp;
    end else if (dot_carry) begin
      next_addend_big = carried_addend_big;
      next_near = carried_near;
      next_product_amount = carried_product_amount;
      next_addend_amount = carried_addend_amount;
      next_frame_exp = carried_frame_exp;
    end else begin
      next_addend_big = direct_addend_big;
      next_near = direct_near;
      next_product_amount = direct_product_amount;
      next_addend_amount = direct_addend_amount;
      next_frame_exp = direct_frame_exp;
    end
  end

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
    l6_addend_big <= next_addend_big;
    l6_near <= next_near;
    l6_product_amount <= next_product_amount;
    l6_addend_amount <= next_addend_amount;
    l6_frame_exp <= next_frame_exp;
    l6_guard <= finite & guard;
    l6_round <= finite & round;
    l6_sticky <= finite & sticky;
    l6_overflow <= finite & overflow;
    l6_invalid <= invalid;
  end

endmodule
