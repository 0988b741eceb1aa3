module vfma_loop_setup (
  input  logic               dot,
  input  logic signed [12:0] product_exp,
  input  logic        [6:0]  product_shift,
  input  logic               product_none,
  input  logic signed [12:0] addend_exp,
  input  logic               addend_subnormal,
  input  logic               addend_none,
  input  logic               addend_carried,
  output logic               addend_big,
  output logic               near,
  output logic        [7:0]  product_amount,
  output logic        [6:0]  addend_amount,
  output logic signed [12:0] frame_exp
);

  localparam logic signed [13:0] EMIN = -14'sd1022;

  // product side, from registers
  // every amount below is a product constant plus or minus the addend exponent, so that the
  // addend, which can arrive late, passes one adder and one clamp.
  logic signed [13:0] product_nominal;
  logic signed [13:0] product_true;
  logic signed [13:0] product_frame;
  logic signed [13:0] larger_base;
  logic signed [13:0] frame_right;
  logic signed [13:0] window_base;
  logic signed [13:0] window_right;

  assign product_nominal = 14'(product_exp);
  assign product_true = product_nominal - signed'({7'd0, product_shift});
  assign product_frame = (product_true < EMIN) ? EMIN : product_true;
  assign larger_base = 14'sd109 - product_nominal;
  assign frame_right = larger_base + product_frame;
  assign window_base = 14'sd34 - product_nominal;
  assign window_right = 14'sd2 + product_nominal;

  // addend side
  logic signed [13:0] addend_nominal;
  logic               addend_larger;
  logic               addend_close;
  logic               addend_window;
  logic signed [13:0] larger_right;
  logic signed [13:0] smaller_right;
  logic signed [13:0] window_product_right;
  logic signed [13:0] window_addend_right;

  // a dot addend whose significand carried out of its rounding sets the window one place up.
  logic signed [13:0] addend_window_exp;

  assign addend_nominal = 14'(addend_exp);
  assign addend_window_exp = addend_nominal + signed'({13'd0, addend_carried});
  assign addend_larger = addend_nominal > product_true;
  assign addend_close = addend_nominal >= product_true - 14'sd1 && addend_nominal <= product_true + 14'sd2;
  assign addend_window = product_none || (!addend_none && addend_window_exp > product_nominal);
  assign larger_right = larger_base + addend_nominal;
  assign smaller_right = product_frame - addend_nominal;
  assign window_product_right = window_base + addend_window_exp;
  assign window_addend_right = window_right - addend_nominal;

  // clamps to the shifters' ranges
  logic [7:0] larger_amount;
  logic [7:0] frame_amount;
  logic [7:0] window_amount;
  logic [6:0] smaller_amount;
  logic [6:0] window_addend_amount;

  assign larger_amount = larger_right < 14'sd0 ? 8'd0 : larger_right > 14'sd255 ? 8'd255 : larger_right[7:0];
  assign frame_amount = frame_right < 14'sd0 ? 8'd0 : frame_right > 14'sd255 ? 8'd255 : frame_right[7:0];
  assign window_amount = window_product_right > 14'sd255 ? 8'd255 : window_product_right[7:0];
  assign smaller_amount = smaller_right < 14'sd0 ? 7'd0 : smaller_right > 14'sd127 ? 7'd127 : smaller_right[6:0];
  assign window_addend_amount = window_addend_right > 14'sd127 ? 7'd127 : window_addend_right[6:0];

  // choice of frame and path
  // a subnormal addend is never taken as the larger term, because its exponent overstates it.
  always_comb begin
    addend_big = 1'b0;
    near = 1'b0;
    product_amount = frame_amount;
    addend_amount = smaller_amount;
    frame_exp = product_frame[12:0];
    if (dot) begin
      near = 1'b1;
      product_amount = product_none ? 8'd255 : addend_window ? window_amount : 8'd34;
      addend_amount = addend_none ? 7'd127 : addend_window ? 7'd2 + {6'd0, addend_carried} : window_addend_amount;
      frame_exp = addend_window ? addend_window_exp[12:0] + 13'sd2 : product_exp + 13'sd2;
    end else if (product_none) begin
      addend_big = 1'b1;
      product_amount = 8'd255;
      addend_amount = 7'd0;
      frame_exp = addend_exp;
    end else if (addend_none) begin
      addend_amount = 7'd127;
    end else if (addend_subnormal) begin
      near = product_true <= EMIN + 14'sd2;
    end else begin
      addend_big = addend_larger;
      near = addend_close;
      if (addend_larger) begin
        product_amount = larger_amount;
        addend_amount = 7'd0;
        frame_exp = addend_exp;
      end
    end
  end

endmodule
