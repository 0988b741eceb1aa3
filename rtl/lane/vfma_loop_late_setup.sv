module vfma_loop_late_setup #(
  parameter bit DOT = 1'b0,
  parameter int FIRST = 2,
  parameter int PLACES = 3,
  parameter bit CARRIED = 1'b0
) (
  input  logic signed [12:0] frame_exp,
  input  logic        [6:0]  count,
  input  logic signed [12:0] product_exp,
  input  logic               product_none,
  output logic               addend_big [PLACES],
  output logic               near [PLACES],
  output logic        [7:0]  product_amount [PLACES],
  output logic        [6:0]  addend_amount [PLACES],
  output logic signed [12:0] result_exp [PLACES],
  output logic signed [12:0] frame_out [PLACES]
);

  localparam logic signed [13:0] EMIN = -14'sd1022;
  localparam int PAIRS = (PLACES + 2) / 2;

  // the same set-up as for a known addend exponent, for each exponent frame_exp + FIRST + i -
  // count. The count is taken last, and each adder gives two neighbouring candidates.
  logic signed [13:0] frame_wide;
  logic signed [13:0] product_wide;
  logic        [13:0] count_wide;
  logic signed [13:0] product_frame;
  logic signed [13:0] tiny_right;
  logic        [7:0]  tiny_amount;

  assign frame_wide = 14'(frame_exp);
  assign product_wide = 14'(product_exp);
  assign count_wide = {7'd0, count};
  assign product_frame = (product_wide < EMIN) ? EMIN : product_wide;
  assign tiny_right = EMIN - product_wide;
  assign tiny_amount = tiny_right < 14'sd0 ? 8'd0 : tiny_right > 14'sd255 ? 8'd255 : tiny_right[7:0];

  // early differences
  logic [13:0] frame_less_product;
  logic [13:0] product_frame_less_frame;

  vfma_loop_add u_frame_less_product (
    .a            (frame_wide),
    .b            (~product_wide),
    .c            ('0),
    .carry_in     (1'b1),
    .sum          (frame_less_product),
    .sum_plus_one ()
  );

  vfma_loop_add u_product_frame_less_frame (
    .a            (product_frame),
    .b            (~frame_wide),
    .c            ('0),
    .carry_in     (1'b1),
    .sum          (product_frame_less_frame),
    .sum_plus_one ()
  );

  // late sums, two candidates an adder
  // difference[i + 1] is the addend exponent less the product's for candidate i, so
  // difference[i] is that less one.
  logic signed [13:0] difference [2*PAIRS];
  logic signed [13:0] addend_exp [2*PAIRS];
  logic signed [13:0] window_frame [2*PAIRS];
  logic signed [13:0] smaller_right [2*PAIRS];

  for (genvar t = 0; t < PAIRS; t++) begin : g_pair
    vfma_loop_add u_difference (
      .a            (frame_less_product),
      .b            (~count_wide),
      .c            (14'(FIRST + 32'(CARRIED) + 2 * t)),
      .carry_in     (1'b0),
      .sum          (difference[2*t]),
      .sum_plus_one (difference[2*t+1])
    );

    vfma_loop_add u_addend_exp (
      .a            (frame_wide),
      .b            (~count_wide),
      .c            (14'(FIRST + 2 * t + 1)),
      .carry_in     (1'b0),
      .sum          (addend_exp[2*t]),
      .sum_plus_one (addend_exp[2*t+1])
    );

    vfma_loop_add u_window_frame (
      .a            (frame_wide),
      .b            (~count_wide),
      .c            (14'(FIRST + 32'(CARRIED) + 3 + 2 * t)),
      .carry_in     (1'b0),
      .sum          (window_frame[2*t]),
      .sum_plus_one (window_frame[2*t+1])
    );

    vfma_loop_add u_smaller_right (
      .a            (DOT ? ~frame_less_product : product_frame_less_frame),
      .b            (count_wide),
      .c            (DOT ? 14'(2 - FIRST - 2 * t) : 14'(-FIRST - 2 * t - 1)),
      .carry_in     (1'b0),
      .sum          (smaller_right[2*t+1]),
      .sum_plus_one (smaller_right[2*t])
    );
  end

  // choice of frame and path
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic larger;

    assign larger = !difference[i][13];
    assign result_exp[i] = addend_exp[i][12:0];

    always_comb begin
      addend_big[i] = 1'b0;
      near[i] = 1'b0;
      product_amount[i] = tiny_amount;
      addend_amount[i] = 7'd0;
      frame_out[i] = product_frame[12:0];
      if (DOT) begin
        near[i] = 1'b1;
        if (product_none || larger) begin
          product_amount[i] = product_none ? 8'd255 : difference[i+1] > 14'sd255 ? 8'd255 : difference[i+1][7:0];
          addend_amount[i] = 7'd2 + 7'(CARRIED);
          frame_out[i] = window_frame[i][12:0];
        end else begin
          product_amount[i] = 8'd0;
          addend_amount[i] = smaller_right[i] > 14'sd127 ? 7'd127 : smaller_right[i][6:0];
          frame_out[i] = product_exp + 13'sd2;
        end
      end else if (product_none) begin
        addend_big[i] = 1'b1;
        product_amount[i] = 8'd255;
        frame_out[i] = addend_exp[i][12:0];
      end else if (larger) begin
        addend_big[i] = 1'b1;
        near[i] = difference[i+1] <= 14'sd2;
        product_amount[i] = difference[i+1] > 14'sd255 ? 8'd255 : difference[i+1][7:0];
        frame_out[i] = addend_exp[i][12:0];
      end else begin
        near[i] = difference[i+1] >= -14'sd1;
        addend_amount[i] = smaller_right[i] < 14'sd0 ? 7'd0 : smaller_right[i] > 14'sd127 ? 7'd127
                         : smaller_right[i][6:0];
      end
    end
  end

endmodule
