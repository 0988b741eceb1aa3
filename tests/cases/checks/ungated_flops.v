module ungated_flops (clock, enable, scan_en, data, result);
  input clock;
  input enable;
  input scan_en;
  input [3:0] data;
  output [3:0] result;
  wire gated_clock;
  wire buffered_clock;

  ICGx2_ASAP7_75t_L gate (.CLK(clock), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  BUFx4_ASAP7_75t_L clock_buffer (.A(clock), .Y(buffered_clock));

  // one flop behind the gate, three on the free clock
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(gated_clock), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(buffered_clock), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(buffered_clock), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(clock), .D(data[3]), .QN(result[3]));
endmodule
