rtl/sim/icg_cell.sv
rtl/sim/fakeram_256x64.sv
rtl/sim/fakeram7_128x64.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/dematcher_carry_save.sv
rtl/dematcher_table_read.sv
rtl/dematcher_quad.sv
rtl/dematcher_bounded_quad.sv
rtl/dematcher_lane.sv
rtl/dematcher_mac.sv
rtl/shaping_dematcher.sv
tests/units/dematcher/dematcher_bench.sv
