module vfma_prod_booth (
  input  logic [52:0] multiplier,
  output logic [26:0] digit_one,
  output logic [26:0] digit_two,
  output logic [26:0] digit_neg
);

  logic [54:0] padded;

  // a zero above the significand keeps the top digit non-negative
  assign padded = {1'b0, multiplier, 1'b0};

  for (genvar i = 0; i < 27; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*i+2];
    assign middle = padded[2*i+1];
    assign low = padded[2*i];
    assign digit_one[i] = middle ^ low;
    assign digit_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_neg[i] = high & ~(middle & low);
  end

endmodule
