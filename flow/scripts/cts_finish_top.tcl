# Tap delays against the partitions, then scan reordering and timing repair as at the partition
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock {detailed_placement; estimate_parasitics -placement}
detailed_placement

source $::env(FLOW_SCRIPTS)/cts_finish.tcl
