module vfma_loop_near (
  input  logic signed [13:0] limit,
  input  logic        [52:0] addend_sig,
  input  logic               addend_up,
  input  logic        [1:0]  addend_amount,
  input  logic       [105:0] product_sig,
  input  logic   [1:0][1:0]  product_amount,
  output logic        [52:0] sig,
  output logic               guard,
  output logic               round,
  output logic               sticky,
  output logic        [2:0]  place,
  output logic        [6:0]  shift,
  output logic               sig_zero,
  output logic               magnitude_zero,
  output logic               product_larger
);

  // alignment by at most two places, always an effective subtraction
  // the frame keeps two places below the product's last one, so that every bit of the difference
  // is exact for each amount: a product just below the addend's exponent can cancel down to
  // its own last place.
  logic [108:0] product_frame;
  logic [108:0] addend_frame;
  logic [110:0] up_frame;
  logic [1:0]   product_low;
  logic [108:0] product_upper;
  logic [108:0] product_lower;
  logic [108:0] addend_upper;
  logic [108:0] addend_lower;

  // each half of both frames takes its own copy of the amounts
  assign product_upper = {1'b0, product_sig, 2'd0} >> product_amount[1];
  assign product_lower = {1'b0, product_sig, 2'd0} >> product_amount[0];
  assign addend_upper = addend_amount[1] ? {3'd0, addend_sig, 53'd0} : {2'd0, addend_sig, 54'd0};
  assign addend_lower = addend_amount[0] ? {3'd0, addend_sig, 53'd0} : {2'd0, addend_sig, 54'd0};
  assign product_frame = {product_upper[108:55], product_lower[54:0]};
  assign addend_frame = {addend_upper[108:55], addend_lower[54:0]};
  assign product_low = product_frame[1:0];

  always_comb begin
    up_frame = '0;
    up_frame[addend_amount[0] ? 53 : 54] = addend_up;
  end

  // add, with both signs of the difference
  // the two low places of the addend are zero, so the adder covers the upper places and the low
  // places of the product pick its carry in.
  logic [110:0] addend_term;
  logic [110:0] product_term;
  logic [110:0] half_sum;
  logic [110:0] carry_bits;
  logic [110:0] carries;
  logic [110:0] sum0;
  logic [110:0] sum1;
  logic [108:0] magnitude;

  assign addend_term = {2'd0, addend_frame};
  assign product_term = ~{2'd0, product_frame};
  assign half_sum = addend_term ^ up_frame ^ product_term;
  assign carry_bits = (addend_term & up_frame) | (addend_term & product_term) | (up_frame & product_term);
  assign carries = {carry_bits[109:0], 1'b1};

  logic [108:0] upper;
  logic [108:0] upper_plus;

  vfma_loop_add #(
    .WIDTH (109),
    .THIRD (1'b0)
  ) u_add (
    .a            (half_sum[110:2]),
    .b            (carries[110:2]),
    .c            ('0),
    .carry_in     (1'b0),
    .sum          (upper),
    .sum_plus_one (upper_plus)
  );

  assign sum0 = {upper, ~product_low};
  assign sum1 = (product_low == 2'd0) ? {upper_plus, 2'd0} : {upper, 2'd0 - product_low};
  assign product_larger = sum1[110];
  assign magnitude = sum1[110] ? ~sum0[108:0] : sum1[108:0];

  // which low parts of the magnitude are not zero, from the carry-save terms beside the add
  // the magnitude is sum1 or its negation, whose low parts are zero together.
  logic [110:0] low_terms;
  logic [108:0] low_nonzero;

  vfma_loop_sum_nonzero #(
    .WIDTH (111)
  ) u_low (
    .x       (half_sum),
    .y       (carries),
    .nonzero (low_terms)
  );

  assign low_nonzero = low_terms[108:0];
  assign magnitude_zero = !low_nonzero[108];

  // leading-zero anticipation from the carry-save terms, beside the add
  // the terms sum to sum1, whose anticipated top is exact or one place high, and the negation
  // of sum1 can reach one place higher, so the shift leaves a place on each side and a
  // three-way choice follows.
  logic [110:0] term_t;
  logic [110:0] term_g;
  logic [110:0] term_z;
  logic [109:0] indicator;

  assign term_t = half_sum ^ carries;
  assign term_g = half_sum & carries;
  assign term_z = ~(half_sum | carries);

  always_comb begin
    indicator[0] = (term_t[1] & term_z[0]) | (!term_t[1] & term_g[0]);
    for (int i = 1; i <= 109; i++) begin
      indicator[i] = (term_t[i+1] & ((term_g[i] & !term_z[i-1]) | (term_z[i] & !term_g[i-1])))
                   | (!term_t[i+1] & ((term_z[i] & !term_z[i-1]) | (term_g[i] & !term_g[i-1])));
    end
  end

  // a marker stops the shift at the minimum exponent, limit places below the top
  // the last place is always marked, so that the shift stops at 109 places, where a magnitude of
  // one reaches the top.
  logic [109:0] marker;
  logic [109:0] above_marker;
  logic         limited;

  always_comb begin
    marker = 110'd1;
    above_marker = '1;
    if (limit <= 14'sd109) begin
      marker[7'd109 - limit[6:0]] = 1'b1;
      above_marker = ~({110{1'b1}} >> limit[6:0]);
    end
  end

  assign limited = (indicator & above_marker) == '0;

  vfma_loop_leading_zeros #(
    .WIDTH (110)
  ) u_zeros (
    .value (indicator | marker),
    .count (shift)
  );

  // normalization
  // the sticky bit is the nonzero flag of the low part, shifted as the magnitude is.
  logic [110:0] normalized;
  logic [110:0] normalized_nonzero;
  logic [55:0]  window;

  assign normalized = {2'd0, magnitude} << shift;
  assign normalized_nonzero = {2'd0, low_nonzero} << shift;

  always_comb begin
    if (normalized[110]) begin
      place = 3'b100;
      window = normalized[110:55];
      sticky = normalized_nonzero[55];
    end else if (normalized[109] || limited) begin
      place = 3'b010;
      window = normalized[109:54];
      sticky = normalized_nonzero[54];
    end else begin
      place = 3'b001;
      window = normalized[108:53];
      sticky = normalized_nonzero[53];
    end
  end

  assign sig_zero = (place[1] & normalized[109:57] == '0) | (place[0] & normalized[108:56] == '0);
  assign sig = window[55:3];
  assign guard = window[2];
  assign round = window[1];

endmodule
