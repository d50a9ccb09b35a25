// A top with two copies of late_clock_partition between its input and output registers
module late_clock_top (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_root;
 wire data_held;
 wire entered_n;
 wire passed;
 wire passed_again;
 wire left_n;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_root));
 HB4xp67_ASAP7_75t_R input_delay (.A(data_in),
    .Y(data_held));
 DFFHQNx1_ASAP7_75t_R input_reg (.CLK(clock_root),
    .D(data_held),
    .QN(entered_n));
 late_clock_partition u_first (.core_clk(clock_root),
    .data_in(entered_n),
    .data_out(passed));
 late_clock_partition u_second (.core_clk(clock_root),
    .data_in(passed),
    .data_out(passed_again));
 DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clock_root),
    .D(passed_again),
    .QN(left_n));
 BUFx2_ASAP7_75t_R drive (.A(left_n),
    .Y(data_out));
endmodule
