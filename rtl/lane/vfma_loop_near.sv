module vfma_loop_near (
  input  logic signed [13:0] limit,
  input  logic        [52:0] addend_sig,
  input  logic               addend_up,
  input  logic               addend_amount,
  input  logic       [105:0] product_sig,
  input  logic        [1:0]  product_amount,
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
  logic [105:0] product_shifted;
  logic         product_sticky;
  logic [107:0] product_frame;
  logic [107:0] addend_frame;
  logic [109:0] up_frame;

  always_comb begin
    case (product_amount)
      2'd0: begin
        product_shifted = product_sig;
        product_sticky = 1'b0;
      end
      2'd1: begin
        product_shifted = {1'b0, product_sig[105:1]};
        product_sticky = product_sig[0];
      end
      default: begin
        product_shifted = {2'b0, product_sig[105:2]};
        product_sticky = |product_sig[1:0];
      end
    endcase
  end

  assign product_frame = {1'b0, product_shifted, product_sticky};
  assign addend_frame = addend_amount ? {3'd0, addend_sig, 52'd0} : {2'd0, addend_sig, 53'd0};

  always_comb begin
    up_frame = '0;
    up_frame[addend_amount ? 52 : 53] = addend_up;
  end

  // add, with both signs of the difference
  logic [109:0] addend_term;
  logic [109:0] product_term;
  logic [109:0] half_sum;
  logic [109:0] carry_bits;
  logic [109:0] carries;
  logic [109:0] plain;
  logic [109:0] plus;
  logic [109:0] sum0;
  logic [109:0] sum1;
  logic [107:0] magnitude;

  assign addend_term = {2'd0, addend_frame[107:1], 1'b0};
  assign product_term = {~{2'd0, product_frame[107:1]}, 1'b0};
  assign half_sum = addend_term ^ up_frame ^ product_term;
  assign carry_bits = (addend_term & up_frame) | (addend_term & product_term) | (up_frame & product_term);
  assign carries = {carry_bits[108:0], 1'b0};

  // bit 0 of both terms is zero, so the sum plus two is the upper sum plus one
  logic [108:0] upper;
  logic [108:0] upper_plus;

  vfma_loop_add #(
    .WIDTH (109),
    .THIRD (1'b0)
  ) u_add (
    .a            (half_sum[109:1]),
    .b            (carries[109:1]),
    .c            ('0),
    .carry_in     (1'b0),
    .sum          (upper),
    .sum_plus_one (upper_plus)
  );

  assign plain = {upper, 1'b0};
  assign plus = {upper_plus, 1'b0};
  assign sum0 = {plain[109:1], !product_sticky};
  assign sum1 = product_sticky ? {plain[109:1], 1'b1} : {plus[109:1], 1'b0};
  assign product_larger = sum1[109];
  assign magnitude = sum1[109] ? ~sum0[107:0] : sum1[107:0];

  // which low parts of the magnitude are not zero, from the carry-save terms beside the add
  // the magnitude is sum1 or its negation, whose low parts are zero together.
  logic [109:0] low_terms;
  logic [107:0] low_nonzero;

  vfma_loop_sum_nonzero #(
    .WIDTH (110)
  ) u_low (
    .x       (half_sum),
    .y       (carries | 110'd2),
    .nonzero (low_terms)
  );

  assign low_nonzero = product_sticky ? '1 : low_terms[107:0];
  assign magnitude_zero = !low_nonzero[107];

  // leading-zero anticipation from the carry-save terms, beside the add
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

  // a marker stops the shift at the minimum exponent, limit places below the top
  logic [108:0] marker;
  logic [108:0] above_marker;
  logic         limited;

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
  ) u_zeros (
    .value (indicator | marker),
    .count (shift)
  );

  // normalization
  // the sticky bit is the nonzero flag of the low part, shifted as the magnitude is.
  logic [109:0] normalized;
  logic [109:0] normalized_nonzero;
  logic [55:0]  window;

  assign normalized = {2'd0, magnitude} << shift;
  assign normalized_nonzero = {2'd0, low_nonzero} << shift;

  always_comb begin
    if (normalized[109]) begin
      place = 3'b100;
      window = normalized[109:54];
      sticky = normalized_nonzero[54];
    end else if (normalized[108] || limited) begin
      place = 3'b010;
      window = normalized[108:53];
      sticky = normalized_nonzero[53];
    end else begin
      place = 3'b001;
      window = normalized[107:52];
      sticky = normalized_nonzero[52];
    end
  end

  assign sig_zero = (place[1] & normalized[108:56] == '0) | (place[0] & normalized[107:55] == '0);
  assign sig = window[55:3];
  assign guard = window[2];
  assign round = window[1];

endmodule
