module loadless_cells (clock, scan_en, scan_in, data, result, scan_out);
  input clock;
  input scan_en;
  input scan_in;
  input [1:0] data;
  output result;
  output scan_out;
  wire clock_trunk;
  wire leaf0;
  wire leaf1;
  wire link;
  wire sum_n;
  wire tied_low;
  wire tied_high;
  wire scan_buffered;
  wire toggle_q;
  wire toggle_n;

  // clock tree with one leaf that lost its sinks
  BUFx4_ASAP7_75t_L clock_root (.A(clock), .Y(clock_trunk));
  BUFx4_ASAP7_75t_L clock_leaf0 (.A(clock_trunk), .Y(leaf0));
  BUFx4_ASAP7_75t_L clock_leaf1 (.A(clock_trunk), .Y(leaf1));

  // chain of two flops, the first loaded only by the second's scan input
  SDFHx1_ASAP7_75t_L flop0 (.CLK(leaf0), .D(data[0]), .SE(scan_en), .SI(scan_in), .QN(link));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(leaf0), .D(data[1]), .SE(scan_en), .SI(link), .QN(scan_out));

  // full adder with only its sum used
  FAx1_ASAP7_75t_L adder (.A(data[0]), .B(data[1]), .CI(scan_en), .SN(sum_n), .CON());
  INVx1_ASAP7_75t_L result_inverter (.A(sum_n), .Y(result));

  // tie and buffers that held the scan output before stitching
  TIELOx1_ASAP7_75t_L scan_tie (.L(tied_low));
  BUFx2_ASAP7_75t_L scan_buffer0 (.A(tied_low), .Y(scan_buffered));
  BUFx2_ASAP7_75t_L scan_buffer1 (.A(tied_low), .Y());

  // toggle flop that feeds only itself
  DFFHQNx1_ASAP7_75t_L toggle (.CLK(leaf0), .D(toggle_n), .QN(toggle_q));
  INVx1_ASAP7_75t_L toggle_inverter (.A(toggle_q), .Y(toggle_n));

  // spare cell with tied inputs and an open output, and one that an ECO took and left without a load
  TIEHIx1_ASAP7_75t_L tie_high (.H(tied_high));
  NAND2xp5_ASAP7_75t_L spare_nand0 (.A(tied_high), .B(tied_high), .Y());
  NAND2xp5_ASAP7_75t_L spare_nand1 (.A(data[0]), .B(tied_high), .Y());

  // physical cells
  DECAPx2_ASAP7_75t_L decap ();
  TAPCELL_ASAP7_75t_L tap ();
endmodule
