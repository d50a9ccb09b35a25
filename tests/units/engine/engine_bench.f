rtl/kpalime_pkg.sv
rtl/sim/icg_cell.sv
rtl/sim/fakeram_256x64.sv
rtl/sim/fakeram7_128x64.sv
rtl/clock_gate.sv
rtl/reset_watch.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/shaping_tables.sv
rtl/shaping_divider.sv
rtl/shaping_divider_pool.sv
rtl/shaping_root_search.sv
rtl/shaping_level2.sv
rtl/shaping_level3.sv
rtl/shaping_level4.sv
rtl/shaping_level5.sv
rtl/shaping_matcher.sv
rtl/dematcher_carry_save.sv
rtl/dematcher_table_read.sv
rtl/dematcher_quad.sv
rtl/dematcher_bounded_quad.sv
rtl/dematcher_lane.sv
rtl/dematcher_mac.sv
rtl/shaping_dematcher.sv
rtl/shaping_engine.sv
tests/units/engine/engine_bench.sv
