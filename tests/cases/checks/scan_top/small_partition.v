// A partition of two scan chains of three flops, the second behind a clock gate that test_mode opens
module shaping_partition (core_clk, scan_en, test_mode, d, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable_buffered;
  wire low;
  wire gated_clk;
  wire [2:0] first;
  wire [2:0] second;
  wire turned;

  BUFx2_ASAP7_75t_R u_enable_buffer (.A(scan_en), .Y(enable_buffered));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(low), .SE(test_mode), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_first0 (.CLK(core_clk), .D(d), .SE(enable_buffered), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_L u_first1 (.CLK(core_clk), .D(d), .SE(enable_buffered), .SI(first[0]), .QN(first[1]));
  SDFHx1_ASAP7_75t_SL u_first2 (.CLK(core_clk), .D(d), .SE(enable_buffered), .SI(first[1]), .QN(first[2]));
  BUFx2_ASAP7_75t_R u_out0 (.A(first[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R u_second0 (.CLK(gated_clk), .D(d), .SE(enable_buffered), .SI(scan_in[1]), .QN(second[0]));
  INVx1_ASAP7_75t_R u_turn (.A(second[0]), .Y(turned));
  SDFHx1_ASAP7_75t_R u_second1 (.CLK(gated_clk), .D(d), .SE(enable_buffered), .SI(turned), .QN(second[1]));
  SDFHx1_ASAP7_75t_R u_second2 (.CLK(gated_clk), .D(d), .SE(enable_buffered), .SI(second[1]), .QN(second[2]));
  BUFx2_ASAP7_75t_R u_out1 (.A(second[2]), .Y(scan_out[1]));
endmodule
