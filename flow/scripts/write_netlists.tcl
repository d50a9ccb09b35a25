# Routed netlist of the final layout, without and with supply connections, into VIEW_DIR
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Cells without signal pins (fill, decap, tap) are left out, as in the flow's own netlist.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_DIR)/$::env(DESIGN_NAME).pg.v
