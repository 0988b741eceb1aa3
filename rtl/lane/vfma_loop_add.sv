module vfma_loop_add #(
  parameter int WIDTH = 14,
  parameter bit THIRD = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  // a carry-save row for the third term, then parallel prefix carries, so that the short sums
  // of the loop stay shallow. The group propagate bits give the sum plus one as well, for a
  // carry-in of zero.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;

  if (THIRD) begin : g_third
    assign x = a ^ b ^ c;
    assign y = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  end else begin : g_two
    assign x = a;
    assign y = b;
  end

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half;
  logic [WIDTH:0]   carries;

  assign half = x ^ y;

  always_comb begin
    generate_bits[0] = x & y;
    propagate_bits[0] = half;
    generate_bits[0][0] = (x[0] & y[0]) | (half[0] & carry_in);
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[l]) begin
          generate_bits[l+1][i] = generate_bits[l][i]
                                | (propagate_bits[l][i] & generate_bits[l][((i >> l) << l) - 1]);
          propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][((i >> l) << l) - 1];
        end else begin
          generate_bits[l+1][i] = generate_bits[l][i];
          propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end
  end

  assign carries = {generate_bits[LEVELS], carry_in};
  assign sum = half ^ carries[WIDTH-1:0];
  assign sum_plus_one = half ^ {generate_bits[LEVELS][WIDTH-2:0] | propagate_bits[LEVELS][WIDTH-2:0], 1'b1};

endmodule
