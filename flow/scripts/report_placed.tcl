# Placed timing at the slow corner, utilization and a global-route estimate
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set corner [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : ""}]
set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 {*}$corner_args
report_design_area

if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
}
