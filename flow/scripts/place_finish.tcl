# Setup repair on the legal placement, then the placed layout as DEF
estimate_parasitics -placement

# Clock gates' test enables move to test_mode only now, with a buffer tree of their own. Moved
# before global placement, the net's 3,792 loads changed the partition's placement so far that
# global routing overflowed.
source [file join [file dirname [info script]] clock_gate_test.tcl]
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

# for the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
