module vfma_prod_group #(
  parameter int FIRST_ROW = 0,
  parameter int ROWS = 6
) (
  input  logic [52:0]     multiplicand,
  input  logic [ROWS-1:0] digit_one,
  input  logic [ROWS-1:0] digit_two,
  input  logic [ROWS-1:0] digit_neg,
  input  logic            mode_f64,
  input  logic            mode_f16,
  input  logic            mode_f8,
  output logic [105:0]    sum,
  output logic [105:0]    carry
);

  function automatic logic [54:0] bit_range(input int low, input int count);
    logic [54:0] mask;
    mask = '0;
    for (int j = 0; j < count; j++) begin
      mask[low+j] = 1'b1;
    end
    return mask;
  endfunction

  // sign-extension offset of one sub-product, 2^(width + 2*digits) less the weights of the rows'
  // top bits, modulo 2^106 for fp64
  function automatic logic [105:0] sign_offset(input int width, input int digits);
    logic [105:0] tops;
    tops = '0;
    for (int r = 0; r < digits; r++) begin
      tops = tops + (106'd1 << (2*r + width + 1));
    end
    return (106'd1 << (width + 2*digits)) - tops;
  endfunction

  localparam logic [105:0] OFFSET64 = sign_offset(53, 27);
  localparam logic [105:0] OFFSET16 = sign_offset(11, 6);
  localparam logic [105:0] OFFSET8 = sign_offset(4, 3);

  logic [ROWS-1:0][105:0] row;
  logic [ROWS-1:0][105:0] row_neg;

  // partial-product rows, masked to the sub-product of each row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int INDEX = FIRST_ROW + r;
    localparam bit DOT_ROW = (INDEX < 24);
    localparam int LOW16 = 12 * (INDEX / 6);
    localparam int LOW8 = 6 * (INDEX / 3);
    localparam logic [54:0] OPERAND64 = bit_range(0, 53);
    localparam logic [54:0] OPERAND16 = DOT_ROW ? bit_range(LOW16, 11) : '0;
    localparam logic [54:0] OPERAND8 = DOT_ROW ? bit_range(LOW8, 4) : '0;
    localparam logic [54:0] SPAN64 = bit_range(0, 54);
    localparam logic [54:0] SPAN16 = DOT_ROW ? bit_range(LOW16, 12) : '0;
    localparam logic [54:0] SPAN8 = DOT_ROW ? bit_range(LOW8, 5) : '0;
    localparam logic [54:0] TOP64 = bit_range(54, 1);
    localparam logic [54:0] TOP16 = DOT_ROW ? bit_range(LOW16 + 12, 1) : '0;
    localparam logic [54:0] TOP8 = DOT_ROW ? bit_range(LOW8 + 5, 1) : '0;
    localparam logic [105:0] NEG64 = 106'd1 << (2 * INDEX);
    localparam logic [105:0] NEG16 = DOT_ROW ? (106'd1 << (2 * INDEX + LOW16)) : '0;
    localparam logic [105:0] NEG8 = DOT_ROW ? (106'd1 << (2 * INDEX + LOW8)) : '0;

    logic [54:0] operand_mask;
    logic [54:0] span;
    logic [54:0] top;
    logic [54:0] masked;
    logic [54:0] selected;
    logic [54:0] bits;

    assign operand_mask = ({55{mode_f64}} & OPERAND64) | ({55{mode_f16}} & OPERAND16) | ({55{mode_f8}} & OPERAND8);
    assign span = ({55{mode_f64}} & SPAN64) | ({55{mode_f16}} & SPAN16) | ({55{mode_f8}} & SPAN8);
    assign top = ({55{mode_f64}} & TOP64) | ({55{mode_f16}} & TOP16) | ({55{mode_f8}} & TOP8);

    assign masked = {2'b00, multiplicand} & operand_mask;
    assign selected = ({55{digit_one[r]}} & masked) | ({55{digit_two[r]}} & {masked[53:0], 1'b0});
    assign bits = (selected ^ ({55{digit_neg[r]}} & span)) | ({55{~digit_neg[r]}} & top);

    assign row[r] = 106'(bits) << (2 * INDEX);
    assign row_neg[r] = ({106{digit_neg[r] & mode_f64}} & NEG64)
                      | ({106{digit_neg[r] & mode_f16}} & NEG16)
                      | ({106{digit_neg[r] & mode_f8}} & NEG8);
  end

  // negation bits and offsets share one vector because their columns never meet
  logic [105:0] offset;
  logic [105:0] extra;

  if (FIRST_ROW >= 24) begin : g_offset_wide
    assign offset = {106{mode_f64}} & OFFSET64;
  end else begin : g_offset_dot
    localparam int BASE = 4 * FIRST_ROW;
    assign offset = ({106{mode_f16}} & (OFFSET16 << BASE))
                  | ({106{mode_f8}} & ((OFFSET8 << BASE) | (OFFSET8 << (BASE + 12))));
  end

  always_comb begin
    extra = offset;
    for (int r = 0; r < ROWS; r++) begin
      extra = extra | row_neg[r];
    end
  end

  // reduction to carry-save
  if (ROWS == 6) begin : g_six
    logic [105:0] upper_sum;
    logic [105:0] upper_carry;
    logic [105:0] lower_sum;
    logic [105:0] lower_carry;

    vfma_prod_csa42 #(.WIDTH(106)) u_upper (
      .in0     (row[0]),
      .in1     (row[1]),
      .in2     (row[2]),
      .in3     (row[3]),
      .sum     (upper_sum),
      .carry   (upper_carry),
      .lateral ()
    );

    vfma_prod_csa32 #(.WIDTH(106)) u_lower (
      .in0   (row[4]),
      .in1   (row[5]),
      .in2   (extra),
      .sum   (lower_sum),
      .carry (lower_carry)
    );

    vfma_prod_csa42 #(.WIDTH(106)) u_merge (
      .in0     (upper_sum),
      .in1     (upper_carry),
      .in2     (lower_sum),
      .in3     (lower_carry),
      .sum     (sum),
      .carry   (carry),
      .lateral ()
    );
  end else begin : g_three
    vfma_prod_csa42 #(.WIDTH(106)) u_merge (
      .in0     (row[0]),
      .in1     (row[1]),
      .in2     (row[2]),
      .in3     (extra),
      .sum     (sum),
      .carry   (carry),
      .lateral ()
    );
  end

endmodule
