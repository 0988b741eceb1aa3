module vfma_loop_far (
  input  logic               subtract,
  input  logic               addend_big,
  input  logic               order_unknown,
  input  logic               frame_least,
  input  logic        [52:0] addend_sig,
  input  logic               addend_up,
  input  logic   [3:0][6:0]  addend_amount,
  input  logic               addend_sticky,
  input  logic               addend_carry,
  input  logic       [105:0] product_sig,
  input  logic   [3:0][7:0]  product_amount,
  input  logic               product_sticky,
  output logic        [52:0] sig,
  output logic               guard,
  output logic               round,
  output logic               sticky,
  output logic        [3:0]  place,
  output logic               sig_zero,
  output logic               magnitude_zero,
  output logic               product_larger
);

  // alignment
  // bit 0 of the frame is a sticky slot, and at most one term fills it. Each quarter of both
  // shifters takes its own copy of the amounts.
  logic        [105:0] product_shifted;
  logic        [107:0] product_frame;
  logic        [105:0] addend_wide;
  logic        [105:0] addend_shifted;
  logic        [107:0] addend_frame;
  logic signed [8:0]   up_position;
  logic        [109:0] up_frame;

  assign addend_wide = {addend_sig, 53'd0};

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    localparam int LOW = q == 3 ? 0 : 80 - 27 * q;
    localparam int HIGH = q == 0 ? 105 : 106 - 27 * q;

    logic [105:0] product_quarter;
    logic [105:0] addend_quarter;

    assign product_quarter = product_sig >> product_amount[q];
    assign addend_quarter = addend_wide >> addend_amount[q];
    assign product_shifted[HIGH:LOW] = product_quarter[HIGH:LOW];
    assign addend_shifted[HIGH:LOW] = addend_quarter[HIGH:LOW];
  end

  assign product_frame = {1'b0, product_shifted, product_sticky};
  assign addend_frame = {2'd0, addend_shifted[105:1], addend_sticky};
  assign up_position = 9'sd53 - signed'({2'd0, addend_amount[3]});

  always_comb begin
    up_frame = '0;
    if (up_position >= 9'sd1) begin
      up_frame[up_position[6:0]] = addend_up;
    end
    up_frame[1] = up_frame[1] | addend_carry;
  end

  // add
  // the round-up bit makes three terms, so a carry-save row comes first. The product is the
  // inverted term, and sum0 + 1 = sum1 gives both signs of the difference. The sticky slots
  // leave the adder and choose between its sums with and without a carry into bit 1.
  logic [109:0] addend_term;
  logic [109:0] product_term;
  logic [109:0] half_sum;
  logic [109:0] carry_bits;
  logic [109:0] carries;
  logic [109:0] plain;
  logic [109:0] plus;
  logic [109:0] sum0;
  logic [109:0] sum1;

  assign addend_term = {2'd0, addend_frame[107:1], 1'b0};
  assign product_term = {subtract ? ~{2'd0, product_frame[107:1]} : {2'd0, product_frame[107:1]}, 1'b0};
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

  always_comb begin
    if (!subtract) begin
      sum0 = {plain[109:1], addend_sticky | product_sticky};
      sum1 = sum0;
    end else begin
      sum0 = addend_sticky ? plus : {plain[109:1], !product_sticky};
      sum1 = product_sticky ? {plain[109:1], 1'b1} : {plus[109:1], addend_sticky};
    end
  end

  // the exponents tell which term is larger, but for a subnormal addend against a product below
  // the minimum exponent, where the sign of the difference does. That difference lies below
  // twice the smallest normal number, so its place is always at the frame, and only its own
  // window waits for the sign.
  logic [107:0] magnitude;
  logic [55:0]  tiny_window;

  assign magnitude = !subtract ? sum0[107:0] : addend_big ? sum1[107:0] : ~sum0[107:0];
  assign tiny_window = sum1[109] ? ~sum0[105:50] : sum1[105:50];
  assign product_larger = subtract & (order_unknown ? sum1[109] : !addend_big);

  // which low parts of the magnitude are not zero, from the carry-save terms beside the add
  // the magnitude is sum1 or its negation, whose low parts are zero together. Each place
  // differs from the carry-free zero pattern where its half sum and the OR of the place below
  // disagree.
  logic [107:0] differs;
  logic         slot;
  logic         below_round;
  logic [107:0] low_nonzero;

  assign differs = half_sum[107:0] ^ (carries[107:0] | {106'd0, subtract, 1'b0})
                 ^ {half_sum[106:0] | carries[106:0] | {105'd0, subtract, 1'b0}, 1'b0};
  assign slot = addend_sticky | product_sticky;
  assign below_round = slot | (|differs[49:0]);

  always_comb begin
    low_nonzero = '1;
    low_nonzero[49] = below_round;
    low_nonzero[50] = below_round | differs[50];
    low_nonzero[51] = below_round | (|differs[51:50]);
    low_nonzero[52] = below_round | (|differs[52:50]);
    low_nonzero[107] = below_round | (|differs[107:50]);
  end

  assign magnitude_zero = !low_nonzero[107];

  // a significand of zero is told from the magnitude, beside the choice of place
  assign sig_zero = order_unknown ? tiny_window[55:3] == '0 : place[0] ? magnitude[107:52] == '0
                  : magnitude[107:53] == '0;

  // one-place normalization: the top lies within four places of the frame
  always_comb begin
    if (order_unknown) begin
      place = 4'b0010;
      sig = tiny_window[55:3];
      guard = tiny_window[2];
      round = tiny_window[1];
      sticky = low_nonzero[50];
    end else if (magnitude[107]) begin
      place = 4'b1000;
      sig = magnitude[107:55];
      guard = magnitude[54];
      round = magnitude[53];
      sticky = low_nonzero[52];
    end else if (magnitude[106]) begin
      place = 4'b0100;
      sig = magnitude[106:54];
      guard = magnitude[53];
      round = magnitude[52];
      sticky = low_nonzero[51];
    end else if (magnitude[105] || frame_least) begin
      place = 4'b0010;
      sig = magnitude[105:53];
      guard = magnitude[52];
      round = magnitude[51];
      sticky = low_nonzero[50];
    end else begin
      place = 4'b0001;
      sig = magnitude[104:52];
      guard = magnitude[51];
      round = magnitude[50];
      sticky = low_nonzero[49];
    end
  end

endmodule
