module vfma_loop_product_zeros (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        dot,
  output logic [6:0]  count
);

  // leading zeros of each FP64 significand, hidden bit included
  logic [5:0] a_zeros;
  logic [5:0] b_zeros;

  vfma_loop_leading_zeros #(
    .WIDTH (53)
  ) u_a_zeros (
    .value ({a[62:52] != 11'd0, a[51:0]}),
    .count (a_zeros)
  );

  vfma_loop_leading_zeros #(
    .WIDTH (53)
  ) u_b_zeros (
    .value ({b[62:52] != 11'd0, b[51:0]}),
    .count (b_zeros)
  );

  // the product of the significands has this many leading zeros, or one more
  assign count = dot ? 7'd0 : {1'b0, a_zeros} + {1'b0, b_zeros};

endmodule
