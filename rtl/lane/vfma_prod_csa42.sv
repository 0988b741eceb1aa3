module vfma_prod_csa42 #(
  parameter int WIDTH = 106
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] lateral
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-2:0] lateral_out;
  logic [WIDTH-1:0] lateral_in;
  logic [WIDTH-2:0] majority;

  // the lateral carry depends on in0 to in2 alone and never ripples
  assign pair_low = in0 ^ in1;
  assign pair_high = in2 ^ in3;
  assign parity = pair_low ^ pair_high;
  assign lateral_out = (pair_low[WIDTH-2:0] & in2[WIDTH-2:0]) | (~pair_low[WIDTH-2:0] & in0[WIDTH-2:0]);
  assign lateral_in = {lateral_out, 1'b0};
  assign lateral = lateral_in;

  assign sum = parity ^ lateral_in;
  assign majority = (parity[WIDTH-2:0] & lateral_in[WIDTH-2:0]) | (~parity[WIDTH-2:0] & in3[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
