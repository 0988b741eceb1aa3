module slvt_heavy (clock, data, result);
  input clock;
  input [3:0] data;
  output [1:0] result;
  wire [2:0] sum;

  // two of the five logic cells are SLVT, against a limit of 32%
  NAND2xp5_ASAP7_75t_SL nand0 (.A(data[0]), .B(data[1]), .Y(sum[0]));
  NOR2xp33_ASAP7_75t_SL nor0 (.A(data[2]), .B(data[3]), .Y(sum[1]));
  XOR2xp5_ASAP7_75t_L xor0 (.A(sum[0]), .B(sum[1]), .Y(sum[2]));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clock), .D(sum[2]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clock), .D(sum[0]), .QN(result[1]));
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLERxp5_ASAP7_75t_SL filler0 ();
  DECAPx1_ASAP7_75t_SL decap0 ();
endmodule
