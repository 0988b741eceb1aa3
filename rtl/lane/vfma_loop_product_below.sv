module vfma_loop_product_below (
  input  logic [105:0] sig,
  input  logic [7:0]   amount,
  output logic         sticky
);

  // product bits that the alignment moves below the frame's lowest kept place, from a count of
  // the product's trailing zeros
  logic [105:0] reversed;
  logic [6:0]   trailing;

  always_comb begin
    for (int i = 0; i < 106; i++) begin
      reversed[i] = sig[105 - i];
    end
  end

  vfma_loop_leading_zeros #(
    .WIDTH (106)
  ) u_trailing (
    .value (reversed),
    .count (trailing)
  );

  assign sticky = (|sig) & (amount > {1'b0, trailing});

endmodule
