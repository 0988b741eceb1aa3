module vfma_prod_unpack (
  input  logic            [63:0] operand,
  input  logic                   mode_f64,
  input  logic                   mode_f16,
  input  logic                   mode_f8,
  input  logic                   e5m2,
  output logic            [52:0] significand,
  output logic            [10:0] wide_exp,
  output logic            [5:0]  wide_shift,
  output logic [7:0]      [4:0]  slot_exp,
  output logic            [7:0]  slot_sign,
  output logic            [7:0]  slot_zero,
  output logic            [7:0]  slot_inf,
  output logic            [7:0]  slot_nan,
  output logic            [7:0]  slot_snan
);

  // fp64
  logic [10:0] exp64;
  logic [51:0] frac64;
  logic        exp64_zero;
  logic        exp64_ones;
  logic        frac64_zero;

  assign exp64 = operand[62:52];
  assign frac64 = operand[51:0];
  assign exp64_zero = (exp64 == 11'd0);
  assign exp64_ones = (exp64 == 11'h7ff);
  assign frac64_zero = (frac64 == 52'd0);
  assign wide_exp = exp64_zero ? 11'd1 : exp64;

  // normalize a subnormal fp64 significand before recoding, because the loop takes every finite
  // product with its leading one at bit 105 or 104
  logic [52:0] sig64;
  logic [52:0] normal64;

  assign sig64 = {~exp64_zero, frac64};

  always_comb begin
    wide_shift = 6'd0;
    for (int i = 0; i < 53; i++) begin
      if (sig64[i]) begin
        wide_shift = 6'(52 - i);
      end
    end
  end

  assign normal64 = sig64 << wide_shift;

  // fp16 halves
  logic [3:0][4:0]  exp16;
  logic [3:0][9:0]  frac16;
  logic [3:0]       exp16_zero;
  logic [3:0]       exp16_ones;
  logic [3:0]       frac16_zero;
  logic [3:0][10:0] sig16;

  for (genvar k = 0; k < 4; k++) begin : g_half
    assign exp16[k] = operand[16*k+10 +: 5];
    assign frac16[k] = operand[16*k +: 10];
    assign exp16_zero[k] = (exp16[k] == 5'd0);
    assign exp16_ones[k] = (exp16[k] == 5'h1f);
    assign frac16_zero[k] = (frac16[k] == 10'd0);
    assign sig16[k] = {~exp16_zero[k], frac16[k]};
  end

  // fp8 bytes, e5m2 significands left-justified to four bits
  logic [7:0][4:0] exp8;
  logic [7:0][2:0] frac8;
  logic [7:0]      exp8_zero;
  logic [7:0]      exp8_ones;
  logic [7:0]      frac8_zero;
  logic [7:0]      nan8;
  logic [7:0][3:0] sig8;

  for (genvar k = 0; k < 8; k++) begin : g_byte
    assign exp8[k] = e5m2 ? operand[8*k+2 +: 5] : {1'b0, operand[8*k+3 +: 4]};
    assign frac8[k] = e5m2 ? {operand[8*k +: 2], 1'b0} : operand[8*k +: 3];
    assign exp8_zero[k] = (exp8[k] == 5'd0);
    assign exp8_ones[k] = e5m2 ? (exp8[k] == 5'h1f) : (exp8[k] == 5'h0f);
    assign frac8_zero[k] = (frac8[k] == 3'd0);
    assign nan8[k] = e5m2 ? (exp8_ones[k] & ~frac8_zero[k]) : (exp8_ones[k] & (frac8[k] == 3'h7));
    assign sig8[k] = {~exp8_zero[k], frac8[k]};
  end

  // significand placement for the partitioned array
  logic [52:0] placed16;
  logic [52:0] placed8;

  always_comb begin
    placed16 = '0;
    placed8 = '0;
    for (int k = 0; k < 4; k++) begin
      placed16[12*k +: 11] = sig16[k];
    end
    for (int k = 0; k < 8; k++) begin
      placed8[6*k +: 4] = sig8[k];
    end
  end

  assign significand = ({53{mode_f64}} & normal64)
                     | ({53{mode_f16}} & placed16)
                     | ({53{mode_f8}} & placed8);

  // slot class in the selected format
  always_comb begin
    slot_exp = '0;
    slot_sign = '0;
    slot_zero = '0;
    slot_inf = '0;
    slot_nan = '0;
    slot_snan = '0;
    if (mode_f64) begin
      slot_sign[0] = operand[63];
      slot_zero[0] = exp64_zero & frac64_zero;
      slot_inf[0] = exp64_ones & frac64_zero;
      slot_nan[0] = exp64_ones & ~frac64_zero;
      slot_snan[0] = exp64_ones & ~frac64_zero & ~frac64[51];
    end
    if (mode_f16) begin
      for (int k = 0; k < 4; k++) begin
        slot_exp[k] = exp16_zero[k] ? 5'd1 : exp16[k];
        slot_sign[k] = operand[16*k+15];
        slot_zero[k] = exp16_zero[k] & frac16_zero[k];
        slot_inf[k] = exp16_ones[k] & frac16_zero[k];
        slot_nan[k] = exp16_ones[k] & ~frac16_zero[k];
        slot_snan[k] = exp16_ones[k] & ~frac16_zero[k] & ~frac16[k][9];
      end
    end
    if (mode_f8) begin
      for (int k = 0; k < 8; k++) begin
        slot_exp[k] = exp8_zero[k] ? 5'd1 : exp8[k];
        slot_sign[k] = operand[8*k+7];
        slot_zero[k] = exp8_zero[k] & frac8_zero[k];
        slot_inf[k] = e5m2 & exp8_ones[k] & frac8_zero[k];
        slot_nan[k] = nan8[k];
        slot_snan[k] = e5m2 & nan8[k] & ~frac8[k][2];
      end
    end
  end

endmodule
