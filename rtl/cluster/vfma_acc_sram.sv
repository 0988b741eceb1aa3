module vfma_acc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        result_valid,
  input  logic [1:0]  write_halves,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic sram_clk;
  logic write;

  // The write waits for the valid bit that drives res_valid, so that a result that a core reset hides is never
  // written, whichever edge the column's reset register takes the falling reset at.
  assign write = write_enable & result_valid;

  // The clock stops while stalled, so a read taken before the stall keeps its word. It also stops from the first
  // edge of the column's reset, so that a word that enters the write path at that edge is never written.
  vfma_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (!stall & rst_n & (read_enable | write)),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (sram_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (sram_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({{32{write_halves[1]}}, {32{write_halves[0]}}})
  );

endmodule
