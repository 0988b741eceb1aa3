module vfma_loop_sum_nonzero #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] nonzero
);

  // bit i tells whether bits i to 0 of x + y are not all zero, without the carries: those bits
  // are zero exactly when each place's half sum equals the OR of the place below.
  logic [WIDTH-1:0] differs;

  assign differs = (x ^ y) ^ {x[WIDTH-2:0] | y[WIDTH-2:0], 1'b0};

  // prefix OR from bit 0 up, in blocks that double at each level
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level [LEVELS+1];

  always_comb begin
    level[0] = differs;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[l]) begin
          level[l+1][i] = level[l][i] | level[l][((i >> l) << l) - 1];
        end else begin
          level[l+1][i] = level[l][i];
        end
      end
    end
  end

  assign nonzero = level[LEVELS];

endmodule
