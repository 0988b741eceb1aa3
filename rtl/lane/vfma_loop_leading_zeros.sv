module vfma_loop_leading_zeros #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int SPAN = 1 << COUNT_WIDTH;

  // a one below the value makes an all-zero value count as WIDTH
  logic [SPAN-1:0] padded;

  always_comb begin
    padded = '0;
    padded[SPAN-1 -: WIDTH] = value;
    padded[SPAN-1-WIDTH] = 1'b1;
  end

  // pairwise tree, one level per count bit
  logic [SPAN-1:0]        node_zero [COUNT_WIDTH+1];
  logic [COUNT_WIDTH-1:0] node_count [COUNT_WIDTH+1][SPAN];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      node_zero[0][i] = ~padded[i];
      node_count[0][i] = '0;
    end
    for (int level = 0; level < COUNT_WIDTH; level++) begin
      for (int i = 0; i < SPAN; i++) begin
        node_zero[level+1][i] = 1'b0;
        node_count[level+1][i] = '0;
      end
      for (int i = 0; i < (SPAN >> (level + 1)); i++) begin
        node_zero[level+1][i] = node_zero[level][2*i+1] & node_zero[level][2*i];
        if (node_zero[level][2*i+1]) begin
          node_count[level+1][i] = node_count[level][2*i] | COUNT_WIDTH'(1 << level);
        end else begin
          node_count[level+1][i] = node_count[level][2*i+1];
        end
      end
    end
    count = node_count[COUNT_WIDTH][0];
  end

endmodule
