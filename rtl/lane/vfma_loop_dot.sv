module vfma_loop_dot (
  input  logic               addend_sign,
  input  logic signed [13:0] limit,
  input  logic        [23:0] addend_sig,
  input  logic               addend_up,
  input  logic        [6:0]  addend_amount,
  input  logic               addend_carry,
  input  logic        [32:0] product_sum,
  input  logic   [28:0][3:0] product_correction,
  input  logic   [1:0][7:0]  product_amount,
  output logic        [23:0] sig,
  output logic               guard,
  output logic               round,
  output logic               sticky,
  output logic        [2:0]  place,
  output logic        [5:0]  shift,
  output logic               magnitude_zero,
  output logic               product_larger
);

  // the window of the larger exponent, 32 places and two for the carry, with the bits that fall
  // below it dropped
  logic        product_kept;
  logic [33:0] product_window;
  logic [3:0]  correction;
  logic [29:0] addend_window;
  logic [7:0]  up_window;

  // the shift and the correction's look-up take a copy of the amount each
  assign product_kept = product_amount[1] < 8'd29;
  assign product_window = product_kept ? 34'($signed({product_sum[32], product_sum}) >>> product_amount[0][4:0])
                        : '0;
  assign correction = product_kept ? product_correction[product_amount[1][4:0]] : 4'd0;
  assign addend_window = {addend_sig, 6'd0} >> addend_amount;

  always_comb begin
    up_window = '0;
    if (addend_amount <= 7'd6) begin
      up_window[3'd6 - addend_amount[2:0]] = addend_up;
    end
    up_window[0] = up_window[0] | addend_carry;
  end

  // the products' sum X holds negative terms as ones' complements. The terms truncated one by
  // one by s places sum to floor(X / 2^s) less stage 4's correction of s, and nothing is left of
  // them from 29 places on. The sum is formed against the addend's sign and always as the
  // difference plus one, so that the magnitude of a negative sum is the complement of sum0.
  logic [7:0]  third;
  logic [33:0] addend_term;
  logic [33:0] third_term;
  logic [33:0] product_term;
  logic [33:0] half_sum;
  logic [33:0] carry_bits;
  logic [33:0] carries;
  logic [33:0] sum0;
  logic [33:0] sum1;

  assign third = ({{4{correction[3]}}, correction} ^ {8{!addend_sign}}) + up_window;
  assign addend_term = {4'd0, addend_window};
  assign third_term = {{26{third[7]}}, third};
  assign product_term = product_window ^ {34{addend_sign}};
  assign half_sum = addend_term ^ third_term ^ product_term;
  assign carry_bits = (addend_term & third_term) | (addend_term & product_term) | (third_term & product_term);
  assign carries = {carry_bits[32:0], 1'b0};

  vfma_loop_add #(
    .WIDTH (34),
    .THIRD (1'b0)
  ) u_add (
    .a            (half_sum),
    .b            (carries),
    .c            ('0),
    .carry_in     (1'b0),
    .sum          (sum0),
    .sum_plus_one (sum1)
  );

  assign product_larger = sum1[33];

  // which low parts of the magnitude are not zero, from the carry-save terms beside the add
  logic [33:0] low_nonzero;

  vfma_loop_sum_nonzero #(
    .WIDTH (34)
  ) u_low (
    .x       (half_sum),
    .y       (carries | 34'd1),
    .nonzero (low_nonzero)
  );

  assign magnitude_zero = !low_nonzero[31];

  // leading-zero anticipation, as for the near path, with the places below the window propagating
  logic [33:0] term_t;
  logic [33:0] term_g;
  logic [33:0] term_z;
  logic [32:0] indicator;

  assign term_t = half_sum ^ carries;
  assign term_g = half_sum & carries;
  assign term_z = ~(half_sum | carries);

  always_comb begin
    indicator[0] = !term_t[0];
    for (int i = 1; i <= 32; i++) begin
      indicator[i] = (term_t[i+1] & ((term_g[i] & !term_z[i-1]) | (term_z[i] & !term_g[i-1])))
                   | (!term_t[i+1] & ((term_z[i] & !term_z[i-1]) | (term_g[i] & !term_g[i-1])));
    end
  end

  // a marker stops the shift at the minimum exponent, limit places below the top
  logic [32:0] marker;
  logic [32:0] above_marker;
  logic        limited;

  always_comb begin
    marker = '0;
    above_marker = '1;
    if (limit >= 14'sd0 && limit <= 14'sd32) begin
      marker[6'd32 - limit[5:0]] = 1'b1;
      above_marker = ~({33{1'b1}} >> limit[5:0]);
    end
  end

  assign limited = (indicator & above_marker) == '0;

  vfma_loop_leading_zeros #(
    .WIDTH (33)
  ) u_zeros (
    .value (indicator | marker),
    .count (shift)
  );

  // normalization
  // both sums are shifted, so that the sign of the difference chooses only after the shift.
  // The negated sum is the complement of sum0 where the magnitude's places land.
  logic [33:0] shifted_sum0;
  logic [33:0] shifted_sum1;
  logic [33:0] places;
  logic [33:0] normalized;
  logic [33:0] normalized_nonzero;

  assign shifted_sum0 = {2'd0, sum0[31:0]} << shift;
  assign shifted_sum1 = {2'd0, sum1[31:0]} << shift;
  assign places = {2'd0, {32{1'b1}}} << shift;
  assign normalized = sum1[33] ? ~shifted_sum0 & places : shifted_sum1;
  assign normalized_nonzero = {2'd0, low_nonzero[31:0]} << shift;

  always_comb begin
    if (normalized[33]) begin
      place = 3'b100;
      sig = normalized[33:10];
      guard = normalized[9];
      round = normalized[8];
      sticky = normalized_nonzero[7];
    end else if (normalized[32] || limited) begin
      place = 3'b010;
      sig = normalized[32:9];
      guard = normalized[8];
      round = normalized[7];
      sticky = normalized_nonzero[6];
    end else begin
      place = 3'b001;
      sig = normalized[31:8];
      guard = normalized[7];
      round = normalized[6];
      sticky = normalized_nonzero[5];
    end
  end

endmodule
