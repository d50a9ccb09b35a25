# Gate-level netlist of a layout database, for the scan shift simulation and the equivalence run
read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
