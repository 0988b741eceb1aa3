module vfma_prod_dotsum (
  input  logic [3:0][32:0] partial,
  input  logic [1:0][28:1] first_lateral,
  input  logic [3:0]       negative_count,
  output logic [32:0]      sum,
  output logic [28:0][3:0] correction
);

  logic [32:0] tree_sum;
  logic [32:0] tree_carry;
  logic [32:0] tree_lateral;

  vfma_prod_csa42 #(.WIDTH(33)) u_tree (
    .in0     (partial[0]),
    .in1     (partial[1]),
    .in2     (partial[2]),
    .in3     (partial[3]),
    .sum     (tree_sum),
    .carry   (tree_carry),
    .lateral (tree_lateral)
  );

  // negative terms stay ones' complements here, and the loop adds back their missing ones. A
  // prefix adder keeps the sum and the count of its carries within the stage.
  logic [32:0] adder_carry;

  vfma_loop_add #(
    .WIDTH (33),
    .THIRD (1'b0)
  ) u_add (
    .a            (tree_sum),
    .b            (tree_carry),
    .c            ('0),
    .carry_in     (1'b0),
    .sum          (sum),
    .sum_plus_one ()
  );

  assign adder_carry = sum ^ tree_sum ^ tree_carry;

  // entry s is the count of carries into column s over the whole reduction, which the terms'
  // parts below 2^s make, less the count of negative terms. The adder's carry comes last, so it
  // is added to a count formed beside the add.
  assign correction[0] = -negative_count;

  for (genvar s = 1; s <= 28; s++) begin : g_correction
    logic [2:0] crossed;
    logic [3:0] early;

    assign crossed = 3'(first_lateral[0][s]) + 3'(partial[1][s]) + 3'(first_lateral[1][s]) + 3'(partial[3][s])
                   + 3'(tree_lateral[s]) + 3'(tree_carry[s]);
    assign early = {1'b0, crossed} - negative_count;
    assign correction[s] = early + 4'(adder_carry[s]);
  end

endmodule
