module loop_step (
  input  logic               clk_l5,
  input  logic               clk_l6,
  input  logic        [1:0]  l4_loop_sel,
  input  logic               l4_dot,
  input  logic               l4_neg_add,
  input  logic               l4_sign,
  input  logic        [12:0] l4_exp,
  input  logic               l4_none,
  input  logic               stage4_addend_sign,
  input  logic               stage4_addend_big,
  input  logic               stage4_near,
  input  logic        [7:0]  stage4_product_amount,
  input  logic        [6:0]  stage4_addend_amount,
  input  logic        [12:0] stage4_frame_exp,
  input  logic               l5_dot,
  input  logic        [2:0]  l5_rm,
  input  logic               l5_sign,
  input  logic       [105:0] l5_sig,
  input  logic       [115:0] l5_dot_correction,
  input  logic               l5_tiny,
  input  logic               l5_none,
  input  logic               l5_zero_neg,
  input  logic               l5_inf,
  input  logic               l5_nan,
  input  logic               l5_invalid,
  input  logic               l5_addend_sign,
  input  logic        [52:0] l5_addend_sig,
  input  logic               l5_addend_zero,
  input  logic               l5_addend_subnormal,
  input  logic               l5_addend_inf,
  input  logic               l5_addend_nan,
  input  logic               l5_addend_snan,
  input  logic               l6_dot,
  input  logic              l6_sign_q,
  input  logic       [52:0] l6_sig_q,
  input  logic              l6_up_q,
  input  logic       [12:0] l6_exp_q,
  input  logic              l6_subnormal_q,
  input  logic              l6_zero_q,
  input  logic              l6_inf_q,
  input  logic              l6_nan_q,
  input  logic              l6_guard_q,
  input  logic              l6_round_q,
  input  logic              l6_sticky_q,
  input  logic              l6_overflow_q,
  input  logic              l6_invalid_q,
  input  logic              l5_subtract_q,
  input  logic              l6_addend_big_q,
  input  logic              l6_near_q,
  input  logic       [39:0] l6_product_amount_q,
  input  logic       [41:0] l6_addend_amount_q,
  input  logic        [3:0] l6_near_product_amount_q,
  input  logic        [1:0] l6_near_addend_amount_q,
  input  logic       [15:0] l6_dot_product_amount_q,
  input  logic       [12:0] l6_frame_exp_q,
  input  logic        [4:0] l5_take_forward_q,
  input  logic              l5_forward_sign_q,
  input  logic       [52:0] l5_forward_sig_q,
  input  logic              l5_forward_up_q,
  input  logic              l5_forward_zero_q,
  input  logic              l5_forward_subnormal_q,
  input  logic              l5_forward_inf_q,
  input  logic              l5_forward_nan_q
);

  // next state of each copy, from one state
  logic              l6_sign_original;
  logic       [52:0] l6_sig_original;
  logic              l6_up_original;
  logic       [12:0] l6_exp_original;
  logic              l6_subnormal_original;
  logic              l6_zero_original;
  logic              l6_inf_original;
  logic              l6_nan_original;
  logic              l6_guard_original;
  logic              l6_round_original;
  logic              l6_sticky_original;
  logic              l6_overflow_original;
  logic              l6_invalid_original;
  logic              l5_subtract_original;
  logic              l6_addend_big_original;
  logic              l6_near_original;
  logic       [39:0] l6_product_amount_original;
  logic       [41:0] l6_addend_amount_original;
  logic        [3:0] l6_near_product_amount_original;
  logic        [1:0] l6_near_addend_amount_original;
  logic       [15:0] l6_dot_product_amount_original;
  logic       [12:0] l6_frame_exp_original;
  logic        [4:0] l5_take_forward_original;
  logic              l5_forward_sign_original;
  logic       [52:0] l5_forward_sig_original;
  logic              l5_forward_up_original;
  logic              l5_forward_zero_original;
  logic              l5_forward_subnormal_original;
  logic              l5_forward_inf_original;
  logic              l5_forward_nan_original;

  logic              l6_sign_mutant;
  logic       [52:0] l6_sig_mutant;
  logic              l6_up_mutant;
  logic       [12:0] l6_exp_mutant;
  logic              l6_subnormal_mutant;
  logic              l6_zero_mutant;
  logic              l6_inf_mutant;
  logic              l6_nan_mutant;
  logic              l6_guard_mutant;
  logic              l6_round_mutant;
  logic              l6_sticky_mutant;
  logic              l6_overflow_mutant;
  logic              l6_invalid_mutant;
  logic              l5_subtract_mutant;
  logic              l6_addend_big_mutant;
  logic              l6_near_mutant;
  logic       [39:0] l6_product_amount_mutant;
  logic       [41:0] l6_addend_amount_mutant;
  logic        [3:0] l6_near_product_amount_mutant;
  logic        [1:0] l6_near_addend_amount_mutant;
  logic       [15:0] l6_dot_product_amount_mutant;
  logic       [12:0] l6_frame_exp_mutant;
  logic        [4:0] l5_take_forward_mutant;
  logic              l5_forward_sign_mutant;
  logic       [52:0] l5_forward_sig_mutant;
  logic              l5_forward_up_mutant;
  logic              l5_forward_zero_mutant;
  logic              l5_forward_subnormal_mutant;
  logic              l5_forward_inf_mutant;
  logic              l5_forward_nan_mutant;

  vfma_lane_loop u_original (
    .l6_sign_d (l6_sign_original),
    .l6_sig_d (l6_sig_original),
    .l6_up_d (l6_up_original),
    .l6_exp_d (l6_exp_original),
    .l6_subnormal_d (l6_subnormal_original),
    .l6_zero_d (l6_zero_original),
    .l6_inf_d (l6_inf_original),
    .l6_nan_d (l6_nan_original),
    .l6_guard_d (l6_guard_original),
    .l6_round_d (l6_round_original),
    .l6_sticky_d (l6_sticky_original),
    .l6_overflow_d (l6_overflow_original),
    .l6_invalid_d (l6_invalid_original),
    .l5_subtract_d (l5_subtract_original),
    .l6_addend_big_d (l6_addend_big_original),
    .l6_near_d (l6_near_original),
    .l6_product_amount_d (l6_product_amount_original),
    .l6_addend_amount_d (l6_addend_amount_original),
    .l6_near_product_amount_d (l6_near_product_amount_original),
    .l6_near_addend_amount_d (l6_near_addend_amount_original),
    .l6_dot_product_amount_d (l6_dot_product_amount_original),
    .l6_frame_exp_d (l6_frame_exp_original),
    .l5_take_forward_d (l5_take_forward_original),
    .l5_forward_sign_d (l5_forward_sign_original),
    .l5_forward_sig_d (l5_forward_sig_original),
    .l5_forward_up_d (l5_forward_up_original),
    .l5_forward_zero_d (l5_forward_zero_original),
    .l5_forward_subnormal_d (l5_forward_subnormal_original),
    .l5_forward_inf_d (l5_forward_inf_original),
    .l5_forward_nan_d (l5_forward_nan_original),
    .*
  );

  vfma_lane_loop_mutant u_mutant (
    .l6_sign_d (l6_sign_mutant),
    .l6_sig_d (l6_sig_mutant),
    .l6_up_d (l6_up_mutant),
    .l6_exp_d (l6_exp_mutant),
    .l6_subnormal_d (l6_subnormal_mutant),
    .l6_zero_d (l6_zero_mutant),
    .l6_inf_d (l6_inf_mutant),
    .l6_nan_d (l6_nan_mutant),
    .l6_guard_d (l6_guard_mutant),
    .l6_round_d (l6_round_mutant),
    .l6_sticky_d (l6_sticky_mutant),
    .l6_overflow_d (l6_overflow_mutant),
    .l6_invalid_d (l6_invalid_mutant),
    .l5_subtract_d (l5_subtract_mutant),
    .l6_addend_big_d (l6_addend_big_mutant),
    .l6_near_d (l6_near_mutant),
    .l6_product_amount_d (l6_product_amount_mutant),
    .l6_addend_amount_d (l6_addend_amount_mutant),
    .l6_near_product_amount_d (l6_near_product_amount_mutant),
    .l6_near_addend_amount_d (l6_near_addend_amount_mutant),
    .l6_dot_product_amount_d (l6_dot_product_amount_mutant),
    .l6_frame_exp_d (l6_frame_exp_mutant),
    .l5_take_forward_d (l5_take_forward_mutant),
    .l5_forward_sign_d (l5_forward_sign_mutant),
    .l5_forward_sig_d (l5_forward_sig_mutant),
    .l5_forward_up_d (l5_forward_up_mutant),
    .l5_forward_zero_d (l5_forward_zero_mutant),
    .l5_forward_subnormal_d (l5_forward_subnormal_mutant),
    .l5_forward_inf_d (l5_forward_inf_mutant),
    .l5_forward_nan_d (l5_forward_nan_mutant),
    .*
  );

  // the frame of a finite far result lies below 4094, and a finite dot result has no marker at bit 0
  always_comb begin
