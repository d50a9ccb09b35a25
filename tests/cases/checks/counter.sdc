# Clock of the equivalence check's bad case (ps)
create_clock -name clk -period 709 [get_ports clk]
