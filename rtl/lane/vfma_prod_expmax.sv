module vfma_prod_expmax (
  input  logic [7:0][5:0] exponent,
  output logic      [5:0] maximum
);

  logic [3:0][5:0] level1;
  logic [1:0][5:0] level2;

  for (genvar k = 0; k < 4; k++) begin : g_level1
    assign level1[k] = (exponent[2*k+1] > exponent[2*k]) ? exponent[2*k+1] : exponent[2*k];
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[k] = (level1[2*k+1] > level1[2*k]) ? level1[2*k+1] : level1[2*k];
  end

  assign maximum = (level2[1] > level2[0]) ? level2[1] : level2[0];

endmodule
