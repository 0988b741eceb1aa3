module vfma_prod_csa32 #(
  parameter int WIDTH = 106
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = in0 ^ in1 ^ in2;
  assign majority = (in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
