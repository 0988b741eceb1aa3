module vfma_reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the tester drives the reset directly in every test mode
  // An asserted pin clears stage2 at once, so an OR gives the bypass. A multiplexer was mapped with a consensus
  // term that kept a path from the raw pin past the synchronizer in the functional mode.
  assign rst_n = stage2 | (test_mode & async_rst_n);

endmodule
