# Tap delays on the extracted wires, then timing repair as at the partition
#
# Estimated and extracted delays of the trees below the taps and of the partition trunk differ,
# so the delay chains ahead of the taps are set again on the routed design. Their nets are
# routed again before the repair.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/extraction.tcl

read_extraction 5_2_route_balance
global_route -start_incremental
balance_clock {}
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
read_extraction 5_2_route_balance
balance_clock {} 0

# The port budgets' reference register is picked again on the extracted wires, as the ECO and
# sign-off pick it. Repaired against the pick made at the tree, the north outputs' hold moved
# by 15 ps between this stage and the ECO (runs/clock-2.rst).
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/route_repair.tcl
