// A partition of ten counted cells, six of them SLVT, with two of five flops clocked straight from
// the port and no gate over other gates
module shaping_partition (core_clk, test_mode, enable, d, q);
  input core_clk;
  input test_mode;
  input enable;
  input d;
  output q;
  wire gated_clk;
  wire [4:0] stage;
  wire mixed;
  wire both;
  wire buffered;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_SL u_flop0 (.CLK(gated_clk), .D(d), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_SL u_flop1 (.CLK(gated_clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_SL u_flop2 (.CLK(gated_clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_SL u_flop3 (.CLK(core_clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_L u_flop4 (.CLK(core_clk), .D(stage[3]), .QN(stage[4]));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(stage[4]), .B(stage[0]), .Y(mixed));
  AND2x2_ASAP7_75t_L u_and (.A(mixed), .B(stage[1]), .Y(both));
  BUFx2_ASAP7_75t_R u_buffer (.A(both), .Y(buffered));
  INVx1_ASAP7_75t_SL u_inverter (.A(buffered), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_128x64 u_ram (.clk(gated_clk));
endmodule
