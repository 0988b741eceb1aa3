module vfma_loop_setup (
  input  logic               dot,
  input  logic signed [12:0] product_exp,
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
  // the product amount is its shift right from its fixed place in the frame, so a product below
  // the minimum exponent moves down to it.
  logic signed [13:0] product_wide;
  logic signed [13:0] product_frame;
  logic signed [13:0] tiny_right;
  logic        [7:0]  tiny_amount;

  assign product_wide = 14'(product_exp);
  assign product_frame = (product_wide < EMIN) ? EMIN : product_wide;
  assign tiny_right = EMIN - product_wide;
  assign tiny_amount = tiny_right < 14'sd0 ? 8'd0 : tiny_right > 14'sd255 ? 8'd255 : tiny_right[7:0];

  // addend side, each sum one adder deep
  // a dot addend whose significand carried out of its rounding sets the window one place up.
  logic signed [13:0] addend_wide;
  logic signed [13:0] difference_less_one;
  logic signed [13:0] difference;
  logic signed [13:0] difference_plus_one;
  logic signed [13:0] smaller_right;
  logic signed [13:0] window_addend_right;
  logic signed [13:0] window_frame;

  assign addend_wide = 14'(addend_exp);

  vfma_loop_add #(
    .WIDTH (14),
    .THIRD (1'b0)
  ) u_difference (
    .a            (addend_wide),
    .b            (~product_wide),
    .c            ('0),
    .carry_in     (1'b0),
    .sum          (difference_less_one),
    .sum_plus_one (difference)
  );

  vfma_loop_add u_difference_plus_one (
    .a            (addend_wide),
    .b            (~product_wide),
    .c            (14'sd1),
    .carry_in     (1'b0),
    .sum          (),
    .sum_plus_one (difference_plus_one)
  );

  vfma_loop_add u_smaller_right (
    .a            (product_frame),
    .b            (~addend_wide),
    .c            (14'sd1),
    .carry_in     (1'b0),
    .sum          (smaller_right),
    .sum_plus_one ()
  );

  vfma_loop_add u_window_addend_right (
    .a            (product_wide),
    .b            (~addend_wide),
    .c            (14'sd3),
    .carry_in     (1'b0),
    .sum          (window_addend_right),
    .sum_plus_one ()
  );

  vfma_loop_add u_window_frame (
    .a            (addend_wide),
    .b            ({13'd0, addend_carried}),
    .c            (14'sd2),
    .carry_in     (1'b0),
    .sum          (window_frame),
    .sum_plus_one ()
  );

  logic signed [13:0] window_difference;
  logic               window_larger;
  logic               addend_larger;
  logic               addend_close;
  logic               addend_window;

  assign window_difference = addend_carried ? difference_plus_one : difference;
  assign addend_larger = !difference_less_one[13];
  assign addend_close = difference >= -14'sd1 && difference <= 14'sd2;
  assign window_larger = addend_carried ? !difference[13] : !difference_less_one[13];
  assign addend_window = product_none || (!addend_none && window_larger);

  // clamps to the shifters' ranges
  logic [7:0] larger_amount;
  logic [7:0] window_amount;
  logic [6:0] smaller_amount;
  logic [6:0] window_addend_amount;

  assign larger_amount = difference > 14'sd255 ? 8'd255 : difference[7:0];
  assign window_amount = window_difference > 14'sd255 ? 8'd255 : window_difference[7:0];
  assign smaller_amount = smaller_right < 14'sd0 ? 7'd0 : smaller_right > 14'sd127 ? 7'd127 : smaller_right[6:0];
  assign window_addend_amount = window_addend_right > 14'sd127 ? 7'd127 : window_addend_right[6:0];

  // choice of frame and path
  // a subnormal addend is never the larger term, since its exponent overstates it, and it never
  // takes the near path, since the difference loses at most one place above the minimum exponent.
  always_comb begin
    addend_big = 1'b0;
    near = 1'b0;
    product_amount = tiny_amount;
    addend_amount = smaller_amount;
    frame_exp = product_frame[12:0];
    if (dot) begin
      near = 1'b1;
      product_amount = product_none ? 8'd255 : addend_window ? window_amount : 8'd0;
      addend_amount = addend_none ? 7'd127 : addend_window ? 7'd2 + {6'd0, addend_carried} : window_addend_amount;
      frame_exp = addend_window ? window_frame[12:0] : product_exp + 13'sd2;
    end else if (product_none) begin
      addend_big = 1'b1;
      product_amount = 8'd255;
      addend_amount = 7'd0;
      frame_exp = addend_exp;
    end else if (addend_none) begin
      addend_amount = 7'd127;
    end else if (!addend_subnormal) begin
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
