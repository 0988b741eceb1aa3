module vfma_prod_align (
  input  logic [21:0] product,
  input  logic        mode_f8,
  input  logic [5:0]  exponent,
  input  logic [5:0]  exponent_max,
  input  logic        present,
  input  logic        sign,
  output logic [28:0] term,
  output logic        negative
);

  logic [5:0]  distance;
  logic [28:0] window;
  logic [28:0] shifted;
  logic [28:0] magnitude;

  // window bit 27 weighs 2^Ep, and every product has its binary point there before the shift
  assign distance = exponent_max - exponent;
  assign window = mode_f8 ? {product[7:0], 21'd0} : {product, 7'd0};
  assign shifted = window >> distance[4:0];
  assign magnitude = (present & ~distance[5]) ? shifted : 29'd0;

  assign negative = present & sign;
  assign term = magnitude ^ {29{negative}};

endmodule