`ifdef FRAME_BELOW_WRAP
    if (u_original.take_far && !u_original.pick_none) begin
      assume ($signed(u_original.frame_exp) < 13'sd4094);
    end
`endif
`ifdef MARKER_ABOVE_BIT_0
    if (u_original.take_dot && !u_original.pick_none) begin
      assume ($signed(u_original.dot_limit) != 14'sd32);
    end
`endif

    assert (l6_sign_mutant == l6_sign_original);
    assert (l6_sig_mutant == l6_sig_original);
    assert (l6_up_mutant == l6_up_original);
    assert (l6_subnormal_mutant == l6_subnormal_original);
    assert (l6_zero_mutant == l6_zero_original);
    assert (l6_inf_mutant == l6_inf_original);
    assert (l6_nan_mutant == l6_nan_original);
    assert (l6_guard_mutant == l6_guard_original);
    assert (l6_round_mutant == l6_round_original);
    assert (l6_sticky_mutant == l6_sticky_original);
    assert (l6_overflow_mutant == l6_overflow_original);
    assert (l6_invalid_mutant == l6_invalid_original);
    assert (l5_subtract_mutant == l5_subtract_original);
    assert (l6_addend_big_mutant == l6_addend_big_original);
    assert (l6_near_mutant == l6_near_original);
    assert (l6_product_amount_mutant == l6_product_amount_original);
    assert (l6_addend_amount_mutant == l6_addend_amount_original);
    assert (l6_near_product_amount_mutant == l6_near_product_amount_original);
    assert (l6_near_addend_amount_mutant == l6_near_addend_amount_original);
    assert (l6_dot_product_amount_mutant == l6_dot_product_amount_original);
    assert (l6_frame_exp_mutant == l6_frame_exp_original);
    assert (l5_take_forward_mutant == l5_take_forward_original);
    assert (l5_forward_sign_mutant == l5_forward_sign_original);
    assert (l5_forward_sig_mutant == l5_forward_sig_original);
    assert (l5_forward_up_mutant == l5_forward_up_original);
    assert (l5_forward_zero_mutant == l5_forward_zero_original);
    assert (l5_forward_subnormal_mutant == l5_forward_subnormal_original);
    assert (l5_forward_inf_mutant == l5_forward_inf_original);
    assert (l5_forward_nan_mutant == l5_forward_nan_original);

    // a zero, infinite or NaN result is packed without its exponent
    if (!l6_zero_original && !l6_inf_original && !l6_nan_original) begin
      assert (l6_exp_mutant == l6_exp_original);
    end
  end

endmodule
