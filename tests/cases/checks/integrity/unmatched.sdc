# Constraints that name a clock port and inputs that the partition does not have
create_clock -name core_clk -period 709 [get_ports core_clock]
set_input_delay 100 -clock core_clk [get_ports {tx_beat_*}]
