module vfma_loop_addend_below (
  input  logic        dot,
  input  logic [52:0] sig,
  input  logic        up,
  input  logic [6:0]  amount,
  output logic        sticky,
  output logic        carry
);

  // significand bits that the alignment moves below the frame's lowest kept place
  logic [6:0]        cut;
  logic signed [8:0] below_count;
  logic [52:0]       below;
  logic [52:0]       filled;
  logic              nonzero;
  logic              ones;
  logic              in_frame;

  assign cut = dot ? 7'd76 : 7'd1;
  assign below_count = signed'({2'd0, cut}) - 9'sd53 + signed'({2'd0, amount});

  always_comb begin
    if (below_count > 9'sd0) begin
      below = ~({53{1'b1}} << below_count);
    end else begin
      below = '0;
    end
  end

  assign filled = dot ? {sig[52:29], {29{1'b1}}} : sig;
  assign nonzero = |(sig & below);
  assign ones = &(filled | ~below);
  assign in_frame = (dot ? 9'sd82 : 9'sd53) - signed'({2'd0, amount}) >= signed'({2'd0, cut});

  // the round-up bit carries into the frame only if every bit below is one. A dot product drops
  // the bits below instead of keeping them as sticky.
  assign sticky = !dot & (up ? !ones : nonzero);
  assign carry = up & !in_frame & ones;

endmodule
