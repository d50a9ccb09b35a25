# Timing at every corner, clock skew and area of a saved stage (REPORT_STAGE, default 3_place)
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Wires by stage: placement estimates, global routes, or the extracted routed design, whose
# parasitics reach timing only through a SPEF read for each corner
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {[regexp {^(5_route|5_2_|6_)} $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_report.spef
  }
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner [lindex $::env(CORNERS) 0]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner [lindex $::env(CORNERS) end]
if {$stage ne "3_place"} {
  foreach corner $::env(CORNERS) {
    report_clock_skew -scenes $corner
  }
}
report_design_area

if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
}
