module vfma_prod_classify (
  input  logic       mode_f64,
  input  logic       mode_f16,
  input  logic       mode_f8,
  input  logic       neg_prod,
  input  logic [7:0] a_sign,
  input  logic [7:0] a_zero,
  input  logic [7:0] a_inf,
  input  logic [7:0] a_nan,
  input  logic [7:0] a_snan,
  input  logic [7:0] b_sign,
  input  logic [7:0] b_zero,
  input  logic [7:0] b_inf,
  input  logic [7:0] b_nan,
  input  logic [7:0] b_snan,
  output logic [7:0] present,
  output logic [7:0] sign,
  output logic       none,
  output logic       zero_neg,
  output logic       inf,
  output logic       nan,
  output logic       invalid,
  output logic       sign_fixed
);

  logic [7:0] used;
  logic [7:0] a_special;
  logic [7:0] b_special;
  logic [7:0] product_zero;
  logic [7:0] product_inf;
  logic [7:0] inf_times_zero;
  logic       inf_pos;
  logic       inf_neg;
  logic       inf_both;

  assign used = mode_f8 ? 8'hff : (mode_f16 ? 8'h0f : 8'h01);
  assign a_special = a_inf | a_nan;
  assign b_special = b_inf | b_nan;

  // product class per slot
  assign present = used & ~a_zero & ~b_zero & ~a_special & ~b_special;
  assign product_zero = used & (a_zero | b_zero) & ~a_special & ~b_special;
  assign product_inf = used & (a_inf | b_inf) & ~a_zero & ~b_zero & ~a_nan & ~b_nan;
  assign inf_times_zero = used & ((a_inf & b_zero) | (a_zero & b_inf));
  assign sign = {8{neg_prod}} ^ a_sign ^ b_sign;

  // operation class
  assign inf_pos = |(product_inf & ~sign);
  assign inf_neg = |(product_inf & sign);
  assign inf_both = inf_pos & inf_neg;
  assign none = ~|present;
  assign zero_neg = &(~used | (product_zero & sign));
  assign nan = |(used & (a_nan | b_nan)) | |inf_times_zero | inf_both;
  assign invalid = |(used & (a_snan | b_snan)) | |inf_times_zero | inf_both;
  // a dot product keeps its infinite products beside a NaN element, since an infinite addend of
  // the other sign still raises invalid
  assign inf = inf_pos | inf_neg;

  // a finite dot sum has its sign only in the loop
  assign sign_fixed = mode_f64 ? sign[0] : inf_neg;

endmodule
