rtl/kpalime_pkg.sv
rtl/sim/icg_cell.sv
rtl/sim/fakeram_256x64.sv
rtl/sim/fakeram7_128x64.sv
-y rtl
+libext+.sv
tests/units/top/top_smoke_tb.sv
