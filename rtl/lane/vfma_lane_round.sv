module vfma_lane_round (
  input  logic               clk_l7,
  input  logic               l6_dot,
  input  logic               l6_half,
  input  logic        [2:0]  l6_rm,
  input  logic               l6_sign,
  input  logic        [52:0] l6_sig,
  input  logic               l6_up,
  input  logic signed [12:0] l6_exp,
  input  logic               l6_subnormal,
  input  logic               l6_zero,
  input  logic               l6_inf,
  input  logic               l6_nan,
  input  logic               l6_guard,
  input  logic               l6_round,
  input  logic               l6_sticky,
  input  logic               l6_overflow,
  input  logic               l6_invalid,
  output logic        [63:0] l7_result,
  output logic        [3:0]  l7_flags
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  // round increment, with its carry out
  logic [53:0] increment;
  logic [53:0] sum;
  logic [52:0] rounded;
  logic signed [12:0] exponent;

  assign increment = l6_dot ? {24'd0, l6_up, 29'd0} : {53'd0, l6_up};
  assign sum = {1'b0, l6_sig} + increment;
  assign rounded = sum[53] ? sum[53:1] : sum[52:0];
  assign exponent = sum[53] ? l6_exp + 13'sd1 : l6_exp;

  // FP64 word
  logic [10:0] biased_double;
  logic [63:0] double_word;

  assign biased_double = rounded[52] ? exponent[10:0] + 11'd1023 : 11'd0;

  always_comb begin
    if (l6_nan) begin
      double_word = 64'h7ff8_0000_0000_0000;
    end else if (l6_inf) begin
      double_word = {l6_sign, 11'h7ff, 52'd0};
    end else if (l6_zero) begin
      double_word = {l6_sign, 63'd0};
    end else begin
      double_word = {l6_sign, biased_double, rounded[51:0]};
    end
  end

  // FP32 word
  logic [7:0]  biased_single;
  logic [31:0] single_word;

  assign biased_single = rounded[52] ? exponent[7:0] + 8'd127 : 8'd0;

  always_comb begin
    if (l6_nan) begin
      single_word = 32'h7fc0_0000;
    end else if (l6_inf) begin
      single_word = {l6_sign, 8'hff, 23'd0};
    end else if (l6_zero) begin
      single_word = {l6_sign, 31'd0};
    end else begin
      single_word = {l6_sign, biased_single, rounded[51:29]};
    end
  end

  logic [63:0] result;

  always_comb begin
    if (!l6_dot) begin
      result = double_word;
    end else if (l6_half) begin
      result = {single_word, 32'd0};
    end else begin
      result = {32'd0, single_word};
    end
  end

  // flags
  // tininess is judged after rounding: a subnormal result that would round up to the smallest
  // normal with an unbounded exponent is not tiny.
  logic [2:0] mode;
  logic       inexact;
  logic       lower_ones;
  logic       unbounded_up;
  logic       underflow;

  assign mode = (l6_dot || l6_rm > RMM) ? RNE : l6_rm;
  assign inexact = l6_overflow | l6_guard | l6_round | l6_sticky;
  assign lower_ones = l6_dot ? &l6_sig[51:29] : &l6_sig[51:0];

  always_comb begin
    case (mode)
      RTZ:     unbounded_up = 1'b0;
      RDN:     unbounded_up = l6_sign & (l6_round | l6_sticky);
      RUP:     unbounded_up = !l6_sign & (l6_round | l6_sticky);
      RMM:     unbounded_up = l6_round;
      default: unbounded_up = l6_round & (l6_sticky | l6_guard);
    endcase
  end

  assign underflow = l6_subnormal & inexact & !(lower_ones & l6_guard & unbounded_up);

  // rank L7
  always_ff @(posedge clk_l7) begin
    l7_result <= result;
    l7_flags <= {l6_invalid, l6_overflow, underflow, inexact};
  end

endmodule
