module clock_source (output reg clk);
  (* gclk *) wire global_clk;
  initial clk = 1'b0;
  always @(posedge global_clk) clk <= !clk;
endmodule
