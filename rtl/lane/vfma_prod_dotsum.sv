module vfma_prod_dotsum (
  input  logic [3:0][32:0] partial,
  input  logic [3:0]       negative_count,
  output logic [31:0]      magnitude,
  output logic             sum_negative
);

  logic [32:0] tree_sum;
  logic [32:0] tree_carry;

  vfma_prod_csa42 #(.WIDTH(33)) u_tree (
    .in0   (partial[0]),
    .in1   (partial[1]),
    .in2   (partial[2]),
    .in3   (partial[3]),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // negative terms enter as ones' complements and the count adds back their missing ones.
  // the second sum is one less, and its complement is the magnitude of a negative sum.
  logic [32:0] count;
  logic [31:0] count_less_one;
  logic [32:0] plain_sum;
  logic [32:0] plain_carry;
  logic [31:0] reduced_sum;
  logic [31:0] reduced_carry;
  logic [32:0] total;
  logic [31:0] total_less_one;

  assign count = {29'd0, negative_count};
  assign count_less_one = {28'd0, negative_count} - 32'd1;

  vfma_prod_csa32 #(.WIDTH(33)) u_plain (
    .in0   (tree_sum),
    .in1   (tree_carry),
    .in2   (count),
    .sum   (plain_sum),
    .carry (plain_carry)
  );

  vfma_prod_csa32 #(.WIDTH(32)) u_reduced (
    .in0   (tree_sum[31:0]),
    .in1   (tree_carry[31:0]),
    .in2   (count_less_one),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  assign total = plain_sum + plain_carry;
  assign total_less_one = reduced_sum + reduced_carry;

  assign sum_negative = total[32];
  assign magnitude = sum_negative ? ~total_less_one : total[31:0];

endmodule
