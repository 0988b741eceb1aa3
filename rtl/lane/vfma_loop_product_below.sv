module vfma_loop_product_below (
  input  logic [105:0] sig,
  input  logic [7:0]   amount,
  output logic         sticky
);

  // product bits that the alignment moves to or below the sticky slot
  logic [105:0] below;

  always_comb begin
    if (amount > 8'd109) begin
      below = ~({106{1'b1}} << (amount - 8'd109));
    end else begin
      below = '0;
    end
  end

  assign sticky = |(sig & below);

endmodule
