// A top of two small partitions, one core chain of its own and a tck chain. The link from
// partition 1's first chain to scan_out[2] is broken: the output buffer reads a net that nothing
// drives, and the partition's scan output drives nothing.
module kpalime_dm (core_clk, core_rst_n, tck, tms, tdi, tdo, trst_n, scan_en, test_mode, d, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  input scan_en;
  input test_mode;
  input d;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire low;
  wire [1:0] partition_clk;
  wire [1:0] partition_out0;
  wire [1:0] partition_out1;
  wire link_open;
  wire [1:0] own;
  wire [1:0] tap;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  BUFx2_ASAP7_75t_R u_tdo (.A(low), .Y(tdo));

  // partitions behind their root gates
  ICGx1_ASAP7_75t_R u_root0 (.CLK(core_clk), .ENA(low), .SE(test_mode), .GCLK(partition_clk[0]));
  ICGx1_ASAP7_75t_R u_root1 (.CLK(core_clk), .ENA(low), .SE(test_mode), .GCLK(partition_clk[1]));
  shaping_partition \g_partition[0].u_partition (.core_clk(partition_clk[0]), .scan_en(scan_en),
    .test_mode(test_mode), .d(d), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({partition_out1[0], partition_out0[0]}));
  shaping_partition \g_partition[1].u_partition (.core_clk(partition_clk[1]), .scan_en(scan_en),
    .test_mode(test_mode), .d(d), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({partition_out1[1], partition_out0[1]}));
  BUFx2_ASAP7_75t_R u_out0 (.A(partition_out0[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(partition_out1[0]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_out2 (.A(link_open), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R u_out3 (.A(partition_out1[1]), .Y(scan_out[3]));

  // own core chain and tck chain
  SDFHx1_ASAP7_75t_R u_own0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(own[0]));
  SDFHx1_ASAP7_75t_R u_own1 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(own[0]), .QN(own[1]));
  BUFx2_ASAP7_75t_R u_out4 (.A(own[1]), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_R u_tap0 (.CLK(tck), .D(d), .SE(scan_en), .SI(scan_in[5]), .QN(tap[0]));
  SDFHx1_ASAP7_75t_R u_tap1 (.CLK(tck), .D(d), .SE(scan_en), .SI(tap[0]), .QN(tap[1]));
  BUFx2_ASAP7_75t_R u_out5 (.A(tap[1]), .Y(scan_out[5]));
endmodule
