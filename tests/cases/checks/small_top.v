// A top of two partitions, the second clocked without a root gate, and two flops of its own
module kpalime_dm (core_clk, test_mode, enable, d, q);
  input core_clk;
  input test_mode;
  input enable;
  input d;
  output q;
  wire root_clk;
  wire [1:0] partition_q;
  wire [1:0] stage;

  ICGx1_ASAP7_75t_R u_root_gate (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(root_clk));
  shaping_partition u_partition0 (.core_clk(root_clk), .test_mode(test_mode), .enable(enable), .d(d),
    .q(partition_q[0]));
  shaping_partition u_partition1 (.core_clk(core_clk), .test_mode(test_mode), .enable(enable), .d(d),
    .q(partition_q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(core_clk), .D(partition_q[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(core_clk), .D(partition_q[1]), .QN(stage[1]));
  AND2x2_ASAP7_75t_R u_and (.A(stage[0]), .B(stage[1]), .Y(q));
endmodule
