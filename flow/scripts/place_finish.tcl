# Setup repair on the legal placement, then the placed layout as DEF
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

# for the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
