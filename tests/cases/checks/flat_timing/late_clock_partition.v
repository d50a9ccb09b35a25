// A partition whose clock pin reaches its registers through four hold buffers, so that they are
// clocked about 370 ps after the top's at the slow corner and 180 ps at the fast one. Its data
// input has the same delay, so setup and hold still meet and only the skew through the hierarchy fails.
module late_clock_partition (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire data_1;
 wire data_2;
 wire data_3;
 wire data_4;
 wire captured_n;
 wire captured;
 wire launched_n;

 HB4xp67_ASAP7_75t_R clock_delay_1 (.A(core_clk),
    .Y(clock_1));
 HB4xp67_ASAP7_75t_R clock_delay_2 (.A(clock_1),
    .Y(clock_2));
 HB4xp67_ASAP7_75t_R clock_delay_3 (.A(clock_2),
    .Y(clock_3));
 HB4xp67_ASAP7_75t_R clock_delay_4 (.A(clock_3),
    .Y(clock_4));
 HB4xp67_ASAP7_75t_R data_delay_1 (.A(data_in),
    .Y(data_1));
 HB4xp67_ASAP7_75t_R data_delay_2 (.A(data_1),
    .Y(data_2));
 HB4xp67_ASAP7_75t_R data_delay_3 (.A(data_2),
    .Y(data_3));
 HB4xp67_ASAP7_75t_R data_delay_4 (.A(data_3),
    .Y(data_4));
 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clock_4),
    .D(data_4),
    .QN(captured_n));
 INVx1_ASAP7_75t_R invert (.A(captured_n),
    .Y(captured));
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clock_4),
    .D(captured),
    .QN(launched_n));
 BUFx2_ASAP7_75t_R drive (.A(launched_n),
    .Y(data_out));
endmodule
