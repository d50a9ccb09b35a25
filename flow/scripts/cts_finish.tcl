# Scan chains by clock leaf, then timing repair against the built tree
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Port budgets count from the mean clock arrival at the registers, which only the built tree
# gives, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
