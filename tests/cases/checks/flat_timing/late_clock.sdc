# Constraints of the flat timing check's bad case (ps and fF)
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_load 3.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_input_delay -clock core_clk -max 320 [get_ports data_in]
set_input_delay -clock core_clk -min 0 [get_ports data_in]
set_output_delay -clock core_clk -max 320 [get_ports data_out]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
